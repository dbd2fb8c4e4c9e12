name,figure,value
txe,bench_cycles,6741
txe,bench_dma_first_beat_worst_cycles,48
txe,bench_egress_beats_per_kcycle,1000
txe,bench_heavy_end_ns,4224
txe,bench_heavy_start_ns,2491
txe,bench_lane_cycles_per_segment,6
txe,bench_retransmit_latency_cycles,9
txe,bench_rtx_boundary_behind_next_job,20
txe,bench_rtx_boundary_header_worst_cycles,9
txe,bench_rtx_boundary_regen_worst_cycles,238
txe,bench_rtx_error_pairs_alone,293
txe,bench_rtx_error_pairs_contended,498
txe,bench_rtx_mixed_bound_slack_max,120
txe,bench_rtx_mixed_bound_slack_min,87
txe,bench_rtx_mixed_held_rounds,21
txe,bench_rtx_mixed_longest_hold_cycles,1128
txe,bench_rtx_mixed_queue_held_cycles,17909
txe,bench_rtx_two_unfinished_cycles,3138
txe,cell_area_um2,15806.1
txe,core_area_um2,30138.6
txe,die_area_um2,60844.7
txe,excepted_endpoints,3396
txe,exceptions,22
txe,hold_slack_ns,0.003809
txe,max_delays_ns,12.6779
txe,period_ns,0.6779
txe,power_mw,146.215
txe,setup_slack_ns,0.010843
txe,synth_cells,73886
txe,timed_endpoints,145563
txe,wire_length_um,1.31974e+06
