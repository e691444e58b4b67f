# Trial clock tree on the placed design, with insertion and skew at one corner
# (PLATFORM_DIR, PLACED_SDC and CORNER in the environment, with PLACED_DB to
# build the tree at the slow corner, or TRIAL_DB to measure it)

# Libraries
# One corner a session, as sign-off reads timing. The tree is built at the
# slow corner.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}VT_$process] $group]
    }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib

# Design
set building [info exists ::env(PLACED_DB)]
read_db [expr {$building ? $::env(PLACED_DB) : $::env(TRIAL_DB)}]
read_sdc $::env(PLACED_SDC)
source [file dirname [info script]]/../flow/layer_rc.tcl
# The platform's clock wire estimate is 51 ohm/um, and the trunk runs on M5
# or above, which has 19.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

# Only nets reached from the root through buffers count as leaves, so that no
# macro lands behind a clock gate.
proc ungated_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} { continue }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                incr registers
            }
        }
        if {$registers > 0} { lappend leaves $net }
    }
    return $leaves
}

if {$building} {
    # Macro clock pins off the tree builder
    # The tree builder gives macros a tree of their own, clocked well apart
    # from the registers, so their pins are taken off before the tree is
    # built and hung on register leaves afterwards.
    foreach inst $macros {
        [$inst findITerm clk] disconnect
    }

    # Tree
    repair_clock_inverters
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -root_buf BUFx12_ASAP7_75t_L \
        -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

    # Macro clock pins onto the nearest register leaf
    set leaves [ungated_leaves [$block findNet core_clk]]
    foreach inst $macros {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found x y
        set nearest ""
        foreach leaf $leaves {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} { continue }
            lassign [$driver getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        $pin connect $nearest
        puts [format "%s/clk on %s, %.1f um from its driver" [$inst getName] [$nearest getName] \
            [expr {$best / double([$block getDbUnitsPerMicron])}]]
    }

    # Legalize
    detailed_placement
    check_placement
    write_db trial_cts.odb

    # Clock arrivals read in this session ran 45 to 215 ps later than those
    # read from the written database, so the figures come from a fresh
    # session with TRIAL_DB.
    exit
}

# Insertion and skew
# The clock edge is at 0 at the port. Every pin is read from the late
# (setup) analysis, so that one path model covers all sinks.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency

set insertion_limit 350.0
set skew_limit 80.0
set failures 0
foreach clock {core_clk ev_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {$clock eq "core_clk"} {
        foreach inst $macros {
            lappend sinks [get_pins [$inst getName]/clk]
        }
    }
    set arrivals {}
    foreach sink [lsort -unique $sinks] {
        lappend arrivals [list [get_full_name $sink] [get_property $sink arrival_max_rise]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set earliest [lindex $arrivals 0 1]
    set latest [lindex $arrivals end 1]
    set skew [expr {$latest - $earliest}]
    set verdict PASS
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set verdict FAIL
        incr failures
    }
    puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (limits %.0f and %.0f) %s" \
        $clock $corner [llength $arrivals] $earliest $latest $skew $insertion_limit $skew_limit $verdict]
    foreach entry [lrange $arrivals end-4 end] { puts [format "  late  %7.1f %s" [lindex $entry 1] [lindex $entry 0]] }
    foreach entry [lrange $arrivals 0 4] { puts [format "  early %7.1f %s" [lindex $entry 1] [lindex $entry 0]] }
    foreach entry $arrivals {
        if {[string match *macro/clk [lindex $entry 0]]} {
            puts [format "  macro %7.1f %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
}
puts "trial clock tree, $corner corner: $failures of 2 clocks over the limits"
