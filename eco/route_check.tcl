# Rule check of a round's routed nets, in a session that has not routed
#
# Reads the routed database (ECO_OUT) and the list of its routed nets beside
# the round's database (ECO_IN), and writes each marker that names one of
# them to ECO_MARKERS, a line each.
source [file dirname [file dirname [file normalize [info script]]]]/flow/keep_wires.tcl

proc read_lines {path} {
    set in [open $path]
    set text [string trim [read $in]]
    close $in
    return $text
}

set nets [read_lines [file rootname $::env(ECO_IN)].nets]
if {[info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)]} {
    lappend nets {*}[read_lines $::env(ECO_RELEASED)]
}
read_db $::env(ECO_OUT)
set markers [keep_wires_rule_check $nets [file rootname $::env(ECO_MARKERS)]_check]
set out [open $::env(ECO_MARKERS) w]
foreach marker $markers {
    puts $out $marker
}
close $out
puts "ECO check: [llength $markers] markers on the [llength $nets] routed nets"
foreach marker $markers {
    puts "ECO check:   $marker"
}
