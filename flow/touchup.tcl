# Threshold touch-up of the routed base at 870 MHz
#
# Cells on setup paths under the margin at SS go to SLVT, then cells on hold
# paths under the margin at FF go one threshold slower where their setup
# slack allows, with the 900 MHz rounds' steps (eco/common.tcl). The twins share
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

eco_load
eco_protect
set before [eco_snapshot]
eco_report "touch-up start"

eco_threshold_swaps "touch-up" $setup_margin
eco_threshold_hold "touch-up" $hold_margin $setup_margin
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
