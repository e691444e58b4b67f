# core_clk tree
# Built by our own script from the pin; the tree builder then only builds
# ev_clk. The flow sources hooks inside a procedure, and the script keeps
# its settings global.
uplevel #0 [list source [file join [file dirname [info script]] clock_tree.tcl]]

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The trunk lines are
# routed on M6 and M7 and the nets below the hubs mostly on M2 and M3, and
# M5's 19 ohm/um is used for all of them from here on.
set_wire_rc -clock -layer M5

# ev_clk and the nets behind its clock gates
# With -clk_nets the tree builder leaves a gate's output net alone, and the
# event side's output gate then drove its 72 flops itself (360 ps at SS), so
# those nets are named to it as well.
set block [ord::get_db_block]
set event_nets {}
set open [list [[$block findBTerm ev_clk] getNet]]
while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend event_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend open [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master]} {
            lappend open [[$inst findITerm Y] getNet]
        }
    }
}
set ::env(CTS_ARGS) [string map [list "-clk_nets ev_clk" "-clk_nets {$event_nets}"] $::env(CTS_ARGS)]
