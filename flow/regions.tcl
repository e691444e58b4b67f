# Event-side flops
# The ev_clk flops (the FIFO's read side and the match output registers) stay
# within 20 um of the east pins, along the span of the match output pins. We
# move them into that box after global placement, because the global placer
# with a region in place left eight times the routing overflow (3.7% of the
# tiles against 0.47%) and a placed WNS of -204 ps against -81 ps.
# No region is kept. The legalizer treats a region as a fence for every other
# cell, and the 18 um strip that it cleared piled the byte-class map against
# its west edge at 60 to 70% cell area, where detailed routing stalled
# (Detailed routing stalled at the event-side strip (route-2)). The legalizer
# has moved a flop up to 2.7 um west of where it was put, so the box is 4 um
# narrower than the limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

# The box follows the sites and rows.
proc on_grid {value origin step round} {
    set steps [tcl::mathfunc::$round [expr {double($value - $origin) / $step}]]
    return [expr {$origin + $step * int($steps)}]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [ord::microns_to_dbu 70.0]
set west [on_grid [expr {[$die xMax] - [ord::microns_to_dbu 16.0]}] [$core xMin] [$site getWidth] ceil]
set south [on_grid [expr {$middle - $reach}] [$core yMin] [$site getHeight] floor]
set north [on_grid [expr {$middle + $reach}] [$core yMin] [$site getHeight] ceil]

# Flops clocked from ev_clk, through clock gates and buffers
source [file join [file dirname [info script]] clock_root.tcl]
set members 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root $clock]
    if {$root eq "ev_clk"} {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max($x, $west), [$core xMax] - $width)}]
        set y [expr {min(max($y, $south), $north - $height)}]
        $inst setLocation $x $y
        incr members
    }
}
utl::info FLW 930 "moved $members ev_clk flops into the event-side box"
