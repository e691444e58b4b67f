# Clock tree nodes
# A node is a buffer or clock gate driven at its clock input, and every
# other load of a node's output is a sink.
proc input_of {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc clock_children {inst} {
    set children {}
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set child [$load getInst]
            set master [[$child getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master] && [$load getMTerm] eq [[input_of $child] getMTerm]} {
                lappend children $child
            } else {
                lappend sinks $load
            }
        }
    }
    return [list $children $sinks]
}
