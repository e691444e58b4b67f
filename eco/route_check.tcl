# Rule check of a round's routed nets, in a session that has not routed
#
# Reads the routed database (ECO_OUT) and the list of its routed nets beside
# the round's database (ECO_IN), and writes each marker that names one of
# them to ECO_MARKERS, a line each, and the obstructions that the next route
# adds to ECO_MARKERS.keepouts, in the same form.
source [file dirname [file dirname [file normalize [info script]]]]/flow/keep_wires.tcl

proc read_lines {path} {
    set in [open $path]
    set text [string trim [read $in]]
    close $in
    return $text
}

proc write_lines {path lines} {
    set out [open $path w]
    foreach line $lines {
        puts $out $line
    }
    close $out
}

# A held net's shapes on one layer within a track pitch of a marker's box,
# vias' pads included. An end-of-line marker's box is the keep-out in front
# of a line end, which need not touch the other net.
proc held_shapes {net layer_name box} {
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $pitch}]
    set y0 [expr {$y0 - $pitch}]
    set x1 [expr {$x1 + $pitch}]
    set y1 [expr {$y1 + $pitch}]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                foreach pad [$via getBoxes] {
                    set layer [$pad getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                        lappend boxes [list [expr {[$pad xMin] + $x}] [expr {[$pad yMin] + $y}] \
                            [expr {[$pad xMax] + $x}] [expr {[$pad yMax] + $y}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach shape_box $boxes {
                lassign $shape_box sx0 sy0 sx1 sy1
                if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
                    lappend found $shape_box
                }
            }
        }
    }
    return [lsort -unique $found]
}

set nets [read_lines [file rootname $::env(ECO_IN)].nets]
if {[info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)]} {
    lappend nets {*}[read_lines $::env(ECO_RELEASED)]
}
read_db $::env(ECO_OUT)
set block [ord::get_db_block]
set markers [keep_wires_rule_check $nets [file rootname $::env(ECO_MARKERS)]_check]
write_lines $::env(ECO_MARKERS) $markers
puts "ECO check: [llength $markers] markers on the [llength $nets] routed nets"

# What the next route does about each marker
# The router holds the standing nets as special wires, and against those it
# keeps no corner or end-of-line spacing, which is where every marker of the
# check has come from. So the held net's shapes near the marker become
# obstructions of exactly their shape (eco/route.tcl), which the router does
# space from. End-of-line markers also get an obstruction over their box,
# since the router kept the same line end beside the held shapes alone
# (route-10's round, third route). An obstruction over a corner marker's box
# can be unsolvable: the box ends on the routed net's shape, and at a pin
# access pad it shorted through every pass of a route (the same round).
# Releasing the held net instead was tried too, and each route then left
# about as many markers at the newly released nets as it had cleared.
set keepouts {}
foreach marker $markers {
    lassign $marker rule layer box names
    set held {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "ECO check: no net $name"
        }
        if {[$net getName] ni $nets} {
            lappend held $net
        }
    }
    set actions {}
    if {![llength $held] || [regexp {EndOfLine|EolKeepOut} $rule]} {
        lappend keepouts $marker
        lappend actions "obstruction over the marker"
    }
    foreach net $held {
        set name [$net getName]
        set shapes [held_shapes $net $layer $box]
        if {![llength $shapes]} {
            error "ECO check: no shape of $name near the marker $marker"
        }
        foreach shape $shapes {
            lappend keepouts [list held $layer $shape $name]
        }
        lappend actions "[llength $shapes] obstructions over $name"
    }
    puts "ECO check:   $marker: [join $actions {, }]"
}
write_lines $::env(ECO_MARKERS).keepouts [lsort -unique $keepouts]
