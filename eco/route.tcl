# Route of a round's changed nets, in a session of its own
#
# Reads the round's database (ECO_IN), whose changed nets have no wires, and
# the lists that the round wrote beside it (.nets, .fill). Routes those nets
# around every standing wire, which stays as it was (flow/keep_wires.tcl),
# with obstructions over the markers that the rule checker found after
# earlier routes (ECO_KEEPOUTS, written by eco/route.sh), puts the fill back,
# extracts the routed database as sign-off does and reports its slack at
# 1.111 ns. Writes ECO_OUT and its SDC. No cell other than fill may change
# here.
source [file dirname [file normalize [info script]]]/common.tcl

set stem [file rootname $::env(ECO_IN)]
set nets [eco_read_list $stem.nets]
set fill [eco_read_list $stem.fill]

set markers {}
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    set markers [split [string trim [eco_read_list $::env(ECO_KEEPOUTS)]] "\n"]
}

eco_load_db
set before [eco_snapshot]
if {[llength $nets]} {
    keep_wires_route $nets [file rootname $::env(ECO_OUT)]_drc.rpt $markers
    check_antennas -report_file [file rootname $::env(ECO_OUT)]_antennas.log
}
filler_placement $fill
global_connect
check_placement -verbose
eco_check_unchanged $before
puts "ECO route: [llength $nets] nets routed, every standing wire unchanged"

# The database is written before the extraction, which rewrites every wire
# in its own order without the router's patches, and the GDS streamed from
# such a database lost 13 shapes on M2 (900 MHz timing ECO, section Faults
# met on the way).
write_db $::env(ECO_OUT)
unset -nocomplain ::env(ECO_SPEF_DIR)
unset -nocomplain ::env(ECO_SPEF)
eco_parasitics
eco_check_annotation
eco_constraints
eco_report "after the route"
write_sdc [file rootname $::env(ECO_OUT)].sdc
