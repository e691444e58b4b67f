# Scan chain order by clock leaf
# Runs once the tree is built. A chain link between flops on different clock
# branches fails hold in shift mode by the skew between them, and the first
# tree needed over 10,000 hold buffers for those links. Each chain keeps its
# flops but takes them leaf by leaf: the leaves in serpentine order of their
# centres, and the flops of a leaf in serpentine order, so that most links
# join two flops on one leaf. Buffers that placement put on the old links
# and that drive nothing afterwards are removed.
set block [ord::get_db_block]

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

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
set link_cells {}
set links 0
set same_leaf 0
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

    # Leaves and their flops
    set leaves [dict create]
    foreach flop $members {
        lassign [$flop getLocation] x y
        dict lappend leaves [[$flop findITerm CLK] getNet] [list $x $y $flop]
    }
    set centres {}
    dict for {leaf entries} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $entries {
            set sum_x [expr {$sum_x + [lindex $entry 0]}]
            set sum_y [expr {$sum_y + [lindex $entry 1]}]
        }
        set count [llength $entries]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
    }
    set order {}
    foreach leaf [serpentine $centres [ord::microns_to_dbu 30.0]] {
        lappend order {*}[serpentine [dict get $leaves $leaf] [ord::microns_to_dbu 5.0]]
    }

    # A synchronizer's first stage never ends a chain
    set last [llength $order]
    while {[incr last -1] > 0 && [string match *sync_meta* [[lindex $order $last] getName]]} {}
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Relink
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_leaf ""
    foreach flop $order {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
            incr links
            if {$leaf eq $previous_leaf} { incr same_leaf }
        }
        set previous_leaf $leaf
        set previous [[$flop findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set inverter [$block findInst "scan_out_inverter_$chain"]
    if {$inverter ne "NULL"} {
        set input [$inverter findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }
}

# Link buffers that drive nothing now
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $link_cells] {
        if {[string match scan_out_inverter_* [$inst getName]]} continue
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
utl::info FLW 961 "scan chains reordered by clock leaf: $same_leaf of $links links on one leaf, $removed link buffers removed"
