# Timing repair on global-route parasitics
# The stock incremental repair has no bound on hold, which stalled at the
# clock tree stage, so this hook repairs setup and then a bounded hold pass,
# and routes the changed nets again.
estimate_parasitics -global_routing

# Wide nets and the cells on them are held for the repair, so that neither
# the repair nor the legalizer changes them and no wide net is routed again
# incrementally. With wide lines, the incremental route stopped with an edge
# usage of 65,535 (GRT-0228) otherwise.
set block [ord::get_db_block]
set locked {}
set wide_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setDoNotTouch 1
    lappend wide_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 980 "[llength $wide_nets] wide nets and [llength $locked] cells on them held for the repair"

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 3000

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $wide_nets {
    $net setDoNotTouch 0
}
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
