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
set held_shapes {}
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
    foreach line [split [string trim [eco_read_list $::env(ECO_KEEPOUTS)]] "\n"] {
        if {[lindex $line 0] eq "held"} {
            lappend held_shapes $line
        } else {
            lappend markers $line
        }
    }
}

# Held nets released by earlier routes
# A larger cell's pins can sit under a held net's wire, which the router
# cannot move, and the short stays for every pass (three M2 shorts at the
# round's pins on the clean rebuild of the base). Such a held net loses its
# wire and is routed with the round's nets from the next route on. A clock
# net is never released, since the tree stays as built.
set released {}
if {[info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)]} {
    set released [eco_read_list $::env(ECO_RELEASED)]
}

proc held_in_markers {drc_report route_nets} {
    set in [open $drc_report]
    set text [read $in]
    close $in
    set held {}
    foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets [string map {\\ ""} $name]
            }
        }
        if {![llength [lmap name $nets { if {$name in $route_nets} { set name } else continue }]]} continue
        foreach name $nets {
            if {$name ni $route_nets && $name ni $held} {
                lappend held $name
            }
        }
    }
    return $held
}

eco_load_db
set block [ord::get_db_block]
foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        error "ECO route: $name cannot be released"
    }
}
keep_wires_destroy $released
set nets [concat $nets $released]

# Held wires near earlier markers, as obstructions of exactly their shape
# The router spaces its wires from an obstruction by the layer's rules, but
# from a held net's special-wire copy it keeps no corner or end-of-line
# spacing. An obstruction 1 nm larger than the held shape would leave a wire
# on the next track 1 nm short of the minimum spacing.
set obstructions {}
foreach line $held_shapes {
    lassign $line rule layer box
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box]
}
puts "ECO route: [llength $obstructions] obstructions over held wires"

set before [eco_snapshot]
if {[llength $nets]} {
    set drc_report [file rootname $::env(ECO_OUT)]_drc.rpt
    set failed [catch {keep_wires_route $nets $drc_report $markers} message]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    if {$failed} {
        if {[info exists ::env(ECO_RELEASED)] && [file exists $drc_report]} {
            set held [held_in_markers $drc_report $nets]
            if {[llength $held]} {
                eco_write_list $::env(ECO_RELEASED).new $held
            }
        }
        error $message
    }
    check_antennas -report_file [file rootname $::env(ECO_OUT)]_antennas.log
}
filler_placement $fill
global_connect
check_placement -verbose
eco_check_unchanged $before
puts "ECO route: [llength $nets] nets routed ([llength $released] of them released held nets), every standing wire unchanged"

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
