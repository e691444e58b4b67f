# Supplies of the cells that placement added
global_connect

# Placed timing by path group, at the slow corner
set macros [get_cells -filter {ref_name =~ fakeram*} *]
group_path -name ingress -from [get_ports -filter {direction == input} in_*]
group_path -name rescan -to [get_ports -filter {direction == output} rq_*]
group_path -name match -to [get_ports -filter {direction == output} match_*]
group_path -name macro_read -from $macros
group_path -name macro_write -to $macros

set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 1 >> $report
report_wns -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
utl::info FLW 920 "placed timing by group in $report"
