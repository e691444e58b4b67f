# Threshold touch-up of the routed base, run after the fill step's copy
#
# The extraction rewrites every wire of the database that it loads, so it
# runs in a session of its own that writes only the SPEF, and the swaps run
# in another that reads it (flow/touchup.tcl). That session writes
# 6_1_fill.odb over the fill step's copy only if it changed a cell.
set touchup_root [file dirname [file dirname [file normalize [info script]]]]
set ::env(ECO_IN) $::env(RESULTS_DIR)/5_route.odb
set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/5_route_touchup.spef
set ::env(ECO_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(CORE_PERIOD_PS) 1149

foreach {script log} {eco/extract.tcl 6_1_touchup_extract flow/touchup.tcl 6_1_touchup} {
    set log $::env(LOG_DIR)/$log.log
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    $touchup_root/$script >& $log}]} {
        error "touch-up: $script failed, see $log"
    }
}
puts [exec grep {^ECO} $::env(LOG_DIR)/6_1_touchup.log]
