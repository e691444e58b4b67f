# Scan chain stitching
# Runs after global placement. The flops of each clock are ordered along one
# serpentine over the core, in bands 10 um high, and the order is cut into
# chains of nearly equal length, so that each chain covers one compact piece
# of the die. The last scan port takes the ev_clk flops, the others the
# core_clk flops. SDFH has only QN, so every flop inverts the shifted bit. The
# chains are cut to even lengths, and a chain of odd length ends on an
# inverter, so that a pattern leaves every chain unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] scan_port.tcl]

set scan_ports 0
while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} { incr scan_ports }
set core_chains [expr {$scan_ports - 1}]
set band [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]

# Flops by clock, in serpentine order
set flops [dict create core_clk {} ev_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        utl::error FLW 940 "scan flop [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $root [list $row $along $inst]
}

proc serpentine {entries} {
    # lsort is stable, so rows keep the order along them
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# Chain lengths
# Every core chain but the last gets the same even length.
set core_order [serpentine [dict get $flops core_clk]]
set core_count [llength $core_order]
set length [expr {2 * int(ceil($core_count / (2.0 * $core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine [dict get $flops ev_clk]]

# Net on a port, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_$name"]
        $bterm connect $net
    }
    return $net
}

# Output net of a flop, made if QN drives nothing
proc output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# Stitching
# The RTL ties scan_out low, so each scan_out port first leaves its tie net.
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
    set members [lindex $chains $chain]

    # A synchronizer's first stage never ends a chain, because its output
    # would reach scan_out with no retiming.
    set last [llength $members]
    while {[incr last -1] > 0 && [string match *sync_meta* [[lindex $members $last] getName]]} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [output_net $block $inst]
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$out_port getNet]
    if {$tie ne "NULL"} {
        $out_port disconnect
        if {[llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
            foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie
        }
    }
    if {[llength $members] % 2} {
        set last [lindex $members end]
        set gate [odb::dbInst_create $block $inverter "scan_out_inverter_$chain"]
        [$gate findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
        [$gate findITerm Y] connect $previous
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
    }
    $out_port connect $previous
    scan_out_buffer $block $chain
    lappend lengths [llength $members]
}
global_connect
utl::info FLW 941 "scan chains stitched: lengths [join $lengths {, }]"
