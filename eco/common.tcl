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
# rounded down. Round 1 takes the count from the base that it starts on,
# since detailed routing does not repeat exactly and a base rebuilt by make
# may differ by a few cells, and every round writes the count that it used
# beside its database for the sign-off goal's check. A later round gets the
# count in ECO_BASE_COUNT, and what the rounds before it changed in
# ECO_CHANGED_BEFORE.
set eco_base_count [expr {[info exists ::env(ECO_BASE_COUNT)] ? $::env(ECO_BASE_COUNT) : 0}]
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
# Sign-off's SPEF of the same database (SS.spef and FF.spef in ECO_SPEF_DIR),
# our own extraction of it written by eco/extract.tcl (ECO_SPEF, for both
# corners), or our own extraction here. The extraction rewrites every wire of
# the loaded database in its own order and drops the router's patches, so a
# session that writes the database must not extract before it does.
proc eco_parasitics {} {
    source $::eco_root/flow/layer_rc.tcl
    set_wire_rc -signal -layer M3
    set_wire_rc -clock -layer M5
    set ::eco_spef [dict create]
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach corner $::eco_corners {
            dict set ::eco_spef $corner $::env(ECO_SPEF_DIR)/$corner.spef
        }
    } elseif {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        foreach corner $::eco_corners {
            dict set ::eco_spef $corner $::env(ECO_SPEF)
        }
    } else {
        set ::eco_extracted 1
        eco_extract [file rootname $::env(ECO_OUT)]_in.spef
    }
    eco_annotate
}

# Own extraction of the loaded database into one SPEF for both corners
proc eco_extract {spef} {
    extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules $spef
    set ::eco_spef [dict create]
    foreach corner $::eco_corners {
        dict set ::eco_spef $corner $spef
    }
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
source [file join $::eco_root flow keep_wires.tcl]
proc eco_check_annotation {} {
    set missing [unannotated_drivers]
    if {[llength $missing]} {
        error "ECO: [llength $missing] drivers without full parasitics"
    }
}

# Design, parasitics and the functional constraints as sign-off reads them
proc eco_load {} {
    eco_load_db
    eco_parasitics
    eco_check_annotation
    eco_constraints
}

proc eco_load_db {} {
    eco_libraries
    read_db $::env(ECO_IN)

    # Routing layers as the flow sets them. The resizer's changes reach the
    # global router, which crashed in addDirtyNet without them.
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
}

proc eco_constraints {} {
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
# Every cell on a path below the margin goes to SLVT, in up to eight passes,
# until no such path has a cell left to swap. The twins share footprint and pins, so the
# swap is made in the database and the wires keep their extracted
# parasitics. The estimator is left out of step with the timer by that
# (EST-0104 in the next resizer command), so the parasitics are read again.
proc eco_threshold_swaps {label margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach pass {1 2 3 4 5 6 7 8} {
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
# setup margin, because the slower twin costs setup there too. Each cell is
# judged alone, and a path with several slowed cells lost 6 ps of setup in
# one pass on a routed database before its repair, so a pass that leaves
# setup at SS below both its start and the margin is taken back.
proc eco_threshold_hold {label hold_margin setup_margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach pass {1 2 3 4} {
        lassign [eco_slack max SS] setup_start
        set candidates [dict create]
        dict for {name pin} [eco_path_cells min FF $hold_margin] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup < 2.0 * $setup_margin} continue
            dict set candidates $name [list $master $stem[dict get {SL L L R} $vt]]
        }
        if {[dict size $candidates] == 0} break
        dict for {name pair} $candidates {
            [$block findInst $name] swapMaster [$db findMaster [lindex $pair 1]]
        }
        lassign [eco_slack max SS] setup_end
        if {$setup_end < min($setup_start, $setup_margin)} {
            dict for {name pair} $candidates {
                [$block findInst $name] swapMaster [$db findMaster [lindex $pair 0]]
            }
            puts [format "ECO %s: hold pass %d taken back, it left setup at SS at %.1f ps" $label $pass $setup_end]
            break
        }
        incr swapped [dict size $candidates]
        eco_report "$label hold threshold pass $pass, [dict size $candidates] cells"
    }
    puts "ECO $label: $swapped threshold swaps for hold"
    eco_annotate
}

# Larger cells
# A path that the thresholds could not mend gets larger cells of the same
# threshold. Each cell on the worst path to an endpoint under the margin is
# tried at every larger drive of its family; the one change that gains the
# most at that endpoint stays, unless it leaves some other setup endpoint
# worse than the start of the step and below the margin. Hold at FF is read
# after the step. A larger cell has another footprint, so its nets are
# routed again (eco_unroute, eco/route.tcl).
proc eco_family_drives {master_name} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> stem drive suffix vt]} {
        return {}
    }
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> s d f v]} continue
            if {$s ne $stem || $v ne $vt || $d <= $drive} continue
            lappend larger $name
        }
    }
    return [lsort -unique $larger]
}

proc eco_endpoint_slack {pin} {
    set worst ""
    foreach end [find_timing_paths -path_delay max -scenes SS -to $pin -group_path_count 1] {
        set worst [get_property $end slack]
    }
    return $worst
}

proc eco_upsize {label margin max_changes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set resized {}
    lassign [eco_slack max SS] start_worst
    while {[llength $resized] < $max_changes} {
        # The endpoint under the margin with the worst slack, and its path's cells
        set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1 -slack_max $margin]
        if {[llength $ends] == 0} break
        set end [lindex $ends 0]
        set end_pin [get_property [get_property $end endpoint] full_name]
        set slack [get_property $end slack]
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {![regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} continue
            lappend cells $name
        }
        set best ""
        set best_slack $slack
        foreach name $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [$inst getMaster]
            foreach larger [eco_family_drives [$master getName]] {
                if {[eco_dont_use $larger]} continue
                $inst swapMaster [$db findMaster $larger]
                set trial [eco_endpoint_slack $end_pin]
                lassign [eco_slack max SS] worst
                $inst swapMaster $master
                if {$trial eq "" || $trial <= $best_slack + 0.1} continue
                if {$worst < $trial && $worst < min($start_worst, $margin)} continue
                set best [list $name $larger]
                set best_slack $trial
            }
        }
        if {$best eq ""} {
            puts [format "ECO %s: no larger cell gains on the path to %s (%.2f ps)" $label $end_pin $slack]
            break
        }
        lassign $best name larger
        set inst [$block findInst $name]
        puts [format "ECO %s: %s %s to %s, %s from %.2f to %.2f ps" $label $name \
            [[$inst getMaster] getName] $larger $end_pin $slack $best_slack]
        $inst swapMaster [$db findMaster $larger]
        lappend resized $name
    }
    puts "ECO $label: [llength [lsort -unique $resized]] cells made larger"
    eco_report "$label after larger cells"
    return [lsort -unique $resized]
}

# The flow's cells that synthesis and repair may not use, as flow/config.mk
# lists them
proc eco_dont_use {master_name} {
    if {![info exists ::eco_dont_use_patterns]} {
        set config [open [file join $::eco_root flow config.mk]]
        set text [read $config]
        close $config
        if {![regexp {export DONT_USE_CELLS = ([^\n]*)} $text -> ::eco_dont_use_patterns]} {
            error "ECO: no DONT_USE_CELLS in flow/config.mk"
        }
    }
    foreach pattern $::eco_dont_use_patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# The base's count
proc eco_check_base {before} {
    if {$::eco_changed_before == 0} {
        set ::eco_base_count [dict size $before]
    } elseif {$::eco_base_count <= 0} {
        error "ECO: a later round needs the base count in ECO_BASE_COUNT"
    }
    puts [format "ECO base: %d counted cells, a cap of %d" $::eco_base_count [expr {int(0.03 * $::eco_base_count)}]]
}

# Hand-off to the route
# The fill goes, the new, larger and moved cells are legalized with every
# other cell locked, and the nets of those cells lose their wires. The
# round's database then goes to eco/route.tcl, with the list of those nets
# and of the fill cells, so that the route and its extraction run in a
# session of their own.
proc eco_unchanged {before inst} {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 0
    }
    lassign [dict get $before $name] master x y orient
    return [expr {[eco_family $master] eq [eco_family [[$inst getMaster] getName]]}]
}

proc eco_unroute {label before} {
    set block [ord::get_db_block]
    set fill [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} {
            dict set fill $master 1
        }
    }
    set ::eco_fill [lsort [dict keys $fill]]
    remove_fillers
    legalize_changed [list eco_unchanged $before]
    set ::eco_routed [keep_wires_changed_nets $::eco_wires_before]
    keep_wires_destroy $::eco_routed
    puts "ECO $label: [llength $::eco_routed] nets to route"
}

# Counts against the cap, then the database, its SDC and the running count.
# Every net that changed must have lost its wire in eco_unroute; all others keep
# their wires.
proc eco_finish {label before} {
    if {[info exists ::eco_extracted]} {
        error "ECO: this session extracted the database, which rewrites its wires; give the round ECO_SPEF or ECO_SPEF_DIR"
    }
    eco_check_protected
    set changed [eco_counts $label $before $::eco_base_count]
    set total [expr {$changed + $::eco_changed_before}]
    set cap [expr {int(0.03 * $::eco_base_count)}]
    puts [format "ECO rounds so far: %d of the cap of %d" $total $cap]
    if {$total > $cap} {
        error "ECO: the rounds change $total instances, over 3% of the base"
    }
    set routed [expr {[info exists ::eco_routed] ? $::eco_routed : {}}]
    set unrouted {}
    foreach name [keep_wires_changed_nets $::eco_wires_before] {
        if {$name ni $routed} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "ECO: [llength $unrouted] nets changed without a route, first [lrange $unrouted 0 4]"
    }
    eco_release
    write_db $::env(ECO_OUT)
    write_sdc [file rootname $::env(ECO_OUT)].sdc
    eco_write_list [file rootname $::env(ECO_OUT)].changed $total
    eco_write_list [file rootname $::env(ECO_OUT)].base $::eco_base_count
    eco_write_list [file rootname $::env(ECO_OUT)].nets $routed
    eco_write_list [file rootname $::env(ECO_OUT)].fill [expr {[info exists ::eco_fill] ? $::eco_fill : {}}]
}

# The route may change fill only
proc eco_check_unchanged {before} {
    if {[eco_snapshot] ne $before} {
        error "ECO route: a cell other than fill changed"
    }
}

proc eco_write_list {path items} {
    set out [open $path w]
    puts $out $items
    close $out
}

proc eco_read_list {path} {
    set in [open $path]
    set items [string trim [read $in]]
    close $in
    return $items
}

proc eco_report {stage} {
    lassign [eco_slack max SS] setup_worst setup_total setup_ends
    lassign [eco_slack min FF] hold_worst hold_total hold_ends
    puts [format "ECO %s: setup at SS WNS %.1f ps, TNS %.1f ps, %d endpoints; hold at FF WNS %.1f ps, TNS %.1f ps, %d endpoints" \
        $stage $setup_worst $setup_total $setup_ends $hold_worst $hold_total $hold_ends]
}
