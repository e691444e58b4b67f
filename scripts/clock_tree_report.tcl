# Clock insertion and skew at one corner and mode
# (TREE_DB, CORNER slow or fast, MODE_SDC, and optionally SPEF, MODE and
# PLATFORM_DIR in the environment)
set started [clock seconds]
set insertion_limit 350.0
set skew_limit 80.0

# Libraries
source [file dirname [file normalize [info script]]]/corner_libs.tcl

# Design and mode
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set sdc $::env(MODE_SDC)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : [file rootname [file tail $sdc]]}]
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
source [file dirname [file normalize [info script]]]/../flow/layer_rc.tcl
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { set wired 1 }
    if {[llength [$net getGuides]]} { set guided 1 }
    if {$wired} break
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$wired} {
    # The timer takes extracted wires only through a SPEF, and the SPEF
    # reader misses nets named like an instance, so the nets are renamed
    # first, as the flow's repair does. Via resistances are the platform's.
    source [file dirname [file normalize [info script]]]/../flow/net_names.tcl
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef /tmp/clock_tree_[pid].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routed wires (extract_parasitics, platform rules, through a SPEF)"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing (estimate_parasitics -global_routing)"
} else {
    # The flow builds the tree with this clock wire estimate.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement, clock wires as M5)"
}
set_propagated_clock [all_clocks]

# Latency is a property of the tree, so it is read at the corner's nominal
# delays, without the SDC's OCV derates, and from the clock port itself: the
# driving cell that the SDC puts outside the port is not the block's.
unset_timing_derate

# Clock gates held open
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# which leaves its registers without a clock edge in shift mode. Those pins
# are set to X here, which keeps the gate's clock arc and changes no delay.
set held {}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach name {ENA SE} {
    foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == $name"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
    }
}
if {[llength $held]} {
    suppress_message STA 1521
    set_logic_dc $held
}

set time_scale [expr {[sta::unit_scale time] / 1e-12}]
proc picoseconds {value} {
    global time_scale
    if {$value eq "" || [string match -nocase *inf* $value]} { return "" }
    return [expr {$value * $time_scale}]
}

puts ""
puts "clock tree report: $mode mode, $corner corner ($process Liberty, LVT, RVT and SLVT)"
puts "  database $::env(TREE_DB)"
puts "  constraints $sdc"
puts "  parasitics $parasitics"
puts "  [llength $held] clock-gate enables held at 1 by case analysis, set to X for the report"
puts "  insertion is the arrival of the rising edge at each clock pin, less its arrival at the"
puts "  clock port's first load, at nominal delays (no OCV derate)."
puts "  Limits: insertion $insertion_limit ps, skew $skew_limit ps."

# Sinks
# Every register clock pin of each clock, and every macro clock pin, which
# sits on core_clk.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        dict set macros [get_full_name $pin] $pin
    }
}
set failures 0
set covered {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    if {$clock eq "core_clk"} { set sinks [dict merge $sinks $macros] }
    set port_arrival 1e9
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set port_arrival [expr {min($port_arrival, [picoseconds [get_property [get_pins [$iterm getName]] arrival_max_rise]])}]
    }
    set arrivals {}
    set unclocked {}
    set macro_count 0
    dict for {name pin} $sinks {
        if {[dict exists $macros $name]} { incr macro_count }
        dict set covered $name 1
        set arrival [picoseconds [get_property $pin arrival_max_rise]]
        if {$arrival eq ""} {
            lappend unclocked $name
            continue
        }
        lappend arrivals [list $name [expr {$arrival - $port_arrival}]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    puts ""
    if {![llength $arrivals]} {
        puts "$clock: no clock pin receives a rising edge FAIL"
        incr failures
        continue
    }
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set skew [expr {$latest - $earliest}]
    set count [expr {[llength $arrivals] + [llength $unclocked]}]
    puts [format "%s: %d sinks (%d register and %d macro clock pins), insertion %.1f to %.1f ps, skew %.1f ps" \
        $clock $count [expr {$count - $macro_count}] $macro_count $earliest $latest $skew]
    foreach entry [lreverse [lrange $arrivals end-4 end]] {
        puts [format "  latest   %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    foreach entry [lrange $arrivals 0 4] {
        puts [format "  earliest %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
    }
    foreach entry $arrivals {
        if {[dict exists $macros [lindex $entry 0]]} {
            puts [format "  macro    %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
    foreach pin [lrange $unclocked 0 4] {
        puts "  no rising edge at $pin"
    }

    foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "  %-9s %6.1f ps, limit %.0f ps %s" $name $value $limit $verdict]
    }
    if {[llength $unclocked]} {
        puts "  [llength $unclocked] sinks receive no rising edge FAIL"
        incr failures
    }
}

# Registers on no clock
set orphans {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $covered [get_full_name $pin]]} { lappend orphans [get_full_name $pin] }
}
if {[llength $orphans]} {
    puts ""
    puts "[llength $orphans] register clock pins are on no clock FAIL"
    foreach pin [lrange $orphans 0 4] { puts "  $pin" }
    incr failures
}

# Clock slew
# Checked only where the SDC limits the clock path, and then at every pin
# that the clock reaches: buffers, gates, muxes and clock pins.
set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_report.[pid].sdc]
write_sdc -no_timestamp $written
set file [open $written]
set limits {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_max_transition -clock_path (-rise |-fall )?([0-9.eE+-]+) \[get_clocks \{(.*)\}\]} $line -> edge value names]} {
        foreach name $names {
            foreach transition [expr {$edge eq "" ? {rise fall} : [string trim [string range $edge 1 end]]}] {
                dict set limits $name $transition [picoseconds $value]
            }
        }
    }
}
close $file
file delete $written
puts ""
if {![dict size $limits]} {
    puts "clock slew: the SDC sets no clock-path max transition (set_max_transition -clock_path), so clock slew is not checked"
} else {
    set checked 0
    set over {}
    set worst {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        incr checked
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![dict exists $limits $name]} continue
            foreach transition {rise fall} {
                if {![dict exists $limits $name $transition]} continue
                set limit [dict get $limits $name $transition]
                set slew [picoseconds [get_property $pin slew_max_$transition]]
                if {$slew eq ""} continue
                set margin [expr {$limit - $slew}]
                if {$worst eq "" || $margin < [lindex $worst 0]} {
                    set worst [list $margin [get_full_name $pin] $transition $slew $limit]
                }
                if {$margin < 0} { lappend over [list [get_full_name $pin] $transition $slew $limit] }
            }
        }
    }
    puts -nonewline "clock slew: limits"
    dict for {name edges} $limits {
        dict for {transition limit} $edges { puts -nonewline [format " %s %s %.1f ps" $name $transition $limit] }
    }
    puts ", $checked clock-tree pins"
    if {[llength $worst]} {
        lassign $worst margin pin transition slew limit
        puts [format "  worst %.1f ps (%s) against %.1f ps at %s" $slew $transition $limit $pin]
    }
    foreach entry [lrange [lsort -real -decreasing -index 2 $over] 0 9] {
        lassign $entry pin transition slew limit
        puts [format "  over     %7.1f ps (%s) against %.1f ps at %s" $slew $transition $limit $pin]
    }
    if {[llength $over]} {
        puts "  [llength $over] pin transitions over the limit FAIL"
        incr failures
    } else {
        puts "  every clock-tree pin within its limit PASS"
    }
}

puts ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "clock tree $mode $corner: $verdict ($failures failed, [expr {[clock seconds] - $started}] s)"
if {$failures} { exit 1 }
