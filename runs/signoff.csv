name,figure,value
falaise_ntt,bench_cycles,132896
falaise_ntt,bench_transform_cycles,32960
falaise_ntt,bench_transform_cycles_alternating,33152
falaise_ntt,cell_area_um2,5364.23
falaise_ntt,core_area_um2,255660
falaise_ntt,die_area_um2,255660
falaise_ntt,excepted_endpoints,0
falaise_ntt,exceptions,2
falaise_ntt,hold_slack_ns,0.010109
falaise_ntt,period_ns,0.714
falaise_ntt,power_mw,701.922
falaise_ntt,setup_slack_ns,0.004815
falaise_ntt,synth_cells,14227
falaise_ntt,timed_endpoints,43906
falaise_ntt,wire_length_um,1.41532e+06
falaise_ntt-range_check,bench_cycles,132896
falaise_ntt-range_check,bench_transform_cycles,32960
falaise_ntt-range_check,bench_transform_cycles_alternating,33152
falaise_ntt-range_check,cell_area_um2,5364.23
falaise_ntt-range_check,core_area_um2,255660
falaise_ntt-range_check,die_area_um2,255660
falaise_ntt-range_check,excepted_endpoints,0
falaise_ntt-range_check,exceptions,2
falaise_ntt-range_check,hold_slack_ns,0.010109
falaise_ntt-range_check,period_ns,0.714
falaise_ntt-range_check,power_mw,702.348
falaise_ntt-range_check,setup_slack_ns,0.004815
falaise_ntt-range_check,synth_cells,14224
falaise_ntt-range_check,timed_endpoints,43906
falaise_ntt-range_check,wire_length_um,1.41532e+06
ntt_entry,bench_cycles,132896
ntt_entry,bench_transform_cycles,32960
ntt_entry,bench_transform_cycles_alternating,33152
ntt_entry,cell_area_um2,6860.88
ntt_entry,core_area_um2,9402.29
ntt_entry,die_area_um2,10183.9
ntt_entry,excepted_endpoints,0
ntt_entry,exceptions,1
ntt_entry,hold_slack_ns,0.007839
ntt_entry,period_ns,0.714
ntt_entry,power_mw,29.5172
ntt_entry,setup_slack_ns,0.002938
ntt_entry,synth_cells,26659
ntt_entry,timed_endpoints,57319
ntt_entry,wire_length_um,435557
ntt_entry-range_check,bench_cycles,132896
ntt_entry-range_check,bench_transform_cycles,32960
ntt_entry-range_check,bench_transform_cycles_alternating,33152
ntt_entry-range_check,cell_area_um2,6908.47
ntt_entry-range_check,core_area_um2,9402.29
ntt_entry-range_check,die_area_um2,10183.9
ntt_entry-range_check,excepted_endpoints,0
ntt_entry-range_check,exceptions,1
ntt_entry-range_check,hold_slack_ns,0.007839
ntt_entry-range_check,period_ns,0.714
ntt_entry-range_check,power_mw,29.9433
ntt_entry-range_check,setup_slack_ns,0.002708
ntt_entry-range_check,synth_cells,26963
ntt_entry-range_check,timed_endpoints,57359
ntt_entry-range_check,wire_length_um,446145
ntt_stage_pair,bench_cycles,132896
ntt_stage_pair,bench_transform_cycles,32960
ntt_stage_pair,bench_transform_cycles_alternating,33152
ntt_stage_pair,cell_area_um2,6491.19
ntt_stage_pair,core_area_um2,13191.8
ntt_stage_pair,die_area_um2,13998.4
ntt_stage_pair,excepted_endpoints,0
ntt_stage_pair,exceptions,1
ntt_stage_pair,hold_slack_ns,0.010075
ntt_stage_pair,period_ns,0.714
ntt_stage_pair,power_mw,102.434
ntt_stage_pair,setup_slack_ns,0.005768
ntt_stage_pair,synth_cells,37141
ntt_stage_pair,timed_endpoints,37105
ntt_stage_pair,wire_length_um,302165
