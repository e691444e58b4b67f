name,figure,value
bolero_spt,bench_cycles,56736
bolero_spt,bench_inorder_bytes_per_kcycle,7996
bolero_spt,bench_window_end_ns,33934
bolero_spt,bench_window_start_ns,15550
bolero_spt,cell_area_um2,15796.2
bolero_spt,core_area_um2,86266.9
bolero_spt,die_area_um2,88893.7
bolero_spt,excepted_endpoints,560
bolero_spt,exceptions,11
bolero_spt,hold_slack_ns,0.009809
bolero_spt,max_delays_ns,11.149
bolero_spt,period_ns,1.149
bolero_spt,power_mw,134.804
bolero_spt,setup_slack_ns,0.009101
bolero_spt,synth_cells,96435
bolero_spt,timed_endpoints,92779
bolero_spt,wire_length_um,1.22064e+06
bolero_spt_900,bench_cycles,56736
bolero_spt_900,bench_inorder_bytes_per_kcycle,7996
bolero_spt_900,bench_window_end_ns,33934
bolero_spt_900,bench_window_start_ns,15550
bolero_spt_900,cell_area_um2,15798.2
bolero_spt_900,core_area_um2,86266.9
bolero_spt_900,die_area_um2,88893.7
bolero_spt_900,eco_instances,823
bolero_spt_900,excepted_endpoints,560
bolero_spt_900,exceptions,11
bolero_spt_900,hold_slack_ns,0.007642
bolero_spt_900,max_delays_ns,11.111
bolero_spt_900,period_ns,1.111
bolero_spt_900,power_mw,136.674
bolero_spt_900,setup_slack_ns,0.002278
bolero_spt_900,synth_cells,96435
bolero_spt_900,timed_endpoints,92779
bolero_spt_900,wire_length_um,1.22067e+06
