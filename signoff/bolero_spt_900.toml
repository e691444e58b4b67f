# Sign-off of the 900 MHz database that the timing ECO rounds make
include = ["signoff/bolero_spt_900.limits.toml", "signoff/bump_sources.toml", "signoff/bolero_spt_common.toml"]

# The last round's flow variant; -D round=eco900_1 signs off an earlier one
[vars]
round = "eco900_1"

[files]
synth = "build/flow/results/asap7/bolero_spt/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bolero_spt/$round/6_final.odb"
gds = "build/flow/results/asap7/bolero_spt/$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The power workload runs core_clk at the grade's period. The bench takes
# the first period_ns that it is given, and sign-off adds the design's own
# 1.149 ns after this one.
[power]
workload = "test=workload +period_ns=1.111"

# Against the routed base
# The rounds resize, re-threshold, buffer and move standard cells only. The
# logic is kept because no round restructures a cone.
[frozen]
start = "build/flow/results/asap7/bolero_spt/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Every instance that the rounds add, remove, resize, re-threshold or move
# counts against 3% of the standard cells of the base that round 1 starts
# from, rounded down. Round 1 writes that count beside its database, and
# make signoff-900 stops unless this max is its 3%
# (scripts/eco900_limits.py --base-count, which also writes it).
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3322

[[goal]]
figure = "period_ns"
max = 1.111
