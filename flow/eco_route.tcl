# Detailed route of the timing ECO (after flow/eco_repair.tcl)
#
# Routes every signal net again, from scratch, on the guides that the repair
# made (see flow/eco_repair.tcl for why the standing wires are not kept).
# Antennas are repaired in up to three rounds, then the fillers go back in. Reads 5_4_eco_repair.odb and
# writes 5_route.odb, through ORFS's 'run' target like the repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_1_grt.sdc

# Routing layers as the floorplan stage sets them.
source $::env(FASTROUTE_TCL)

set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "ECO route: wires dropped on $dropped nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
