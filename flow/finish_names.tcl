# Nets named as an instance
# Verilog keeps nets and instances in one name space, and our clock tree's
# buffers drive nets of their own name (ctree_branch_1 and so on), which
# makes the final netlist unreadable to Yosys. Such nets take a suffix here,
# before the final database, netlist, DEF and SPEF are written.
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
