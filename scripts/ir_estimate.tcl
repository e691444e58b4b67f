# Static IR drop estimate on the placed design, fed at the bump sites
# (PLACED_DB, PLACED_SDC and PLATFORM_DIR in the environment)

# Slow corner libraries
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}VT_SS] $group]
    }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib

# Design
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)
source [file dirname [info script]]/../flow/layer_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Power
# Every net toggles once in ten cycles of its clock (core_clk at 870 MHz).
set_power_activity -global -activity 0.1
report_power

# Macro power
# Each macro draws 8 or 3 mW on top of its Liberty power, added the way
# sign-off adds macro_mw.
set scene [sta::cmd_scene]
set macro_mw {fakeram7_256x256 8.0 fakeram_256x128 3.0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} { continue }
    set liberty_watts [lindex [sta::instance_power [get_cells [$inst getName]] $scene] end]
    set watts [expr {$liberty_watts + [dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "%s %s: %.3f mW from Liberty, %.3f mW in all" [$inst getName] $master \
        [expr {$liberty_watts * 1e3}] [expr {$watts * 1e3}]]
}

# Bump feed points
# Bumps stand on a 50 um grid for each rail, VSS 25 um off VDD in both
# directions. Each 16 um pad is fed where it lies over its own net's M9
# straps, at three points along each strap.
set pad_size 16.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($microns)}]
set die_height [expr {[$die yMax] / double($microns)}]
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
            }
        }
    }
    lassign [dict get $origins $net_name] x0 y0
    set file [open ir_$net_name.vsrc w]
    set pads 0
    set points 0
    for {set pad_x $x0} {$pad_x + $pad_size / 2 <= $die_width} {set pad_x [expr {$pad_x + 50.0}]} {
        for {set pad_y $y0} {$pad_y + $pad_size / 2 <= $die_height} {set pad_y [expr {$pad_y + 50.0}]} {
            incr pads
            foreach strap $straps {
                if {abs($strap - $pad_x) > $pad_size / 2} { continue }
                foreach offset {-6.0 0.0 6.0} {
                    puts $file [format "%.3f,%.3f,1.6,%s" $strap [expr {$pad_y + $offset}] \
                        [expr {$net_name eq "VDD" ? 0.63 : 0.0}]]
                    incr points
                }
            }
        }
    }
    close $file
    puts "$net_name: $pads bumps, $points feed points on M9"
}

# Drop
# The slow corner's supply is 0.63 V, and the drop is given as a share of it.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc ir_$net_name.vsrc \
        -voltage_file ir_$net_name.voltage.csv -error_file ir_$net_name.errors
    set worst 0.0
    set where ""
    set file [open ir_$net_name.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst/$terminal at ($x, $y)"
        }
    }
    close $file
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= 3.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s: worst drop %.2f mV, %.2f%% of %.2f V (limit 3%%) %s, at %s" \
        $net_name [expr {$worst * 1e3}] $percent $supply $verdict $where]
}
puts "IR estimate: $failures of 2 rails over the limit"
