# Event-side region
# The ev_clk flops (the FIFO's read side and the match output registers) stay
# within 20 um of the east pins, along the span of the match output pins. The
# region binds only them, and other cells may share it. We make it after
# global placement and move its flops into it here, because the global placer
# with the region in place left eight times the routing overflow (3.7% of the
# tiles against 0.47%) and a placed WNS of -204 ps against -81 ps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

# The box follows the sites and rows, or the legalizer puts a flop a fraction
# of a site outside it.
proc on_grid {value origin step round} {
    set steps [tcl::mathfunc::$round [expr {double($value - $origin) / $step}]]
    return [expr {$origin + $step * int($steps)}]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set reach [ord::microns_to_dbu 70.0]
set west [on_grid [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}] [$core xMin] [$site getWidth] ceil]
set south [on_grid [expr {$middle - $reach}] [$core yMin] [$site getHeight] floor]
set north [on_grid [expr {$middle + $reach}] [$core yMin] [$site getHeight] ceil]
set region [odb::dbRegion_create $block event_side]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $west $south [$core xMax] $north
set group [odb::dbGroup_create $region event_side]

# Flops clocked from ev_clk, through clock gates and buffers
source [file join [file dirname [info script]] clock_root.tcl]
set members 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root $clock]
    if {$root eq "ev_clk"} {
        $group addInst $inst
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max($x, $west), [$core xMax] - $width)}]
        set y [expr {min(max($y, $south), $north - $height)}]
        $inst setLocation $x $y
        incr members
    }
}
utl::info FLW 930 "event-side region holds $members ev_clk flops"
