# Round 1: faster thresholds on the failing cones, larger cells where the
# thresholds are spent, and slower thresholds where hold needs them. The
# nets of the larger cells lose their wires, and eco/route.tcl routes them.
source [file dirname [file normalize [info script]]]/common.tcl

eco_load
eco_protect
set before [eco_snapshot]
set eco_wires_before [keep_wires_snapshot]
eco_check_base $before
eco_report "round 1 start"

# Margins
# The round's extraction reads what sign-off reads, and eco/route.tcl
# extracts the routed database again, so the margins cover only what the
# round does not time: the TT corner, the shift mode, the scan enable's own
# paths and the new wires of the larger cells' nets.
set setup_margin 5.0
set hold_margin 5.0

eco_threshold_swaps "round 1" $setup_margin
eco_report "round 1 after threshold swaps"

# Paths whose cells are all SLVT already (the match sequence sum of the
# record "900 MHz timing ECO"). Route-9 needed four larger cells; the clean
# rebuild of the base took twenty, and then no larger cell gained on the
# worst path, 0.9 ps above zero.
eco_upsize "round 1" $setup_margin 40

# Buffers where sizing cannot carry the load
# Where no larger cell gains any more (on the clean rebuild of the base, the
# tracker's recent count at 0.9 ps), the resizer's setup repair splits the
# loads of the path's nets with buffers and sizes the cells it meets, on the
# endpoints under the margin alone. It keeps to the flow's usable cells, and
# pin swaps and gate clones are left out, so that every change is a new
# buffer or a new master, as the count reads them. Registers, macros and the
# clock tree are marked dont-touch by eco_protect, which the resizer keeps.
proc round1_buffers {label margin} {
    lassign [eco_slack max SS] worst
    if {$worst >= $margin} {
        puts [format "ECO %s: setup at SS %.1f ps, no buffers needed" $label $worst]
        return
    }
    eco_dont_use BUFx2_ASAP7_75t_SL
    foreach pattern $::eco_dont_use_patterns {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_size_down -skip_last_gasp -max_passes 20 -verbose
    eco_report "$label after buffers"
}
round1_buffers "round 1" $setup_margin

eco_threshold_hold "round 1" $hold_margin $setup_margin
eco_report "round 1 end, before the route"
eco_unroute "round 1" $before
eco_finish "round 1" $before
