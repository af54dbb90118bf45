name,figure,value
mcv,bench_check_lanes,8
mcv,bench_chunk_rate,1
mcv,bench_cycles,4224
mcv,bench_enum_values_per_cycle,8
mcv,bench_latency_cycles,9
mcv,bench_window_end_ns,3148.39
mcv,bench_window_start_ns,1766
mcv,cell_area_um2,6224.48
mcv,core_area_um2,22797.6
mcv,die_area_um2,23468.2
mcv,excepted_endpoints,0
mcv,exceptions,9
mcv,hold_slack_ns,0.013053
mcv,period_ns,0.889
mcv,power_mw,57.7563
mcv,setup_slack_ns,0.016037
mcv,synth_cells,35675
mcv,timed_endpoints,57642
mcv,wire_length_um,406826
