# Scan chains follow the clock leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair on the built tree
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
# The reorder leaves each chain's new links unbuffered, and the link to
# scan_out can cross the die (93 fF and 1,042 ps of slew in route-13), which
# the timing repair cannot mend. The slew and load repair buffers them first.
repair_design_helper

# The setup repair is bounded to two passes on each of the worst tenth of
# the violating endpoints. Unbounded, it ran for over three hours on the
# RTL of e6115a5 (1,759 endpoints at about 10 s a pass), and the global-route
# stage and the routed database are repaired again on better parasitics.
# -max_passes alone limits each endpoint, and -max_iterations limits nothing
# that we could see, so the two bounds are used together. The repair's last
# phase ignores both and went on over every violating endpoint (over 600
# passes in route-31), so it is left out.
repair_timing_helper -setup -repair_tns 10 -max_passes 2 -skip_last_gasp

# Hold repair is bounded: on the first tree it stalled near 12,000 buffers
# with the worst endpoints unchanged, and what it leaves is read at sign-off.
repair_timing_helper -hold -max_iterations 6000
# The slew repair's wire buffers can land on a macro row, a macro's width
# from the nearest free row, as in the global-route stage
# (flow/route_repair.tcl), so the legalizer's reach is set the same.
detailed_placement -max_displacement {40 90}
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect
