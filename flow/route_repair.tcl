# Supplies of the clock and repair buffers
global_connect

# Timing repair on global-route parasitics
# The repair reads the global routes' parasitics back from SPEF over
# placement parasitics, so that it never routes incrementally. Edge usage
# below zero (GRT-0228, GRT-0229) has stopped this stage twice, once inside
# the repair's incremental routing. The nets that the repair changes are
# estimated from placement, and every net is routed again once the repair
# is done.
set spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The stock repair has no bound on hold, which stalled at the clock tree
# stage, so the hold pass here is bounded.
repair_design_helper
# Bounded as at the tree stage (flow/cts_finish.tcl)
repair_timing_helper -setup -repair_tns 10 -max_passes 2 -skip_last_gasp
repair_timing_helper -hold -max_iterations 3000
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The slew repair puts wire buffers along the global routes, and some of
# those cross the macro rows flush with the north and south core edges. A
# buffer there can lie a macro's width (33.25 um) from the nearest row that
# is free, beyond the legalizer's default reach of 500 sites (27 um), so the
# reach is set past a macro's width and height (84 um). A database is written
# when the legalizer still fails, so that the cells it left can be read.
if {[catch {detailed_placement -max_displacement {40 90}} message]} {
    write_db $::env(RESULTS_DIR)/5_1_grt_unlegalized.odb
    error $message
}
global_connect

# Route of the repaired netlist
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
