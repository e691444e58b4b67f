# Nets named as an instance
# Our clock tree's buffers drive nets of their own name (ctree_branch_1 and
# so on). Verilog keeps nets and instances in one name space, so Yosys cannot
# read such a netlist, and the SPEF reader takes a node of such a net
# (ctree_leaf_29:97) for a pin of the instance and leaves the net without
# parasitics. The timing ECO renames these nets with a suffix before its
# extraction, and the names stay through the final database.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "Renamed $renamed nets that shared an instance's name"
