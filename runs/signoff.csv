name,figure,value
bolero_spt,bench_cycles,56737
bolero_spt,bench_inorder_bytes_per_kcycle,8000
bolero_spt,bench_window_end_ns,33935
bolero_spt,bench_window_start_ns,15551
