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

# Functional ports keep their budgets in shift mode
# The specification gives these budgets for every mode; the shift SDC keeps
# the same fractions of the 10 ns shift period.
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "rq_ready"
modes = ["shift"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = "rq_*"
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "match_ready"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "match_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ev_rst_n"
modes = ["shift"]
input_pct = [0.0, 50.0]
