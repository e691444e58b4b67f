# Floorplan and scan targets, on a placed database and the flow's settings
# (make check-floorplan, or PLACED_DB=FILE with flow/config.mk in the environment)
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures 0
set checks 0

# A miss listed in signoff/pending as check_floorplan.NAME stays open and does
# not fail the run. A listed check that passes fails, so that its row goes.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^check_floorplan\.(\S+)} $line -> name]} { lappend pending $name }
    }
    close $file
}

proc result {name passed text} {
    global failures checks pending
    incr checks
    set listed [expr {$name in $pending}]
    if {$passed && !$listed} {
        set verdict PASS
    } elseif {!$passed && $listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
        if {$passed} { append text " (passes, but signoff/pending still lists check_floorplan.$name)" }
    }
    puts [format "%-12s %-4s %s" $name $verdict $text]
}

proc microns {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# Utilization and aspect
# Cells, taps and macros over the core, as sign-off counts it. The target is
# 52%, and placement may move it a few points either way.
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { incr unplaced }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= 48.0 && $utilization <= 56.0 && $unplaced == 0}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2, %d unplaced), target 52%%" \
        $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $unplaced]
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 1.6) <= 0.05}] \
    [format "%.3f (core %.2f x %.2f um, die %.2f x %.2f um), target 1.6" $aspect $core_width $core_height \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# Placement stage
# A database from global placement has cells off the row grid, inside
# keep-outs and off the rails until legalization. There the keep-outs are
# judged by the rows alone and the supplies by the grid and the fixed cells.
set row_heights [dict create]
set site_width 0
foreach row [$block getRows] {
    dict set row_heights [lindex [$row getOrigin] 1] 1
    set site_width [[$row getSite] getWidth]
}
set grid_x [expr {[lindex [[lindex [$block getRows] 0] getOrigin] 0] % $site_width}]
set off_grid 0
set movable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    incr movable
    lassign [$inst getLocation] x y
    if {($x - $grid_x) % $site_width || ![dict exists $row_heights $y]} { incr off_grid }
}
set legalized [expr {$off_grid == 0}]
puts [format "%-12s %s" stage [expr {$legalized ? "legalized" : "global placement, $off_grid of $movable cells off the row grid"}]]

# Macros and keep-outs
set halo_x [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0.0}]
set halo_y [expr {[info exists ::env(MACRO_ROWS_HALO_Y)] ? $::env(MACRO_ROWS_HALO_Y) : 0.0}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set misplaced {}
foreach entry $macros {
    lassign $entry inst x0 y0 x1 y1
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
        lappend misplaced "[$inst getName] is not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend misplaced "[$inst getName] leaves the core"
    }
    foreach other $macros {
        lassign $other other_inst ox0 oy0 ox1 oy1
        if {$other_inst eq $inst} continue
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend misplaced "[$inst getName] overlaps [$other_inst getName]"
        }
    }
}
proc keepouts_reached {box slack} {
    # Macros whose keep-out the box reaches, with slack in um
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set reached {}
    foreach entry $::macros {
        lassign $entry macro mx0 my0 mx1 my1
        if {$x0 < $mx1 + $::halo_x - $slack && $mx0 - $::halo_x + $slack < $x1
            && $y0 < $my1 + $::halo_y - $slack && $my0 - $::halo_y + $slack < $y1} {
            lappend reached $macro
        }
    }
    return $reached
}
set rows_inside 0
foreach row [$block getRows] {
    foreach macro [keepouts_reached [$row getBBox] 0.001] {
        incr rows_inside
        if {$rows_inside <= 5} { lappend misplaced "row [$row getName] reaches into the keep-out of [$macro getName]" }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {!$legalized} break
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach macro [keepouts_reached [$inst getBBox] 0.0] {
        incr intruders
        if {$intruders <= 5} { lappend misplaced "[$inst getName] is inside the keep-out of [$macro getName]" }
    }
}
result keep-outs [expr {[llength $misplaced] == 0 && $halo_x >= 1.0 && $halo_y >= 1.0}] \
    "[llength $macros] macros, halo $halo_x x $halo_y um, $rows_inside rows and [expr {$legalized ? $intruders : "unjudged"}] cells inside a keep-out [join $misplaced {; }]"

# Macro orientation
# Transition macros: two rows of four, flush with the south and north core
# edges, each facing an engine column with its pin edge, the north row
# mirrored so that the address pins face the center channel. The other
# macros stand west of them, cell buffer south and the rest north, pin edges
# facing east. R0 and MX have their pins on the west edge, MY and R180 east.
set faults {}
set transition {}
set west_edge $core_x1
foreach entry $macros {
    lassign $entry inst x0 y0 x1 y1
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend transition $entry
        set west_edge [expr {min($west_edge, $x0)}]
    }
}
foreach entry $macros {
    lassign $entry inst x0 y0 x1 y1
    set name [$inst getName]
    set orient [$inst getOrient]
    set south [expr {abs($y0 - $core_y0) < 0.01}]
    set north [expr {abs($y1 - $core_y1) < 0.01}]
    set pins_east [expr {$orient in {MY R180}}]
    if {!$south && !$north} { lappend faults "$name is flush with neither core edge" }
    if {$south && $orient ni {R0 MY}} { lappend faults "$name in the south row is $orient" }
    if {$north && $orient ni {MX R180}} { lappend faults "$name in the north row is $orient" }
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        if {!$pins_east} { lappend faults "$name faces west" }
        if {$x1 > $west_edge} { lappend faults "$name is not west of the transition macros" }
        if {[regexp {ingress|cell_buf} $name] && !$south} { lappend faults "cell-buffer macro $name is not in the southwest" }
        if {[regexp {flow_ctx|resolve|record} $name] && !$north} { lappend faults "$name is not in the northwest" }
        continue
    }
    # The pin edge faces a column at least 10 um wide.
    set pin_x [expr {$pins_east ? $x1 : $x0}]
    set gap 1e9
    foreach other $transition {
        lassign $other other_inst ox0 oy0 ox1 oy1
        if {$other_inst eq $inst || abs($oy0 - $y0) > 0.01} continue
        set distance [expr {$pins_east ? $ox0 - $pin_x : $pin_x - $ox1}]
        if {$distance >= 0 && $distance < $gap} { set gap $distance }
    }
    if {$gap < 10.0} { lappend faults "$name faces a column of [format %.1f $gap] um" }
}
set rows [dict create south 0 north 0]
foreach entry $transition {
    lassign $entry inst x0 y0 x1 y1
    if {abs($y0 - $core_y0) < 0.01} { dict incr rows south }
    if {abs($y1 - $core_y1) < 0.01} { dict incr rows north }
}
if {[llength $transition] ni {7 8} || [dict get $rows south] != 4 || [dict get $rows north] != [llength $transition] - 4} {
    lappend faults "transition rows hold [dict get $rows south] south and [dict get $rows north] north"
}
result orientation [expr {[llength $faults] == 0}] \
    "[llength $transition] transition macros, [expr {[llength $macros] - [llength $transition]}] others [join $faults {; }]"

# Pin sides
# in_*, rq_* and core_rst_n west; match_*, ev_clk and ev_rst_n east; core_clk
# within 10 um of the southwest corner; scan_* south, within 20 um of it.
set faults {}
set counts [dict create west 0 east 0 south 0 north 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend faults "$name is not placed"
        continue
    }
    if {abs($x - $die_x0) < 0.5} {
        set edge west
    } elseif {abs($x - $die_x1) < 0.5} {
        set edge east
    } elseif {abs($y - $die_y0) < 0.5} {
        set edge south
    } else {
        set edge north
    }
    dict incr counts $edge
    set corner [expr {hypot($x - $die_x0, $y - $die_y0)}]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > 7} { lappend faults "$name is on [[$shape getTechLayer] getName]" }
        }
    }
    if {[regexp {^(in_|rq_|core_rst_n)} $name]} {
        set wanted west
    } elseif {[regexp {^(match_|ev_clk|ev_rst_n)} $name]} {
        set wanted east
    } elseif {$name eq "core_clk"} {
        if {$corner > 10.0} { lappend faults "core_clk is [format %.1f $corner] um from the southwest corner" }
        continue
    } elseif {[regexp {^scan_} $name]} {
        set wanted south
        if {$corner > 20.0} { lappend faults "$name is [format %.1f $corner] um from the southwest corner" }
    } else {
        lappend faults "$name has no side in the plan"
        continue
    }
    if {$edge ne $wanted} { lappend faults "$name is on the $edge edge" }
}
result pins [expr {[llength $faults] == 0}] \
    "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south], north [dict get $counts north] [join [lrange $faults 0 9] {; }]"

# Scan chains
# Every flop is a scan twin whose SE is driven from scan_en, through buffers
# at most. Each chain is traced from scan_in[k] to scan_out[k] through SI and
# QN, with buffers and inverters between. The last chain takes the ev_clk
# flops and the others the core_clk flops, at most about 2,000 each (2,100
# is taken as the bound). No chain ends on a synchronizer's first stage, and
# every chain inverts an even number of times.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc source_port {iterm {through {BUF* INV* ICG*}}} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $inverted] }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        set match 0
        foreach pattern $through { if {[string match $pattern $master]} { set match 1 } }
        if {!$match} { return [list "" $inverted] }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set input [$gate findITerm A]
        if {$input eq "NULL"} { set input [$gate findITerm CLK] }
        set net [$input getNet]
    }
    return [list "" $inverted]
}

# SI pins and scan_out ports that a net reaches through buffers and
# inverters, each with its inversion count
proc chain_loads {net} {
    set loads {}
    set open [list [list $net 0]]
    while {[llength $open]} {
        lassign [lindex $open 0] net inverted
        set open [lrange $open 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend open [list $output [expr {$inverted + [string match INV* $master]}]]
                }
            } elseif {[string match SDF* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return $loads
}

set faults {}
set plain 0
set domain [dict create core_clk 0 ev_clk 0]
set clock_of [dict create]
set event_reach 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        incr plain
        if {$plain <= 5} { lappend faults "[$inst getName] is a plain $master" }
        continue
    }
    if {![string match SDF* $master]} continue
    lassign [source_port [$inst findITerm SE] {BUF*}] enable inverted
    if {$enable ne "scan_en"} { lappend faults "SE of [$inst getName] is not driven from scan_en" }
    lassign [source_port [$inst findITerm CLK]] clock inverted
    if {![dict exists $domain $clock] || $inverted} {
        lappend faults "[$inst getName] is clocked from '$clock'"
        continue
    }
    dict incr domain $clock
    dict set clock_of [$inst getName] $clock
    if {$clock eq "ev_clk"} {
        set event_reach [expr {max($event_reach, $die_x1 - [microns [[$inst getBBox] xMin]])}]
    }
}

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
set lengths {}
set chained 0
for {set chain 0} {$chain < $ports} {incr chain} {
    set wanted [expr {$chain == $ports - 1 ? "ev_clk" : "core_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 4000} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain branches or stops after $length flops ([llength $loads] loads)"
            break
        }
        lassign [lindex $loads 0] load inverted
        incr inversions $inverted
        if {[string match scan_out* [$load getName]]} {
            set end [$load getName]
            break
        }
        set last [$load getInst]
        incr length
        set clock [expr {[dict exists $clock_of [$last getName]] ? [dict get $clock_of [$last getName]] : ""}]
        if {$clock ne $wanted} {
            lappend faults "[$last getName] on chain $chain is not clocked from $wanted"
        }
        incr inversions
        set net [[$last findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on '$end'" }
    if {$last ne "" && [string match *sync_meta* [$last getName]]} {
        lappend faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$inversions % 2} { lappend faults "chain $chain inverts the shifted bit" }
    if {$length > 2100} { lappend faults "chain $chain holds $length flops" }
    lappend lengths $length
    incr chained $length
}
set flops [expr {[dict get $domain core_clk] + [dict get $domain ev_clk]}]
if {$chained != $flops} { lappend faults "$chained of $flops flops are on a chain" }
result scan [expr {[llength $faults] == 0 && $ports > 1}] \
    "[dict get $domain core_clk] core_clk and [dict get $domain ev_clk] ev_clk flops in $ports chains of [join $lengths {, }], $plain plain flops [join [lrange $faults 0 9] {; }]"

# Event side
# The ev_clk flops stand within 20 um of the east pins.
result event-side [expr {$event_reach <= 20.01}] \
    [format "%d ev_clk flops, the farthest %.1f um from the east edge" [dict get $domain ev_clk] $event_reach]

# Routing layers
# Signals use M1 to M7, and the grid alone goes above.
set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "unset"}]
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
set high_wires 0
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
result layers [expr {$min_layer in {M1 M2} && $max_layer eq "M7" && $high_wires == 0}] \
    "flow routes signals on $min_layer to $max_layer, $high_wires signal wires above M7"

# Supplies
# Every supply pin is on its net, and each net's grid is one connected piece.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
set broken {}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} { lappend broken "$net: $message" }
}
result supply [expr {$loose == 0 && [llength $broken] == 0}] \
    "$loose supply pins unconnected [join $broken {; }]"

if {$failures} {
    puts "check_floorplan: $failures of $checks checks failed on $::env(PLACED_DB)"
    exit 1
}
puts "check_floorplan: all $checks checks passed on $::env(PLACED_DB)"
