# The rounds' own checks must fail on bad input: a driven net without
# parasitics, a base of another count, a total over the cap, a moved cell and
# a register that changed. Reads ECO_IN and, in ECO_SPEF_DIR, an SS.spef that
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
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
source $::eco_root/constraints/func.sdc
source $::eco_root/constraints/func_test.sdc
eco_protect
set before [eco_snapshot]
expect_error base {eco_check_base [dict remove $before [lindex [dict keys $before] 0]]} {counted cells, not}

set inst [lindex [dict keys $before] 0]
set block [ord::get_db_block]
[$block findInst $inst] setLocation {*}[lmap value [lrange [dict get $before $inst] 1 2] {expr {$value + 54}}]
expect_error wires {eco_finish selftest $before} {must keep every wire}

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
