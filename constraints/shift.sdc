# Bolero-SPT scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ev_clk -period $shift_period [get_ports ev_clk]
# Setup uncertainty is 3% of the period.
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {core_clk ev_clk}]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk ev_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Test mode holds both internal resets released during shift.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is left free, so that its tree to every scan flop and clock gate
# is timed at the shift clock. It switches between shift and capture.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The fakeram macros have only a typical view, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Scan chains
# Chains 0 to 10 shift on core_clk and chain 11 on ev_clk.
set core_edge [at_mean_arrival core_clk]
set event_edge [at_mean_arrival ev_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$event_edge -max [expr {0.40 * $shift_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$event_edge -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$event_edge -max [expr {0.40 * $shift_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$event_edge -min 0.0 [get_ports {scan_out[11]}]

# Scan controls
# Scan enable is timed here, and scan_mode keeps the same budget.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $scan_controls
set_input_delay {*}$core_edge -min 0.0 $scan_controls

# Functional ports
# Their budgets stay as in functional mode, on the shift clocks, so that no
# port is left unconstrained while the chains shift.
set ingress_inputs [get_ports -filter {direction == input} in_*]
set_input_delay {*}$core_edge -max [expr {0.45 * $shift_period}] $ingress_inputs
set_input_delay {*}$core_edge -min 0.0 $ingress_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $shift_period}] [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]
set_input_delay {*}$core_edge -max [expr {0.55 * $shift_period}] [get_ports rq_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rq_ready]
set rescan_outputs [get_ports -filter {direction == output} rq_*]
set_output_delay {*}$core_edge -max [expr {0.55 * $shift_period}] $rescan_outputs
set_output_delay {*}$core_edge -min 0.0 $rescan_outputs
set_input_delay {*}$event_edge -max [expr {0.40 * $shift_period}] [get_ports match_ready]
set_input_delay {*}$event_edge -min 0.0 [get_ports match_ready]
set match_outputs [get_ports -filter {direction == output} match_*]
set_output_delay {*}$event_edge -max [expr {0.40 * $shift_period}] $match_outputs
set_output_delay {*}$event_edge -min 0.0 $match_outputs
set_input_delay {*}$core_edge -max [expr {0.50 * $shift_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$event_edge -max [expr {0.50 * $shift_period}] [get_ports ev_rst_n]
set_input_delay {*}$event_edge -min 0.0 [get_ports ev_rst_n]

# Match FIFO crossing
# The clocks stay asynchronous in shift mode, and no chain crosses between
# them. The exceptions end on the D pins of the synchronizers' first stages
# and of out_data, as in functional mode, so the paths from scan_en into the
# event side (SE of chain 11 and the test enable of its clock gate) keep their
# setup and hold checks from the budget above.
set event_crossing_ends [get_pins {u_fifo.u_wr_gray_sync.sync_meta*/D u_fifo.u_phase_sync.sync_meta*/D u_fifo.out_data*/D}]
set core_crossing_ends [get_pins {u_fifo.u_rd_gray_sync.sync_meta*/D u_fifo.u_echo_sync.sync_meta*/D u_fifo.u_flush_request_sync.sync_meta*/D}]
# Each crossing path is bounded by one shift period without clock latency, so
# that the bits of a pointer or phase arrive within one cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $event_crossing_ends $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks ev_clk] -to $core_crossing_ends $shift_period
# Hold has no meaning on these asynchronous paths, which the bound above covers.
set_false_path -hold -from [get_clocks core_clk] -to $event_crossing_ends
set_false_path -hold -from [get_clocks ev_clk] -to $core_crossing_ends
