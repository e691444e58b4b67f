# Macro placement from the data flow
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macros go exactly where asked, on the site grid in x. The north row cannot
# follow the rows, because 84 um is no whole number of them.
proc place_ram {inst x y orientation} {
    set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set x [expr {$core_x0 + 0.054 * round(($x - $core_x0) / 0.054)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] [[$inst getMaster] getName] at $x $y $orientation"
}

# Find the macros by instance path
set transition {}
set cell_buffer {}
set flow_context {}
set records {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256" && [regexp {engine\D*(\d+)} $name -> engine]} {
        lappend transition [list $engine $inst]
    } elseif {[regexp {ingress|cell_buf} $name]} {
        lappend cell_buffer [list $name $inst]
    } elseif {[regexp {flow_ctx} $name]} {
        lappend flow_context [list $name $inst]
    } elseif {[regexp {resolve|record} $name]} {
        lappend records [list $name $inst]
    } else {
        utl::error FLW 901 "macro $name ($master) has no place in the floorplan"
    }
}
if {[llength $transition] ni {7 8} || [llength $cell_buffer] != 2 || [llength $flow_context] != 2 || [llength $records] != 1} {
    utl::error FLW 902 "expected 7 or 8 transition, 2 cell-buffer, 2 flow-context and 1 record macro"
}
set transition [lsort -integer -index 0 $transition]
set cell_buffer [lsort -index 0 $cell_buffer]
set flow_context [lsort -index 0 $flow_context]

# West region
# The strip along the west edge holds the port registers. Each macro faces
# east across a channel, toward the dispatcher and resolve logic.
set port_strip 12.0
set channel 10.0
set small_width 16.72
set ram_height 84.0
set x [expr {$core_x0 + $port_strip}]
foreach entry [concat $flow_context $records] {
    place_ram [lindex $entry 1] $x [expr {$core_y1 - $ram_height}] R180
    set x [expr {$x + $small_width + $channel}]
}
set x [expr {$core_x0 + $port_strip}]
foreach entry $cell_buffer {
    place_ram [lindex $entry 1] $x $core_y0 MY
    set x [expr {$x + $small_width + $channel}]
}

# Transition macros
# Two rows of four, flush with the south and north core edges. In each row,
# two pairs face an engine column with their pin edges, and the pairs stand
# back to back. The north row is mirrored so that the address pins lie next
# to the center channel. Engines 0 to 3 are in the south row, 4 to 7 north,
# and with seven engines the northeast place stays empty.
set west_region 110.0
set east_region 50.0
set big_width 33.25
set column [expr {($core_x1 - $core_x0 - $west_region - $east_region - 4 * $big_width) / 2.0}]
set left [list 0.0 [expr {2 * $big_width + $column}]]
foreach row {0 1} {
    foreach pair {0 1} {
        set x [expr {$core_x0 + $west_region + [lindex $left $pair]}]
        set west_inst [lindex $transition [expr {4 * $row + 2 * $pair}] 1]
        set east_inst [lindex $transition [expr {4 * $row + 2 * $pair + 1}] 1]
        if {$row == 0} {
            place_ram $west_inst $x $core_y0 MY
            place_ram $east_inst [expr {$x + $big_width + $column}] $core_y0 R0
        } else {
            place_ram $west_inst $x [expr {$core_y1 - $ram_height}] R180
            if {$east_inst ne ""} {
                place_ram $east_inst [expr {$x + $big_width + $column}] [expr {$core_y1 - $ram_height}] MX
            }
        }
    }
}
puts "engine columns [format %.2f $column] um wide"
