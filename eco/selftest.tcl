# The rounds' own checks must fail on bad input: a driven net without
# parasitics, a later round without the base count, a round that extracted
# its own database before writing it, a standing wire that changed, a
# marker left by the router, an antenna violation, a moved cell whose nets
# were not routed or that moved in the route, a total over the cap and a
# register that changed. Reads ECO_IN and, in ECO_SPEF_DIR, an SS.spef that
# lacks one driven net.
source [file dirname [file normalize [info script]]]/common.tcl
set eco_corners {SS}
set ::env(ECO_OUT) /dev/null/never_written.odb
set failures 0

proc expect_error {label script pattern} {
    if {[catch {uplevel 1 $script} message] && [regexp $pattern $message]} {
        puts "selftest $label: fails as it must ($message)"
        return
    }
    puts "selftest $label: DID NOT FAIL"
    incr ::failures
}

expect_error annotation eco_load {drivers without full parasitics}

# The rest of the load, as eco_load would have gone on
eco_constraints
eco_protect
set before [eco_snapshot]
set eco_wires_before [keep_wires_snapshot]
set ::eco_changed_before 1
expect_error base {eco_check_base $before} {needs the base count}
set ::eco_changed_before 0
eco_check_base $before

# A round that extracted in its own session must not write its database
set ::eco_extracted 1
expect_error extracted {eco_finish selftest $before} {extracted the database}
unset ::eco_extracted

set block [ord::get_db_block]
set standing [lrange [keep_wires_standing {}] 0 9]
set signatures [keep_wires_signatures $standing]
odb::dbWire_destroy [[lindex $standing 0] getWire]
expect_error standing {keep_wires_check $signatures} {standing nets changed}

set report [open /tmp/eco_selftest_drc.rpt w]
puts $report "violation type: Short"
close $report
expect_error markers {keep_wires_markers /tmp/eco_selftest_drc.rpt} {markers left}
file delete /tmp/eco_selftest_drc.rpt

# The antenna checker's count, as it would read with one violating net
rename check_antennas real_check_antennas
proc check_antennas {args} { return 1 }
expect_error antennas keep_wires_antennas {antenna violations left}
rename check_antennas {}
rename real_check_antennas check_antennas

set inst [lindex [dict keys $before] 0]
[$block findInst $inst] setLocation {*}[lmap value [lrange [dict get $before $inst] 1 2] {expr {$value + 54}}]
expect_error wires {eco_finish selftest $before} {changed without a route}
expect_error route_cells {eco_check_unchanged $before} {other than fill changed}

set ::eco_changed_before [expr {int(0.03 * $::eco_base_count)}]
expect_error cap {eco_finish selftest $before} {over 3% of the base}

foreach register $::eco_protected_sinks {
    if {[string match *_ASAP7_75t_L [[$register getMaster] getName]]} break
}
regsub {_L$} [[$register getMaster] getName] {_SL} twin
$register setDoNotTouch 0
$register swapMaster [[ord::get_db] findMaster $twin]
expect_error sinks eco_check_protected {must stay}

if {$failures} {
    error "selftest: $failures checks passed bad input"
}
puts "selftest: every check failed on its bad input"
