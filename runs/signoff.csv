name,figure,value
kde_engine,bench_acc_stall_cycles,524
kde_engine,bench_frame_cycles,16949
kde_engine,bench_lookup_latency,5
kde_engine,bench_smooth_width,8
kde_engine,bench_uniform_pixels_per_cycle,1.868
kde_engine,bench_uniform_stall_cycles,577
kde_engine,cell_area_um2,10192.9
kde_engine,core_area_um2,31593.9
kde_engine,die_area_um2,34786.9
kde_engine,excepted_endpoints,686
kde_engine,exceptions,8
kde_engine,frame_overhead_cycles,53
kde_engine,hold_slack_ns,0.007462
kde_engine,max_delays_ns,11
kde_engine,period_ns,1
kde_engine,power_mw,75.7305
kde_engine,setup_slack_ns,0.031882
kde_engine,synth_cells,48699
kde_engine,timed_endpoints,77773
kde_engine,wire_length_um,440420
kde_engine_align,bench_acc_stall_cycles,524
kde_engine_align,bench_frame_cycles,16949
kde_engine_align,bench_lookup_latency,5
kde_engine_align,bench_smooth_width,8
kde_engine_align,bench_uniform_pixels_per_cycle,1.868
kde_engine_align,bench_uniform_stall_cycles,577
kde_engine_align,cell_area_um2,10397.8
kde_engine_align,core_area_um2,31593.9
kde_engine_align,die_area_um2,34786.9
kde_engine_align,excepted_endpoints,328
kde_engine_align,exceptions,8
kde_engine_align,frame_overhead_cycles,53
kde_engine_align,hold_slack_ns,0.007464
kde_engine_align,max_delays_ns,10.909
kde_engine_align,period_ns,0.909
kde_engine_align,power_mw,68.4329
kde_engine_align,setup_slack_ns,0.030866
kde_engine_align,synth_cells,53428
kde_engine_align,timed_endpoints,76530
kde_engine_align,wire_length_um,443658
kde_engine_compact,bench_acc_stall_cycles,524
kde_engine_compact,bench_frame_cycles,16949
kde_engine_compact,bench_lookup_latency,5
kde_engine_compact,bench_smooth_width,8
kde_engine_compact,bench_uniform_pixels_per_cycle,1.868
kde_engine_compact,bench_uniform_stall_cycles,577
kde_engine_compact,cell_area_um2,10305.6
kde_engine_compact,core_area_um2,26555.3
kde_engine_compact,die_area_um2,29489.1
kde_engine_compact,excepted_endpoints,328
kde_engine_compact,exceptions,8
kde_engine_compact,frame_overhead_cycles,53
kde_engine_compact,hold_slack_ns,0.008721
kde_engine_compact,max_delays_ns,11
kde_engine_compact,period_ns,1
kde_engine_compact,power_mw,63.8253
kde_engine_compact,setup_slack_ns,0.027911
kde_engine_compact,synth_cells,51945
kde_engine_compact,timed_endpoints,75846
kde_engine_compact,wire_length_um,437933
kde_engine_fast,bench_acc_stall_cycles,524
kde_engine_fast,bench_frame_cycles,16949
kde_engine_fast,bench_lookup_latency,5
kde_engine_fast,bench_smooth_width,8
kde_engine_fast,bench_uniform_pixels_per_cycle,1.868
kde_engine_fast,bench_uniform_stall_cycles,577
kde_engine_fast,cell_area_um2,10171.5
kde_engine_fast,core_area_um2,31593.9
kde_engine_fast,die_area_um2,34786.9
kde_engine_fast,excepted_endpoints,676
kde_engine_fast,exceptions,8
kde_engine_fast,frame_overhead_cycles,53
kde_engine_fast,hold_slack_ns,0.009056
kde_engine_fast,max_delays_ns,10.909
kde_engine_fast,period_ns,0.909
kde_engine_fast,power_mw,67.63
kde_engine_fast,setup_slack_ns,0.024469
kde_engine_fast,synth_cells,48914
kde_engine_fast,timed_endpoints,77669
kde_engine_fast,wire_length_um,433281
kde_engine_frames,bench_acc_stall_cycles,524
kde_engine_frames,bench_frame_cycles,16949
kde_engine_frames,bench_lookup_latency,5
kde_engine_frames,bench_smooth_width,8
kde_engine_frames,bench_uniform_pixels_per_cycle,1.868
kde_engine_frames,bench_uniform_stall_cycles,577
kde_engine_frames,cell_area_um2,10221.1
kde_engine_frames,core_area_um2,31593.9
kde_engine_frames,die_area_um2,34786.9
kde_engine_frames,excepted_endpoints,686
kde_engine_frames,exceptions,8
kde_engine_frames,frame_overhead_cycles,53
kde_engine_frames,hold_slack_ns,0.007448
kde_engine_frames,max_delays_ns,11
kde_engine_frames,period_ns,1
kde_engine_frames,power_mw,75.7366
kde_engine_frames,setup_slack_ns,0.031883
kde_engine_frames,synth_cells,48259
kde_engine_frames,timed_endpoints,77939
kde_engine_frames,wire_length_um,443493
kde_engine_lp,bench_acc_stall_cycles,524
kde_engine_lp,bench_frame_cycles,16949
kde_engine_lp,bench_lookup_latency,5
kde_engine_lp,bench_smooth_width,8
kde_engine_lp,bench_uniform_pixels_per_cycle,1.868
kde_engine_lp,bench_uniform_stall_cycles,577
kde_engine_lp,cell_area_um2,10017.8
kde_engine_lp,core_area_um2,31593.9
kde_engine_lp,die_area_um2,34786.9
kde_engine_lp,excepted_endpoints,688
kde_engine_lp,exceptions,8
kde_engine_lp,frame_overhead_cycles,53
kde_engine_lp,hold_slack_ns,0.008501
kde_engine_lp,max_delays_ns,11
kde_engine_lp,period_ns,1
kde_engine_lp,power_mw,63.8411
kde_engine_lp,setup_slack_ns,0.028369
kde_engine_lp,synth_cells,48691
kde_engine_lp,timed_endpoints,77801
kde_engine_lp,wire_length_um,426416
kde_engine_memories,bench_acc_stall_cycles,524
kde_engine_memories,bench_frame_cycles,16949
kde_engine_memories,bench_lookup_latency,5
kde_engine_memories,bench_smooth_width,8
kde_engine_memories,bench_uniform_pixels_per_cycle,1.868
kde_engine_memories,bench_uniform_stall_cycles,577
kde_engine_memories,cell_area_um2,10356.9
kde_engine_memories,core_area_um2,31593.9
kde_engine_memories,die_area_um2,34786.9
kde_engine_memories,excepted_endpoints,328
kde_engine_memories,exceptions,8
kde_engine_memories,frame_overhead_cycles,53
kde_engine_memories,hold_slack_ns,0.00819
kde_engine_memories,max_delays_ns,11
kde_engine_memories,period_ns,1
kde_engine_memories,power_mw,108.806
kde_engine_memories,setup_slack_ns,0.029234
kde_engine_memories,synth_cells,53172
kde_engine_memories,timed_endpoints,77401
kde_engine_memories,wire_length_um,459182
kde_engine_spares,bench_acc_stall_cycles,524
kde_engine_spares,bench_frame_cycles,16949
kde_engine_spares,bench_lookup_latency,5
kde_engine_spares,bench_smooth_width,8
kde_engine_spares,bench_uniform_pixels_per_cycle,1.868
kde_engine_spares,bench_uniform_stall_cycles,577
kde_engine_spares,cell_area_um2,10246.2
kde_engine_spares,core_area_um2,31593.9
kde_engine_spares,die_area_um2,34786.9
kde_engine_spares,excepted_endpoints,718
kde_engine_spares,exceptions,8
kde_engine_spares,frame_overhead_cycles,53
kde_engine_spares,hold_slack_ns,0.009371
kde_engine_spares,max_delays_ns,10.909
kde_engine_spares,period_ns,0.909
kde_engine_spares,power_mw,67.6936
kde_engine_spares,setup_slack_ns,0.024801
kde_engine_spares,synth_cells,49778
kde_engine_spares,timed_endpoints,78035
kde_engine_spares,wire_length_um,431963
