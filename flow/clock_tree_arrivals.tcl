# Arrivals below each node of core_clk's tree, for flow/clock_tree.tcl
# Reads TREE_DB and writes TREE_ARRIVALS: the latest sink below each node,
# then the earliest and latest register or macro clock pin, all in ps from
# the root's input. Delays are nominal, as in the clock tree report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TREE_DB) 3_place.sdc
source [file join [file dirname [info script]] clock_tree_procs.tcl]
set block [ord::get_db_block]
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set_propagated_clock [get_clocks core_clk]
unset_timing_derate

# Route
# The tree script has set the clock layers in the database.
utl::info FLW 975 "clock nets on layers [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName] to [[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]"
global_route -congestion_iterations 30
estimate_parasitics -global_routing

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || [string match -nocase *inf* $value]} { return "" }
    return [expr {$value * $::time_scale}]
}

proc latest_under {inst} {
    if {[dict exists $::latest $inst]} { return [dict get $::latest $inst] }
    lassign [clock_children $inst] children sinks
    set value -1e9
    foreach sink $sinks {
        set sink_arrival [arrival [get_pins [$sink getName]]]
        if {$sink_arrival ne ""} { set value [expr {max($value, $sink_arrival)}] }
    }
    foreach child $children { set value [expr {max($value, [latest_under $child])}] }
    dict set ::latest $inst $value
    return $value
}

# Root, the one load of the port
set loads [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] != 1} { error "clock tree: core_clk drives [llength $loads] pins, not one root" }
set root [[lindex $loads 0] getInst]
set origin [arrival [get_pins [[input_of $root] getName]]]

set latest [dict create]
latest_under $root
set out [open $::env(TREE_ARRIVALS) w]
dict for {inst value} $latest {
    if {$value > -1e8} { set value [format %.2f [expr {$value - $origin}]] }
    puts $out "[$inst getName] $value"
}

# Spread over register and macro clock pins
set pins [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
}
set earliest 1e9
set last -1e9
foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} continue
    set earliest [expr {min($earliest, $value)}]
    set last [expr {max($last, $value)}]
}
puts $out [format "spread %.2f %.2f" [expr {$earliest - $origin}] [expr {$last - $origin}]]
close $out
