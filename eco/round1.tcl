# Round 1: faster thresholds, larger drivers and split loads on the failing cones, then hold
source [file dirname [file normalize [info script]]]/common.tcl

eco_load
eco_protect

# The resizer reports each change to the global router, which crashed in
# addDirtyNet unless it had first loaded the routed nets itself.
global_route -start_incremental
set before [eco_snapshot]
eco_report "round 1 start"

# Margins
# Setup keeps 10 ps for the wires that the incremental route lays again,
# and hold 5 ps, as the repair on the routed database does.
set setup_margin 10.0
set hold_margin 5.0

# Thresholds first, since they move no wire
eco_threshold_swaps "round 1" $setup_margin
eco_report "round 1 after threshold swaps"

# Sizes, then buffers where a driver alone cannot carry its load
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_last_gasp -verbose
eco_report "round 1 after sizing"
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer" -skip_last_gasp -verbose
eco_report "round 1 after buffering"

# Hold at FF, for the base's scan links and whatever the faster cells broke
eco_repair_hold "round 1" $hold_margin

eco_legalize $before
eco_report "round 1 end"
eco_finish "round 1" $before
