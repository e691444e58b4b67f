# Buffer between a chain's end and its scan_out port
# A port has no transition limit of its own, so neither the slew repair nor
# the timing repair buffers a net that runs from a chain's last flop straight
# to the pin: in route-17's placement such a net took 2,315 ps of slew across
# the die. A buffer next to the pin makes the net end on a cell input, whose
# limit the slew repair then keeps. Made once; later calls leave it.
proc scan_out_buffer {block chain} {
    set name "scan_out_buffer_$chain"
    if {[$block findInst $name] ne "NULL"} { return }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    $port disconnect
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $out
    $port connect $out

    # Placed inside the core at the pin, for the legalizer to finish
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
