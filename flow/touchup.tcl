# Threshold touch-up of the routed base at 870 MHz
#
# Cells on setup paths under the margin at SS go to SLVT, then cells on hold
# paths under the margin at FF go one threshold slower where their setup
# slack allows, as in the 900 MHz rounds (eco/common.tcl). The twins share
# footprint and pins, so no cell moves and no wire changes. Registers, macros
# and the clock tree are protected. Reads ECO_IN with ECO_SPEF and writes
# ECO_OUT if a cell changed.
source [file dirname [file dirname [file normalize [info script]]]]/eco/common.tcl

# Margins
# Our extraction and sign-off's read the same worst slacks on eco900-r9b
# (+3.0 ps setup at SS, +6.8 ps hold at FF; 900 MHz timing ECO, section
# Sign-off of eco900-r9b). The margins are for the TT corner and the shift
# mode, which this session does not time.
set setup_margin 5.0
set hold_margin 5.0

# Slower thresholds for hold, as eco_threshold_hold picks them, one pass at a
# time. Each cell is judged alone, and a path with several slowed cells lost
# 6 ps of setup in one pass on a routed database before its repair, so a pass that leaves setup
# at SS below both its start and the margin is taken back.
proc touchup_hold {hold_margin setup_margin} {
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
            puts [format "ECO touch-up: hold pass %d taken back, it left setup at SS at %.1f ps" $pass $setup_end]
            break
        }
        incr swapped [dict size $candidates]
        eco_report "touch-up hold threshold pass $pass, [dict size $candidates] cells"
    }
    puts "ECO touch-up: $swapped threshold swaps for hold"
    eco_annotate
}

eco_load
eco_protect
set before [eco_snapshot]
eco_report "touch-up start"

eco_threshold_swaps "touch-up" $setup_margin
touchup_hold $hold_margin $setup_margin
eco_report "touch-up end"

eco_check_protected
set changed 0
set slvt 0
dict for {name state} [eco_snapshot] {
    if {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
        incr changed
    }
    if {[string match *_SL [lindex $state 0]]} {
        incr slvt
    }
}
puts [format "ECO touch-up: %d cells changed threshold, SLVT %d of %d counted cells (%.1f%%)" \
    $changed $slvt [dict size $before] [expr {100.0 * $slvt / [dict size $before]}]]

eco_release
if {$changed > 0} {
    write_db $::env(ECO_OUT)
} else {
    puts "ECO touch-up: the routed database stays as it is"
}
