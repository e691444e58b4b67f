# Largest fanouts of a database and the worst slew at their loads
# (FANOUT_DB, and optionally CORNER slow or fast, SPEF, COUNT, NETS, MODE_SDC
# and PLATFORM_DIR in the environment)
if {![info exists ::env(CORNER)]} { set ::env(CORNER) fast }
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
set project [file normalize [file join [file dirname [info script]] ..]]
set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "$project/constraints/func.sdc"}]

# Libraries
source $project/scripts/corner_libs.tcl

# Design
if {![info exists ::env(FANOUT_DB)] || ![file readable $::env(FANOUT_DB)]} {
    puts "fanout report: no readable database in FANOUT_DB FAIL"
    exit 1
}
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]

# A clock port that drives a buffer means that the tree is built.
# Before that the clocks stay ideal, as in the flow.
set tree_built 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 1 }
    }
}
set ::clock_tree_built $tree_built
read_sdc $sdc
if {$tree_built} { set_propagated_clock [all_clocks] }

# Parasitics
source $project/flow/layer_rc.tcl
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set wired 1; break }
    if {[llength [$net getGuides]]} { set guided 1 }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$wired} {
    # The database has no via resistance, so the platform's figures (setRC.tcl,
    # in kOhm there) go in first, in ohms, as in the repair on the routed database.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    # Clock nets named as their buffer lose their parasitics in the SPEF
    # reader unless they are renamed first.
    source $project/flow/net_names.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # The timer reads extracted parasitics only through a SPEF.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] fanout_report.[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routed wires (extract_parasitics, platform rules and via resistances)"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Signal nets by load count
# Clock nets are left to the clock tree report.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    lappend nets [list $loads $net]
}
set nets [lrange [lsort -integer -decreasing -index 0 $nets] 0 [expr {$count - 1}]]
if {![llength $nets]} {
    puts "fanout report: no signal net in $::env(FANOUT_DB) FAIL"
    exit 1
}

# Nets named in NETS follow the largest ones.
if {[info exists ::env(NETS)]} {
    set listed [lmap entry $nets {lindex $entry 1}]
    foreach name $::env(NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "fanout report: no net $name in $::env(FANOUT_DB) FAIL"
            exit 1
        }
        if {$net in $listed} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        lappend nets [list $loads $net]
    }
}

set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set dbu [$block getDbUnitsPerMicron]

puts ""
puts "fanout report: $::env(CORNER) corner ($process Liberty), $count largest signal fanouts[expr {[info exists ::env(NETS)] ? " and the nets named" : ""}]"
puts "  database $::env(FANOUT_DB)"
puts "  constraints $sdc, clocks [expr {$tree_built ? {propagated} : {ideal, no tree yet}}]"
puts "  parasitics $parasitics"
puts ""
puts [format "%-26s %-24s %-22s %5s %8s %8s %8s %8s" \
    net driver cell loads "span um" "slew ps" "limit ps" "slack ps"]

set failures 0
set over_pins 0
foreach entry $nets {
    lassign $entry loads net
    set name [$net getName]
    set shown [string map {\\ {}} $name]
    set driver ""
    set cell port
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set cell [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$driver eq ""} { set driver [join [lmap bterm [$net getBTerms] {$bterm getName}] ,] }
    set driver [string map {\\ {}} $driver]

    # Span of the pins: half the perimeter of their box
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    set span [expr {[llength $xs]
        ? double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu : 0.0}]

    # A net without wire capacitance has no parasitics, and its slews would
    # be those of the pins alone.
    with_output_to_variable summary [list report_net -digits 3 $name]
    if {![regexp {Wire capacitance: ([-0-9.eE+]+)} $summary -> wire_cap] || $wire_cap <= 0.0} {
        puts [format "%-26s %-24s %-22s %5d %8.1f no wire parasitics FAIL" $shown $driver $cell $loads $span]
        incr failures
        continue
    }

    # Worst slew at a load, and its check against the Liberty limit
    set worst ""
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || [string match -nocase *inf* $slew]} continue
        set slew [expr {$slew * $time_scale}]
        if {$worst eq "" || $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        puts [format "%-26s %-24s %-22s %5d %8.1f no slew at its loads FAIL" $shown $driver $cell $loads $span]
        incr failures
        continue
    }
    # The report runs in with_output_to_variable's own scope, where any error
    # is caught, so the command is built here and an empty report fails below.
    with_output_to_variable check [list report_check_types -max_slew -net [get_nets $name] -max_count $loads]
    set limit ""
    set over 0
    foreach line [split $check "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((MET|VIOLATED)\)$} $line -> pin pin_limit pin_slew pin_slack verdict]} {
            if {$pin eq $worst_pin} { set limit [expr {$pin_limit * $time_scale}] }
            if {$verdict eq "VIOLATED"} { incr over }
        } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} [string trim $line]]} {
            puts "fanout report: unread line from report_check_types: $line FAIL"
            incr failures
        }
    }
    if {$limit eq ""} {
        puts [format "%-26s %-24s %-22s %5d %8.1f %8.1f no limit read at %s FAIL" $shown $driver $cell $loads $span $worst $worst_pin]
        incr failures
        continue
    }
    set note [expr {$over ? "  $over pins over" : ""}]
    puts [format "%-26s %-24s %-22s %5d %8.1f %8.1f %8.1f %8.1f%s" \
        $shown $driver $cell $loads $span $worst $limit [expr {$limit - $worst}] $note]
    incr over_pins $over
}

puts ""
if {$failures} {
    puts "fanout report: $failures nets could not be read FAIL"
    exit 1
}
if {$over_pins} {
    puts "fanout report: $over_pins load pins of these nets over the slew limit at $::env(CORNER) FAIL"
    exit 1
}
puts "fanout report: every load of these nets within the slew limit at $::env(CORNER) PASS"
exit 0
