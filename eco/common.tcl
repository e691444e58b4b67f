# Steps that every 900 MHz round shares

set eco_root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
if {![info exists ::env(CORE_PERIOD_PS)]} {
    set ::env(CORE_PERIOD_PS) 1111
}
set eco_corners {SS FF}

# The cap is 3% of the base's standard cells (taps, fill and macros aside),
# and ECO_CHANGED_BEFORE carries what earlier rounds changed. Round 1 stops
# on a base of another count, since the cap was derived from this one.
set eco_base_count 110767
set eco_changed_before [expr {[info exists ::env(ECO_CHANGED_BEFORE)] ? $::env(ECO_CHANGED_BEFORE) : 0}]

# Libraries of both corners, every threshold and the macros
proc eco_libraries {} {
    define_corners {*}$::eco_corners
    set libraries $::env(PLATFORM_DIR)/lib/NLDM
    foreach corner $::eco_corners {
        foreach vt {L R SL} {
            foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                           SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
                read_liberty -corner $corner $libraries/asap7sc7p5t_[string map [list % ${vt}VT_$corner] $group]
            }
        }
        read_liberty -corner $corner $libraries/fakeram7_256x256.lib
        read_liberty -corner $corner $libraries/fakeram_256x128.lib
    }
}

# Parasitics
# Sign-off's SPEF of the same database (SS.spef and FF.spef in ECO_SPEF_DIR)
# or our own extraction
proc eco_parasitics {} {
    source $::eco_root/flow/layer_rc.tcl
    set_wire_rc -signal -layer M3
    set_wire_rc -clock -layer M5
    set ::eco_spef [dict create]
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach corner $::eco_corners {
            dict set ::eco_spef $corner $::env(ECO_SPEF_DIR)/$corner.spef
        }
    } else {
        # Via resistance as sign-off extracts it, in ohms
        foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname $::env(ECO_OUT)]_in.spef
        write_spef $spef
        foreach corner $::eco_corners {
            dict set ::eco_spef $corner $spef
        }
    }
    eco_annotate
}

proc eco_annotate {} {
    estimate_parasitics -placement
    dict for {corner spef} $::eco_spef {
        read_spef -corner $corner $spef
    }
}

# Every driven net must carry parasitics, or its delay is an estimate that
# no one sees.
source [file join $::eco_root flow eco_procs.tcl]
proc eco_check_annotation {} {
    set missing [unannotated_drivers]
    if {[llength $missing]} {
        error "ECO: [llength $missing] drivers without full parasitics"
    }
}

# Design, parasitics and the functional constraints as sign-off reads them
proc eco_load {} {
    eco_libraries
    read_db $::env(ECO_IN)

    # Routing layers as the flow sets them. The resizer's changes reach the
    # global router, which crashed in addDirtyNet without them.
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    eco_parasitics
    eco_check_annotation
    unset -nocomplain ::env(FLOW_TEST_FREE)
    set ::clock_tree_built 1
    source $::eco_root/constraints/func.sdc
    source $::eco_root/constraints/func_test.sdc
}

# Untouchable cells
# Registers and macros keep their masters and places, so that the clock
# tree's sinks stay as built, and the tree's own cells and the taps never
# change.
proc eco_protect {} {
    set ::eco_protected_sinks {}
    set ::eco_protected_tree {}
    set ::eco_protected_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            $inst setDoNotTouch 1
            lappend ::eco_protected_sinks $inst
            dict set ::eco_protected_masters [$inst getName] [$master getName]
            continue
        }
        set protect [regexp {^(ICG|TAPCELL)} [$master getName]]
        foreach iterm [$inst getITerms] {
            if {$protect} break
            set net [$iterm getNet]
            set protect [expr {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"}]
        }
        if {$protect} {
            $inst setDoNotTouch 1
            lappend ::eco_protected_tree $inst
            dict set ::eco_protected_masters [$inst getName] [$master getName]
        }
    }
    puts "ECO: [llength $::eco_protected_sinks] registers and macros, [llength $::eco_protected_tree] clock-tree cells and taps protected"
}

# A register, macro, clock-tree cell or tap that changed after all stops the
# round
proc eco_check_protected {} {
    foreach inst [concat $::eco_protected_sinks $::eco_protected_tree] {
        if {[dict get $::eco_protected_masters [$inst getName]] ne [[$inst getMaster] getName]} {
            error "ECO: [$inst getName] changed, and the clock tree and its sinks must stay"
        }
    }
}

# The flags go before the database is written, since later stages read them
proc eco_release {} {
    foreach inst [concat $::eco_protected_sinks $::eco_protected_tree] {
        $inst setDoNotTouch 0
    }
}

# Counted instances
# Standard cells other than taps and fill, which is how the specification
# counts the base. The snapshot keeps each one's master and place.
proc eco_counted {master} {
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![eco_counted [$inst getMaster]]} continue
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# A master's name without its threshold suffix
proc eco_family {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
    return $family
}

# Changes since a snapshot, each instance counted once, and the share of the cap
proc eco_counts {label before base_count} {
    set after [eco_snapshot]
    set added 0
    set removed 0
    set resized 0
    set rethresholded 0
    set moved 0
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        lassign [dict get $before $name] master x y orient
        lassign $state new_master new_x new_y new_orient
        if {$master ne $new_master} {
            if {[eco_family $master] eq [eco_family $new_master]} {
                incr rethresholded
            } else {
                incr resized
            }
        } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
            incr moved
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set changed [expr {$added + $removed + $resized + $rethresholded + $moved}]
    set slvt 0
    dict for {name state} $after {
        if {[string match *_SL [lindex $state 0]]} {
            incr slvt
        }
    }
    puts [format "ECO %s: SLVT %d of %d counted cells (%.1f%%)" $label $slvt [dict size $after] \
        [expr {100.0 * $slvt / [dict size $after]}]]
    set cap [expr {int(0.03 * $base_count)}]
    puts [format "ECO %s: %d added, %d removed, %d resized, %d re-thresholded, %d moved; %d of the cap of %d (%.1f%%)" \
        $label $added $removed $resized $rethresholded $moved $changed $cap [expr {100.0 * $changed / $cap}]]
    return $changed
}

# Slack of one check at one corner: worst, total and failing endpoints
proc eco_slack {check corner} {
    set worst ""
    foreach end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set ends [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    return [list $worst $total [llength $ends]]
}

# Cells on the paths under a margin
# Returns each cell's name with its output pin on the path. The names are
# collected first and read afterwards, because a slack query can search
# again and free the path ends still being read.
proc eco_path_cells {check scene margin} {
    set cells [dict create]
    foreach end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {![regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} continue
            dict set cells $name $pin
        }
    }
    return $cells
}

# Threshold swaps
# Every cell on a path below the margin goes to SLVT, in passes until no such
# path has a cell left to swap. The twins share footprint and pins, so the
# swap is made in the database and the wires keep their extracted
# parasitics. The estimator is left out of step with the timer by that
# (EST-0104 in the next resizer command), so the parasitics are read again.
proc eco_threshold_swaps {label margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach pass {1 2 3 4} {
        set candidates [dict create]
        foreach name [dict keys [eco_path_cells max SS $margin]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
            dict set candidates $name ${stem}SL
        }
        if {[dict size $candidates] == 0} break
        dict for {name twin} $candidates {
            set master [$db findMaster $twin]
            if {$master eq "NULL"} {
                error "ECO: no master $twin for $name"
            }
            [$block findInst $name] swapMaster $master
            incr swapped
        }
        eco_report "$label threshold pass $pass, [dict size $candidates] cells"
    }
    puts "ECO $label: $swapped threshold swaps"
    eco_annotate
}

# Slower thresholds for hold
# A cell on a path under the hold margin at FF goes one threshold slower
# (SLVT to LVT, LVT to RVT) where the setup slack through it keeps twice the
# setup margin, because the slower twin costs setup there too.
proc eco_threshold_hold {label hold_margin setup_margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach pass {1 2 3 4} {
        set candidates [dict create]
        dict for {name pin} [eco_path_cells min FF $hold_margin] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem vt]} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup < 2.0 * $setup_margin} continue
            dict set candidates $name $stem[dict get {SL L L R} $vt]
        }
        if {[dict size $candidates] == 0} break
        dict for {name twin} $candidates {
            [$block findInst $name] swapMaster [$db findMaster $twin]
            incr swapped
        }
        eco_report "$label hold threshold pass $pass, [dict size $candidates] cells"
    }
    puts "ECO $label: $swapped threshold swaps for hold"
    eco_annotate
}

# The base's count
proc eco_check_base {before} {
    if {$::eco_changed_before == 0 && [dict size $before] != $::eco_base_count} {
        error "ECO: the base has [dict size $before] counted cells, not $::eco_base_count"
    }
}

# Nets of every new, resized or moved cell. A re-thresholded cell keeps its
# footprint and pin shapes, so its nets stay as routed.
proc eco_changed_nets {before} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master x y orient
            set same_footprint [expr {[eco_family $master] eq [eco_family [[$inst getMaster] getName]]}]
            if {$same_footprint && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        } elseif {![eco_counted [$inst getMaster]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] 1
        }
    }
    return [lsort [dict keys $nets]]
}

# Counts against the cap, then the database, its SDC and the running count.
# A round keeps every wire: the flow has no route for a round, because the
# router given the standing wires could not finish (Repair with standing
# wires), and a full route would move the clock tree's wires.
proc eco_finish {label before} {
    eco_check_protected
    set changed [eco_counts $label $before $::eco_base_count]
    set total [expr {$changed + $::eco_changed_before}]
    set cap [expr {int(0.03 * $::eco_base_count)}]
    puts [format "ECO rounds so far: %d of the cap of %d" $total $cap]
    if {$total > $cap} {
        error "ECO: the rounds change $total instances, over 3% of the base"
    }
    set nets [eco_changed_nets $before]
    if {[llength $nets]} {
        error "ECO: [llength $nets] nets changed, and a round must keep every wire"
    }
    eco_release
    write_db $::env(ECO_OUT)
    write_sdc [file rootname $::env(ECO_OUT)].sdc
    set counts [open [file rootname $::env(ECO_OUT)].changed w]
    puts $counts $total
    close $counts
}

proc eco_report {stage} {
    lassign [eco_slack max SS] setup_worst setup_total setup_ends
    lassign [eco_slack min FF] hold_worst hold_total hold_ends
    puts [format "ECO %s: setup at SS WNS %.1f ps, TNS %.1f ps, %d endpoints; hold at FF WNS %.1f ps, TNS %.1f ps, %d endpoints" \
        $stage $setup_worst $setup_total $setup_ends $hold_worst $hold_total $hold_ends]
}
