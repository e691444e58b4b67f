# Scan chain order by clock subtree
# Runs once the tree is built. A chain link between flops on different clock
# branches fails hold in shift mode by the skew between them, and the first
# tree needed over 10,000 hold buffers for those links. Each chain keeps its
# flops but takes them subtree by subtree, from the lines down to the
# leaves: at every level of the tree the subtrees follow in serpentine order
# of their centres, so a chain leaves a line, hub or branch only once it has
# taken all of its flops there. Buffers that placement put on the old links
# and that drive nothing afterwards are removed.
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_port.tcl]

proc link_loads {net} {
    # SI pins and scan_out ports behind buffers and inverters, with those cells
    set loads {}
    set cells {}
    set open [list $net]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend cells $inst
                    lappend open $output
                }
            } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $cells]
}

proc serpentine {entries band} {
    # entries of {x y item}; rows of height band, alternating direction
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc clock_path {flop} {
    # Clock drivers from the root down to the flop's own leaf
    set path {}
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set path [linsert $path 0 $driver]
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER"
                && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    return $path
}

proc subtree_order {entries level} {
    # entries of {x y flop path}; groups by the path's driver at this level
    set groups [dict create]
    foreach entry $entries {
        set path [lindex $entry 3]
        set key [expr {$level < [llength $path] ? [lindex $path $level] : "flop [lindex $entry 2]"}]
        dict lappend groups $key $entry
    }
    if {[dict size $groups] == 1} {
        if {[string match "flop *" [lindex [dict keys $groups] 0]]} {
            return [list [lindex $entries 0 2]]
        }
        return [subtree_order $entries [expr {$level + 1}]]
    }
    set centres {}
    set low inf
    set high -inf
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $members]
        set y [expr {$sum_y / $count}]
        lappend centres [list [expr {$sum_x / $count}] $y $key]
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    # Rows about as tall as the groups are apart, 5 um at least
    set band [expr {max([ord::microns_to_dbu 5.0],
                        ($high - $low) / ceil(sqrt([dict size $groups])))}]
    set order {}
    foreach key [serpentine $centres $band] {
        lappend order {*}[subtree_order [dict get $groups $key] [expr {$level + 1}]]
    }
    return $order
}

proc link_kinds {order} {
    # Links on one leaf, on one trunk line, and from one line to another
    set kinds [dict create leaf 0 line 0 across 0 length 0.0]
    set previous {}
    foreach flop $order {
        set path [clock_path $flop]
        lassign [$flop getLocation] x y
        if {[llength $previous]} {
            dict set kinds length [expr {[dict get $kinds length]
                + [ord::dbu_to_microns [expr {abs($x - $previous_x) + abs($y - $previous_y)}]]}]
            if {[lindex $path end] eq [lindex $previous end]} {
                dict incr kinds leaf
            } elseif {[lindex $path 1] eq [lindex $previous 1]} {
                dict incr kinds line
            } else {
                dict incr kinds across
            }
        }
        set previous $path
        set previous_x $x
        set previous_y $y
    }
    return $kinds
}

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
set link_cells {}
set kinds_before [dict create leaf 0 line 0 across 0 length 0.0]
set kinds_after [dict create leaf 0 line 0 across 0 length 0.0]
for {set chain 0} {$chain < $ports} {incr chain} {
    # Trace the chain as stitched
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set tail ""
    while {1} {
        lassign [link_loads $net] loads cells
        lappend link_cells {*}$cells
        if {[llength $loads] != 1} {
            utl::error FLW 960 "chain $chain branches or stops after [llength $members] flops"
        }
        set load [lindex $loads 0]
        if {[string match scan_out* [$load getName]]} break
        set flop [$load getInst]
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }

    # Subtrees and their flops
    dict for {kind count} [link_kinds $members] {
        dict set kinds_before $kind [expr {[dict get $kinds_before $kind] + $count}]
    }
    set entries {}
    foreach flop $members {
        lassign [$flop getLocation] x y
        lappend entries [list $x $y $flop [clock_path $flop]]
    }
    set order [subtree_order $entries 0]
    if {[llength $order] != [llength $members]} {
        utl::error FLW 962 "chain $chain: [llength $order] flops ordered of [llength $members]"
    }
    dict for {kind count} [link_kinds $order] {
        dict set kinds_after $kind [expr {[dict get $kinds_after $kind] + $count}]
    }

    # A synchronizer's first stage never ends a chain
    set last [llength $order]
    while {[incr last -1] > 0 && [string match *sync_meta* [[lindex $order $last] getName]]} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Relink
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    # The chain ends on its inverter, else on its port buffer, else on the port
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set inverter [$block findInst "scan_out_inverter_$chain"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$inverter ne "NULL"} {
        set input [$inverter findITerm A]
        $input disconnect
        $input connect $previous
    } elseif {$buffer ne "NULL"} {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }
    scan_out_buffer $block $chain
}

# Link buffers that drive nothing now
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $link_cells] {
        if {[string match scan_out_inverter_* [$inst getName]] || [string match scan_out_buffer_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set loads 0
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
            incr loads [llength [$output getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set changed 1
        } else {
            lappend kept $inst
        }
    }
    set link_cells $kept
}
foreach {name kinds} [list before $kinds_before after $kinds_after] {
    utl::info FLW 961 "scan links $name reordering: [dict get $kinds leaf] on one leaf, [dict get $kinds line] on one trunk line, [dict get $kinds across] from one line to another, [format %.0f [dict get $kinds length]] um between flops"
}
utl::info FLW 963 "$removed link buffers removed"
