# Scan flop swap
# Every flop becomes its scan twin here, with SE on scan_en. We do it by odb
# because scan_replace crashes on ASAP7. Until the chains are stitched, SI
# joins the flop's own D net, so each flop loads the same value in both modes
# and no tie net spans the die.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] clock_root.tcl]

set swapped 0
set domain [dict create core_clk 0 ev_clk 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
            utl::error FLW 910 "$master at [$inst getName] has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain $root]} {
        utl::error FLW 911 "flop $name is clocked from '$root', not from a clock port"
    }
    dict incr domain $root

    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
    odb::dbInst_destroy $inst
    incr swapped
}

utl::info FLW 912 "scan swap: $swapped flops, [dict get $domain core_clk] on core_clk and [dict get $domain ev_clk] on ev_clk"

# The swap made every flop anew, and the exceptions of the FIFO crossing name
# flop pins, so they are left with no end and would bound every path from
# their clock. They are removed, and the constraints are read again against
# the new pins.
unset_path_exceptions -from [get_clocks core_clk]
unset_path_exceptions -from [get_clocks ev_clk]
source $::env(FUNC_SDC)
