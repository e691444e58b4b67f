# Timing ECO on the routed database
#
# The flow's last repair runs on global-route parasitics, and the extracted
# wires are slower: route-3 read +5.4 ps of setup slack at global route and
# -31.9 ps at sign-off. This stage reads the detailed-routed database,
# extracts its wires with the extraction rules and the platform's via
# resistances, and on those parasitics, at both corners:
#   - repairs slew and capacitance,
#   - repairs setup, then hold, in functional mode with scan_en given a hold
#     budget, so that the shift-mode paths from scan_en to the SE pins are
#     repaired too (the flow's own SDC leaves scan_en untimed),
#   - puts a buffer at every port that meets a register or gate directly
#     (the scan chains are relinked after the flow's port buffers),
# then legalizes and makes new guides for every net.
#
# Run through ORFS's 'run' target, which gives this session the flow's
# variables. Reads 5_3_fillcell.odb and writes 5_4_eco_repair.odb, which
# flow/eco_route.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Margins on the extracted parasitics
# Sign-off reads the same extraction, so the margins cover what the route of
# this stage changes, and every net is routed again (flow/eco_route.tcl).
# On route-6 the repair left +10.9 ps of setup and +5.0 ps of hold, and
# sign-off read -2.1 and -8.7 ps after the route, shifts of 13.0 and 13.7 ps.
# One net's slew rose 19% (278.5 to 331.8 ps at FF). The specification
# derives these figures (Repair on the routed database).
set eco_setup_margin 25
set eco_hold_margin 20
set eco_slew_margin 20
set eco_cap_margin 10

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set spef_dir $::env(OBJECTS_DIR)

# Extraction as sign-off does it (extract_routed in flow/eco_procs.tcl)
proc eco_extract {name} {
    set spef [file join $::env(OBJECTS_DIR) $name.spef]
    extract_routed $::env(RCX_RULES) $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    set missing [unannotated_drivers]
    if {[llength $missing]} {
        error "ECO: [llength $missing] drivers without full parasitics in $name, first [lrange $missing 0 4]"
    }
}

proc eco_report {stage} {
    puts "ECO $stage (worst of both corners)"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# A buffer at every port whose net reaches anything but one buffer.
proc eco_port_buffers {cell} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getIoType] eq "INOUT"} continue
        set its [$net getITerms]
        set buffered [expr {[llength $its] == 1 && [llength [$net getBTerms]] == 1}]
        if {$buffered} {
            set master [[[lindex $its 0] getInst] getMaster]
            set buffered [string match BUF* [$master getName]]
        }
        if {$buffered} continue
        set port [$bterm getName]
        lassign [$bterm getFirstPinLocation] ok x y
        set dbu [$::block getDbUnitsPerMicron]
        set loc [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set loads {}
            foreach it $its {
                lappend loads [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
            }
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
                -location $loc -buffer_name eco_port_[regsub -all {[][]} $port _]
        } else {
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
                -load_pins [get_ports $port] \
                -location $loc -buffer_name eco_port_[regsub -all {[][]} $port _]
        }
        puts "ECO port buffer on $port"
        incr added
    }
    return $added
}

# Routing layers as the floorplan stage sets them.
source $::env(FASTROUTE_TCL)

# Nets that the repair makes or changes get placement estimates; all
# others keep the extracted parasitics read over them.
estimate_parasitics -placement
eco_extract 5_4_eco_before
# Shift-mode hold through scan_en: the same zero budget as sign-off's SDCs.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
eco_report "before repair"

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set n_ports [eco_port_buffers BUFx4_ASAP7_75t_R]

# Clock-pin slew
# Sign-off holds every clock pin to 60 ps at TT, and this session has SS and
# FF only. On route-5 the worst pin read 69.1 ps at TT and 82.4 ps at SS, so
# 60 ps at TT is about 71 ps at SS; a gate or leaf buffer with a sink over
# 68 ps at SS is made larger. The timing repair below then sees the
# new clock arrivals. The trunk's own pins are not clock pins in that count.
set clock_slew_limit 68.0
set larger {
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
proc worst_clock_sink_slew {net} {
    # Register and macro clock pins only, as sign-off counts them
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew * $::time_scale)}]
    }
    return $worst
}
# Two passes, since one size up is not always enough
set upsized 0
foreach pass {1 2} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set worst [worst_clock_sink_slew $net]
        if {$worst <= $clock_slew_limit} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {![dict exists $larger $master]} {
                puts "ECO: clock net [$net getName] reaches [format %.1f $worst] ps, and $master has no larger size here"
                continue
            }
            replace_cell [$driver getName] [dict get $larger $master]
            puts "ECO: [$driver getName] $master to [dict get $larger $master], sinks at [format %.1f $worst] ps"
            incr upsized
        }
    }
}
set worst 0.0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set worst [expr {max($worst, [worst_clock_sink_slew $net])}]
    }
}
puts "ECO: $upsized clock driver sizes raised; worst clock sink slew [format %.1f $worst] ps at SS"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose

# The hold pass must keep the setup margin. Held only above zero, it spent
# 24 of the 25 ps on paths that the setup pass had just cleared.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_iterations 3000 -verbose

# The timing repair's new buffers and sizes can break slew again.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
eco_report "after repair, before routing"
# The worst endpoints, to set beside sign-off's after the route
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -format end

# Only new and resized cells move: the others are locked while legalizing.
proc unchanged_cell {inst} {
    set name [$inst getName]
    expr {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]}
}
legalize_changed unchanged_cell

# New guides for every net, which flow/eco_route.tcl routes from scratch.
# Keeping the standing wires and routing only the changed nets was tried on
# route-6's database in two ways (record Repair with standing wires): with the
# standing guides kept beside the changed nets' new ones, and with guides on
# the changed nets alone. Both times the router's first pass counted 1.5
# million markers at a fifth of the die, against 6,700 when every net is
# routed afresh, and it took 44 GB.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [llength [$net getGuides]] == 0} {
        incr unguided
        puts "ECO: no guide on [$net getName]"
    }
}
if {$unguided} {
    error "ECO: $unguided nets have no guides"
}
puts "ECO: $n_ports port buffers; every net has guides"

# The detailed route runs in a session of its own (flow/eco_route.tcl): in
# this one, with the timer's data loaded, the router went past 47 GB.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
