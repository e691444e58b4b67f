# core_clk tree from the southwest corner
# The tree builder roots core_clk at the centre of its sinks and balances the
# clock gates' own tree against the registers with delay buffers, which cost
# over 500 ps of insertion at SS (Clock tree settings (cts-1)). This script
# builds the tree from the pin instead, in five levels: a root buffer at the
# pin, repeated lines to hubs, branch buffers, and then clock gates and leaf
# buffers with up to 24 flops each. Early subtrees are then delayed with pad
# buffers until every sibling arrives with the latest one.
source [file join [file dirname [info script]] clock_tree_procs.tcl]
set tree_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx24_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set leaf_cell BUFx12f_ASAP7_75t_L
set macro_cell BUFx16f_ASAP7_75t_L
set pad_cell BUFx4_ASAP7_75t_L

proc um {value} { return [expr {round($value * $::dbu)}] }

proc new_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name driver loads} {
    # driver: an instance whose output drives the net; loads: input iterms
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $net
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc split_groups {iterms size span_limit} {
    # Halve at the median across the longer side until each group holds at
    # most size loads within a square of span_limit um
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap entry $keyed {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $keyed {lindex $entry 1}]]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {[llength $iterms] <= $size && ($span <= [um $span_limit] || [llength $iterms] < 2)} {
        return [list $iterms]
    }
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $index $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span_limit] \
                   [split_groups [lrange $sorted $half end] $size $span_limit]]
}

proc buffer_groups {prefix master loads size span_limit} {
    # A buffer at the centre of each group drives it; returns their inputs
    set inputs {}
    set index 0
    foreach group [split_groups $loads $size $span_limit] {
        lassign [centre $group] x y
        set name "${prefix}_[incr index]"
        set buffer [new_cell $name $master $x $y]
        new_net $name $buffer $group
        lappend inputs [input_of $buffer]
    }
    return $inputs
}

# Port net free of placement's buffers
while {1} {
    set port_net [[$block findBTerm core_clk] getNet]
    set found {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} break
    remove_buffers {*}$found
}

# Sinks on the port net
set registers {}
set gates {}
set macros {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers $iterm
    } else {
        utl::error FLW 970 "core_clk drives [$inst getName] ([$master getName]), which the tree does not expect"
    }
}

# Gated leaves
# Each clock gate drives up to 16 flops within 30 um itself, as an ICGx4. A
# gate with more is cloned, one clone at the centre of each such group, with
# the same enables, so that gated and ungated flops alike sit one cell below
# the tree. With 24 flops an ICGx4 left 1,184 clock pins over sign-off's
# 60 ps of slew at TT.
set gate_size 16
set gate_span 30.0
set icg [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set top_loads {}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    $gate swapMaster $icg
    set groups [split_groups $loads $gate_size $gate_span]
    lassign [centre [lindex $groups 0]] x y
    $gate setLocation [expr {$x - [$icg getWidth] / 2}] $y
    lappend top_loads [$gate findITerm CLK]
    foreach group [lrange $groups 1 end] {
        lassign [centre $group] x y
        set name "ctree_gate_[incr clones]"
        set clone [new_cell $name ICGx4_ASAP7_75t_L $x $y]
        foreach pin {ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        new_net $name $clone $group
        lappend top_loads [$clone findITerm CLK]
    }
}

# Register leaves and macro buffers
# Ungated flops go to BUFx12f leaves of up to 24 within 40 um. Each macro gets a
# buffer at its clock pin, since the pin alone is 25 fF.
set leaf_size 24
set leaf_span 40.0
set leaf_inputs [buffer_groups ctree_leaf $leaf_cell $registers $leaf_size $leaf_span]
set leaf_count [llength $leaf_inputs]
lappend top_loads {*}$leaf_inputs
foreach pin $macros {
    lassign [$pin getAvgXY] found x y
    set name "ctree_macro_[[$pin getInst] getId]"
    set buffer [new_cell $name $macro_cell $x $y]
    new_net $name $buffer [list $pin]
    lappend top_loads [input_of $buffer]
}

# Branch buffers
# Groups of up to 12 loads within 60 um, each behind a buffer at its centre.
set branch_size 12
set branch_span 60.0
set branch_inputs [buffer_groups ctree_branch $branch_cell $top_loads $branch_size $branch_span]
set branch_count [llength $branch_inputs]

# Trunk
# A root buffer at the pin drives one line driver for each hub, and each
# line runs on its own, vertical leg first, to a hub at the centre of up to
# eight branches. Lines carry no other load. On M6 and M7 a line has about
# 0.63 of M4's resistance for each um, so the best repeater distance grows
# from 140 um on M4 to about 175 um. For the far hubs, 460 um from the pin,
# two stages of 230 um and three of 153 um estimate within a few ps of each
# other (Elmore, BUFx24 at SS), so the lines take the two.
# The vertical legs are spread across the strip between the core's west
# edge and the first macro. With every leg in one column the global router
# laid 4,063 um of the lines and branches on M4 and M5 (route-12).
set hub_size 8
set hub_span 150.0
set line_step 230.0
set root_x [um 6.0]
set root_y [um 4.0]
set trunk_count 0
proc trunk_buffer {x y loads} {
    set name "ctree_trunk_[incr ::trunk_count]"
    set buffer [new_cell $name $::trunk_cell $x $y]
    new_net $name $buffer $loads
    return [input_of $buffer]
}
set core [$block getCoreArea]
set strip_east [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $root_y && [$box yMax] >= $root_y} {
        set strip_east [expr {min($strip_east, [$box xMin])}]
    }
}
set strip_west [expr {[$core xMin] + [um 1.0]}]
set strip_east [expr {$strip_east - [um 1.0]}]
set hub_groups [split_groups $branch_inputs $hub_size $hub_span]
set leg_pitch [expr {($strip_east - $strip_west) / max(1, [llength $hub_groups] - 1)}]
set line_drivers {}
set leg_x $strip_west
foreach group $hub_groups {
    lassign [centre $group] x y
    set load [trunk_buffer $x $y $group]
    # Repeaters evenly spaced from the hub back to the line driver on its
    # own leg
    set path [list [list $x $y] [list $leg_x $y] [list $leg_x $root_y]]
    set length [expr {(abs($x - $leg_x) + abs($y - $root_y)) / double($dbu)}]
    set spacing [expr {$length / max(1, ceil($length / $line_step))}]
    set travelled 0.0
    set position [lindex $path 0]
    foreach corner [lrange $path 1 end] {
        lassign $position px py
        lassign $corner cx cy
        set leg [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}]
        while {$travelled + $leg > $spacing + 1.0} {
            set step [expr {$spacing - $travelled}]
            set fraction [expr {$step / $leg}]
            set px [expr {round($px + $fraction * ($cx - $px))}]
            set py [expr {round($py + $fraction * ($cy - $py))}]
            set leg [expr {$leg - $step}]
            set load [trunk_buffer $px $py [list $load]]
            set travelled 0.0
        }
        set travelled [expr {$travelled + $leg}]
        set position $corner
    }
    lappend line_drivers [trunk_buffer $leg_x $root_y [list $load]]
    set leg_x [expr {round($leg_x + $leg_pitch)}]
}
set root [[trunk_buffer $root_x $root_y $line_drivers] getInst]
[input_of $root] connect $port_net
utl::info FLW 971 "core_clk tree: [llength $line_drivers] lines, $trunk_count trunk buffers, $branch_count branches, $leaf_count register leaves, [llength $gates] gates and $clones clones, [llength $macros] macro buffers"

# Trunk layers
# Lines, hubs, branches and pads run on M6 and M7 at the kit's width. On M4
# the lines met the M2-to-M5 power vias under every M5 strap pair (5.4 um
# apart), and the detailed router passed each one by a dip to M2 or M3 with
# four vias; a 236 um line carried 144 such vias, 37% of its resistance. M6
# runs beside its straps and M7 crosses M6 straps only where the M7 straps
# stand, so a line there meets no power via. A wider line buys nothing
# that sign-off measures: the extraction rules hold one width for each layer,
# and a line at five times the width extracted at the resistance of its
# length at the minimum width (Route-7: tree-5 detailed-routed).
set top_clock_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$top_clock_layer

# Balance
# Bottom up, each node is delayed by pad buffers until its latest sink
# arrives with its latest sibling's. Three passes absorb the pads' own load.
# Each pass times the tree on a global route made in a session of its own
# (flow/clock_tree_arrivals.tcl), as the routing stage makes its route. A
# second global route in one session starts from the first one's
# congestion, and on an unchanged tree it moved 802 sinks by 72 ps.
proc tree_arrivals {pass} {
    detailed_placement
    set name 4_0_tree_$pass
    set ::env(TREE_DB) $name.odb
    set ::env(TREE_ARRIVALS) $::env(RESULTS_DIR)/$name.arrivals
    write_db $::env(RESULTS_DIR)/$name.odb
    set log $::env(LOG_DIR)/$name.log
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $::env(NUM_CORES) \
                    $::tree_dir/clock_tree_arrivals.tcl >& $log}]} {
        error "clock tree: the arrivals of pass $pass failed, see $log"
    }
    file delete $::env(RESULTS_DIR)/$name.odb
    set ::latest [dict create]
    set spread {}
    set file [open $::env(TREE_ARRIVALS)]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] name value
        if {$name eq "spread"} {
            set spread [lrange [split $line " "] 1 2]
            continue
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} { error "clock tree: no instance $name in the design" }
        dict set ::latest $inst $value
    }
    close $file
    if {[llength $spread] != 2} { error "clock tree: no spread in $::env(TREE_ARRIVALS)" }
    return $spread
}

proc latest_under {inst} {
    # Latest sink below inst in ps from the root's input, -1e9 without one
    if {[dict exists $::latest $inst]} { return [dict get $::latest $inst] }
    return -1e9
}

proc pad_before {inst count} {
    set input [input_of $inst]
    set net [$input getNet]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set name "ctree_pad_[incr ::pad_count]"
        set pad [new_cell $name $::pad_cell $x $y]
        [input_of $pad] connect $net
        set net [new_net $name $pad {}]
    }
    $input disconnect
    $input connect $net
}

proc chain_end {inst} {
    # Last node of a chain of single loads, such as a line and its
    # repeaters. A line's pads go next to its hub rather than at the root,
    # where the first pass put 210 of them.
    while {1} {
        lassign [clock_children $inst] children sinks
        if {[llength $children] != 1 || [llength $sinks]} { return $inst }
        set inst [lindex $children 0]
    }
}

proc balance {inst pad_delay} {
    lassign [clock_children $inst] children sinks
    foreach child $children { balance $child $pad_delay }
    set target [latest_under $inst]
    foreach child $children {
        if {[latest_under $child] < -1e8} {
            utl::warn FLW 973 "[$child getName] drives no timed clock pin"
            continue
        }
        set early [expr {$target - [latest_under $child]}]
        set count [expr {int($early / $pad_delay)}]
        if {$count > 0} {
            pad_before [chain_end $child] $count
            incr ::pads_added $count
        }
    }
}

set pad_count 0
tree_arrivals 0
foreach pass {1 2 3} {
    set pads_added 0
    balance $root 26.0
    utl::info FLW 972 "core_clk balance: latest sink at [format %.1f [latest_under $root]] ps from the root, $pads_added pads added"
    lassign [tree_arrivals $pass] earliest last
}
utl::info FLW 974 [format "core_clk after balance, global-route estimate: %.1f to %.1f ps from the root, skew %.1f ps" $earliest $last [expr {$last - $earliest}]]
