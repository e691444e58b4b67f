# Sign-off of the flat block at 870 MHz
include = ["signoff/bolero_spt.limits.toml", "signoff/bump_sources.toml", "signoff/bolero_spt_common.toml"]

[files]
synth = "build/flow/results/asap7/bolero_spt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bolero_spt/base/6_final.odb"
gds = "build/flow/results/asap7/bolero_spt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
