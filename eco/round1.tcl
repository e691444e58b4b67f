# Round 1: faster thresholds on the failing cones, slower ones where hold needs them
source [file dirname [file normalize [info script]]]/common.tcl

eco_load
eco_protect
set before [eco_snapshot]
eco_check_base $before
eco_report "round 1 start"

# Margins
# The round's extraction reads what sign-off reads, and no wire changes, so
# the margins cover only what the round does not time: the TT corner, the
# shift mode and the scan enable's own paths.
set setup_margin 5.0
set hold_margin 5.0

eco_threshold_swaps "round 1" $setup_margin
eco_report "round 1 after threshold swaps"

eco_threshold_hold "round 1" $hold_margin $setup_margin
eco_report "round 1 end"
eco_finish "round 1" $before
