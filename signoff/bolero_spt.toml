# Sign-off of the flat block at 870 MHz
include = "signoff/bolero_spt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bolero_spt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bolero_spt/base/6_final.odb"
gds = "build/flow/results/asap7/bolero_spt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained by the flow; the RTL only declares the ports"
