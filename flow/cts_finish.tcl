# Macro clock pins onto the register tree
# Each macro takes the nearest leaf net that is reached from core_clk through
# buffers alone, so that no macro is clocked behind a clock gate.
set block [ord::get_db_block]
set leaves {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[[$load getInst] findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        } elseif {[string match SDF* [$master getName]]} {
            incr registers
        }
    }
    if {$registers > 0} { lappend leaves $net }
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    $pin connect $nearest
    utl::info FLW 950 [format "%s/clk on %s, %.1f um from its driver" [$inst getName] [$nearest getName] \
        [ord::dbu_to_microns $best]]
}

# Scan chains follow the clock leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Timing repair on the built tree
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# Hold repair is bounded: on the first tree it stalled near 12,000 buffers
# with the worst endpoints unchanged, and what it leaves is read at sign-off.
repair_timing_helper -hold -max_iterations 6000
detailed_placement
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect
