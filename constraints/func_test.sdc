# Bolero-SPT functional mode, test controls (sign-off only)

# Sign-off holds scan_en and scan_mode at 0 by case analysis in func.sdc, but
# every input keeps a budget, at the scan ports' 40% of core_clk. The flow
# does not read this file, since it leaves both controls free and untimed.
set core_period [get_property [get_clocks core_clk] period]
set core_edge [at_mean_arrival core_clk]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $scan_controls
set_input_delay {*}$core_edge -min 0.0 $scan_controls
