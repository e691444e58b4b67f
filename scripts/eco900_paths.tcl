# Paths of a routed database at the ECO period, one corner a session
# (PATHS_DB, PATHS_SPEF, CORNER slow or fast, PATHS_OUT, and optionally
# CORE_PERIOD_PS and PATHS_SLACK_PS in the environment). PATHS_OUT gets a
# table of the endpoints and, beside it with .rpt, their full paths.
set started [clock seconds]
source [file dirname [file normalize [info script]]]/corner_libs.tcl

read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
if {![info exists ::env(CORE_PERIOD_PS)]} {
    set ::env(CORE_PERIOD_PS) 1111
}
set ::clock_tree_built 1
source constraints/func.sdc
source constraints/func_test.sdc

# Totals
set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
puts "paths: $corner, core_clk period [get_property [get_clocks core_clk] period] ps"
report_worst_slack -$check -digits 1
report_tns -$check -digits 1

# Every endpoint below the slack bound, with its worst path
set bound [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0.0}]
set ends [find_timing_paths -path_delay $check -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
set out [open $::env(PATHS_OUT) w]
puts $out "slack\tstartpoint\tendpoint\tstart_cell\tend_cell\tlevels\tthrough"
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set cells {}
    set through {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        lappend cells [get_property $inst ref_name]
        lappend through [get_full_name $inst]
    }
    set start_cell [expr {[llength $cells] ? [lindex $cells 0] : "port"}]
    set end_inst [get_cells -quiet -of_objects $end_pin]
    set end_cell [expr {$end_inst eq "" ? "port" : [get_property $end_inst ref_name]}]
    puts $out [join [list [format %.1f [get_property $end slack]] [get_full_name $start_pin] \
        [get_full_name $end_pin] $start_cell $end_cell [llength $cells] [join $through ,]] "\t"]
}
close $out
report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -fields {input_pin fanout cap slew} -digits 1 > [file rootname $::env(PATHS_OUT)].rpt
puts "paths: [llength $ends] endpoints at or below $bound ps written to $::env(PATHS_OUT)"
puts "paths: [expr {[clock seconds] - $started}] s"
