# Timing repair on global-route parasitics
# The stock incremental repair has no bound on hold, which stalled at the
# clock tree stage, so this hook repairs setup and then a bounded hold pass,
# and routes the changed nets again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 3000
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
