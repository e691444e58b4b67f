# Round 2: what round 1's route left, on the routed round's own extraction
source [file dirname [file normalize [info script]]]/common.tcl

eco_load
eco_protect

# The resizer reports each change to the global router, which crashed in
# addDirtyNet unless it had first loaded the routed nets itself.
global_route -start_incremental
set before [eco_snapshot]
eco_report "round 2 start"

# Margins
# Only this round's own edits are routed again, and they are few, so setup
# keeps 5 ps.
set setup_margin 5.0
set hold_margin 5.0

eco_threshold_swaps "round 2" $setup_margin
eco_report "round 2 after threshold swaps"

repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,buffer" -skip_last_gasp -verbose
eco_report "round 2 after sizing and buffering"

eco_repair_hold "round 2" $hold_margin

eco_legalize $before
eco_report "round 2 end"
eco_finish "round 2" $before
