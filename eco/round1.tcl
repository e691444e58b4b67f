# Round 1: faster thresholds on the failing cones, larger cells where the
# thresholds are spent, and slower thresholds where hold needs them. The
# nets of the larger cells lose their wires, and eco/route.tcl routes them.
source [file dirname [file normalize [info script]]]/common.tcl

eco_load
eco_protect
set before [eco_snapshot]
set eco_wires_before [keep_wires_snapshot]
eco_check_base $before
eco_report "round 1 start"

# Margins
# The round's extraction reads what sign-off reads, and eco/route.tcl
# extracts the routed database again, so the margins cover only what the
# round does not time: the TT corner, the shift mode, the scan enable's own
# paths and the new wires of the larger cells' nets.
set setup_margin 5.0
set hold_margin 5.0

eco_threshold_swaps "round 1" $setup_margin
eco_report "round 1 after threshold swaps"

# Paths whose cells are all SLVT already (the match sequence sum of the
# record "900 MHz timing ECO"). Route-9 needed four larger cells; the clean
# rebuild of the base took twenty, and then no larger cell gained on the
# worst path, 0.9 ps above zero.
eco_upsize "round 1" $setup_margin 40

eco_threshold_hold "round 1" $hold_margin $setup_margin
eco_report "round 1 end, before the route"
eco_unroute "round 1" $before
eco_finish "round 1" $before
