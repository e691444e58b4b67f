# Routing that keeps the standing wires
#
# The detailed router, given a routed database with some nets unrouted,
# reads the standing wires of ordinary nets back with about 1.5 million
# markers (record "Repair with standing wires"). Here every net that keeps
# its wires is made special for the route, with a special-wire copy of each
# of its shapes, so that the global and detailed routers take them as fixed
# metal and route only the nets whose wires were destroyed. The copies then
# go and the nets are ordinary again. Their own wires are never written;
# keep_wires_check shows that every one of them is as it was.

# What decides which nets lose their wires: every cell's footprint (its
# master without the threshold suffix) and place, and every net's pins
proc keep_wires_footprint {master_name} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} footprint
    return $footprint
}

proc keep_wires_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [keep_wires_footprint [[$inst getMaster] getName]] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [keep_wires_pins $net]
    }
    return [list $cells $pins]
}

proc keep_wires_pins {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# Nets that must be routed again since the snapshot: a pin joined or left
# the net, or a cell on it is new, has another footprint or moved. Fill and
# taps carry no signal pin, so they never count.
proc keep_wires_changed_nets {snapshot} {
    lassign $snapshot cells pins
    set changed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] ne [keep_wires_pins $net]} {
            dict set changed $name 1
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            set now [list [keep_wires_footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
            if {![dict exists $cells $inst_name] || [dict get $cells $inst_name] ne $now} {
                dict set changed $name 1
                break
            }
        }
    }
    return [lsort [dict keys $changed]]
}

# Destroys the wires of the given nets
proc keep_wires_destroy {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A net's wire as a string: its opcode count, shape count and a sum over
# its encoded data and opcodes
proc keep_wires_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set length [$wire length]
    set sum 0
    for {set i 0} {$i < $length} {incr i} {
        set sum [expr {($sum * 31 + [$wire getData $i] + [scan [$wire getOpcode $i] %c]) & 0x7fffffff}]
    }
    return [list $length [$wire count] $sum]
}

# Nets that keep their wires: every routed net that is neither special nor
# one of the nets to route
proc keep_wires_standing {route_nets} {
    set route [dict create]
    foreach name $route_nets {
        dict set route $name 1
    }
    set standing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
        if {[$net getWire] eq "NULL"} continue
        lappend standing $net
    }
    return $standing
}

proc keep_wires_signatures {nets} {
    set signatures [dict create]
    foreach net $nets {
        dict set signatures [$net getName] [keep_wires_signature $net]
    }
    return $signatures
}

# Special-wire copies of the standing nets' shapes
proc keep_wires_hold {standing} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set boxes 0
    foreach net $standing {
        if {[llength [$net getSWires]]} {
            error "keep_wires: [$net getName] already has special wires"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
        }
        $net setSpecial
        # The router reads only the copy: a special net that still had its
        # wire stopped it after its last pass (out of memory).
        set wire [$net getWire]
        odb::dbWire_detach $wire
        dict set ::keep_wires_detached [$net getName] $wire
    }
    puts "keep_wires: [llength $standing] nets held as fixed metal, $boxes shapes"
}

proc keep_wires_release {standing} {
    foreach net $standing {
        $net destroySWires
        $net clearSpecial
        odb::dbWire_attach [dict get $::keep_wires_detached [$net getName]] $net
    }
    set ::keep_wires_detached [dict create]
}

# Every standing net's wire is as it was before the route
proc keep_wires_check {signatures} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name signature} $signatures {
        set net [$block findNet $name]
        if {$net eq "NULL" || [keep_wires_signature $net] ne $signature} {
            if {$changed < 10} {
                puts "keep_wires: the wire of $name changed"
            }
            incr changed
        }
    }
    if {$changed} {
        error "keep_wires: $changed standing nets changed in the route"
    }
    puts "keep_wires: all [dict size $signatures] standing wires unchanged"
}

# The router's marker report must list none
proc keep_wires_markers {drc_report} {
    set markers 0
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $report
    if {$markers} {
        error "keep_wires: $markers markers left after the route ($drc_report)"
    }
}

# The antenna checker must find no violation on any net
proc keep_wires_antennas {} {
    set violations [check_antennas]
    if {$violations} {
        error "keep_wires: $violations antenna violations left after the route"
    }
}

# A route net's wires, with 1 um around them
proc keep_wires_extent {net} {
    set margin [[ord::get_db_block] getDbUnitsPerMicron]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set box {}
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![llength $box]} {
                set box $edges
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
        }
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Routing obstructions over the boxes of earlier markers, each 1 nm larger
# on every side so that a corner-to-corner marker, which has no area, gets
# one. The router then keeps its own spacing from them.
proc keep_wires_keepouts {markers} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 1000}]
    set obstructions {}
    foreach marker $markers {
        lassign $marker rule layer box
        lassign $box x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    return $obstructions
}

# One route of the given nets around the held standing nets
proc keep_wires_pass {standing drc_report} {
    set block [ord::get_db_block]
    keep_wires_hold $standing
    # Guides left from the flow's global route name pins that the router
    # then cannot reach (DRT-0218): only the nets to route get new ones.
    foreach net [$block getNets] {
        $net clearGuides
    }
    # The access points that the flow's router stored go too. With them in
    # place the router, on writing its own at the end, stopped in
    # dbITerm::setAccessPoint (out of memory, or a segmentation fault), in
    # a fresh session as in the one that had changed the cells.
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }
    global_route -allow_congestion -verbose
    detailed_route -output_drc $drc_report -verbose 1
    keep_wires_release $standing
}

# Routes the given nets, whose wires must already be destroyed, around every
# standing wire, with obstructions over the markers of earlier routes of the
# same nets. Antennas are checked once every net is ordinary again: the
# antenna checker ran out of memory on the held nets.
proc keep_wires_route {route_nets drc_report {markers {}}} {
    set block [ord::get_db_block]
    foreach name $route_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "keep_wires: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            error "keep_wires: $name still has its wire"
        }
    }
    set standing [keep_wires_standing $route_nets]
    set signatures [keep_wires_signatures $standing]
    set obstructions [keep_wires_keepouts $markers]
    puts "keep_wires: [llength $obstructions] obstructions over earlier markers"
    keep_wires_pass $standing $drc_report
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    keep_wires_check $signatures
    keep_wires_markers $drc_report
    keep_wires_antennas
    foreach name $route_nets {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "keep_wires: $name was not routed"
        }
    }
}

# The router's rule checker around each routed net. It must run in a session
# that has not routed: within the routing session it reuses the router's own
# view, in which the held nets are still special, and finds nothing. Returns
# each marker that names a routed net, as its rule, layer, box in database
# units and nets.
proc keep_wires_rule_check {route_nets report_stem} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set markers [dict create]
    set index 0
    foreach name $route_nets {
        set report ${report_stem}_$index.rpt
        drt::check_drc -box [keep_wires_extent [$block findNet $name]] -output_file $report \
            -marker_name keep_wires_$index
        set in [open $report]
        set text [read $in]
        close $in
        set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
        set found [regexp -all -inline $pattern $text]
        if {[llength $found] / 8 != [regexp -all {violation type} $text]} {
            error "keep_wires: cannot read every marker of $report"
        }
        foreach {all rule sources x0 y0 x1 y1 layer} $found {
            set nets [lmap source $sources { string map {net: "" \\ ""} $source }]
            set ours 0
            foreach net $nets {
                if {$net in $route_nets} {
                    set ours 1
                }
            }
            if {!$ours} continue
            set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
            dict set markers [list $rule $layer $box [lsort $nets]] 1
        }
        incr index
    }
    return [dict keys $markers]
}
