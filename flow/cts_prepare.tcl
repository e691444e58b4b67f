# Macro clock pins off the tree builder
# The tree builder gives macros a tree of their own, clocked well apart from
# the registers (150 ps early on a similar block), so their clock pins leave
# core_clk here and are hung on register leaves once the tree is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
    }
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The trunk is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5
