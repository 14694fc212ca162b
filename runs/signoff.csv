name,figure,value
cde_slice,bench_accept_pct,100
cde_slice,bench_alternating_beat_pct,100
cde_slice,bench_burst_delay_many,162
cde_slice,bench_burst_delay_one,15
cde_slice,bench_burst_delay_three,162
cde_slice,bench_burst_delay_two,15
cde_slice,bench_busy_publish_cycles,27
cde_slice,bench_close_tokens,6
cde_slice,bench_cycles,5512
cde_slice,bench_drain_beat_pct,100
cde_slice,bench_latency_cycles,16
cde_slice,bench_move_publish_cycles,18
cde_slice,bench_status_order_replies,44
cde_slice,bench_status_order_timed_beats,104
cde_slice,bench_status_reads_dropped,20
cde_slice,bench_status_replies_kept,12
cde_slice,bench_stream_publish_cycles,19
cde_slice,bench_workload_cycles,5029
cde_slice,bench_workload_end_ns,5003.7
cde_slice,bench_workload_start_ns,256.3
cde_slice,cell_area_um2,5626.16
cde_slice,core_area_um2,13297
cde_slice,die_area_um2,13831.2
cde_slice,excepted_endpoints,0
cde_slice,exceptions,4
cde_slice,hold_slack_ns,0.004034
cde_slice,period_ns,0.943
cde_slice,power_mw,60.1839
cde_slice,setup_slack_ns,0.004886
cde_slice,synth_cells,32997
cde_slice,timed_endpoints,23522
cde_slice,wire_length_um,304176
cde_slice_eco,bench_accept_pct,100
cde_slice_eco,bench_alternating_beat_pct,100
cde_slice_eco,bench_burst_delay_many,162
cde_slice_eco,bench_burst_delay_one,15
cde_slice_eco,bench_burst_delay_three,162
cde_slice_eco,bench_burst_delay_two,15
cde_slice_eco,bench_busy_publish_cycles,27
cde_slice_eco,bench_close_tokens,6
cde_slice_eco,bench_cycles,5512
cde_slice_eco,bench_drain_beat_pct,100
cde_slice_eco,bench_latency_cycles,16
cde_slice_eco,bench_move_publish_cycles,18
cde_slice_eco,bench_status_order_replies,44
cde_slice_eco,bench_status_order_timed_beats,104
cde_slice_eco,bench_status_reads_dropped,20
cde_slice_eco,bench_status_replies_kept,12
cde_slice_eco,bench_stream_publish_cycles,19
cde_slice_eco,bench_workload_cycles,5029
cde_slice_eco,bench_workload_end_ns,5003.7
cde_slice_eco,bench_workload_start_ns,256.3
cde_slice_eco,cell_area_um2,5671.74
cde_slice_eco,cells_changed,521
cde_slice_eco,core_area_um2,13297
cde_slice_eco,die_area_um2,13831.2
cde_slice_eco,excepted_endpoints,0
cde_slice_eco,exceptions,4
cde_slice_eco,hold_slack_ns,0.002987
cde_slice_eco,period_ns,0.943
cde_slice_eco,power_mw,60.2034
cde_slice_eco,setup_slack_ns,0.004342
cde_slice_eco,synth_cells,41358
cde_slice_eco,timed_endpoints,23522
cde_slice_eco,wire_length_um,303430
cde_top,bench_accept_pct,100
cde_top,bench_alternating_beat_pct,100
cde_top,bench_burst_delay_many,162
cde_top,bench_burst_delay_one,15
cde_top,bench_burst_delay_three,162
cde_top,bench_burst_delay_two,15
cde_top,bench_busy_publish_cycles,27
cde_top,bench_close_tokens,6
cde_top,bench_cycles,5512
cde_top,bench_drain_beat_pct,100
cde_top,bench_latency_cycles,16
cde_top,bench_move_publish_cycles,18
cde_top,bench_status_order_replies,44
cde_top,bench_status_order_timed_beats,104
cde_top,bench_status_reads_dropped,20
cde_top,bench_status_replies_kept,12
cde_top,bench_stream_publish_cycles,19
cde_top,bench_workload_cycles,5029
cde_top,bench_workload_end_ns,5003.7
cde_top,bench_workload_start_ns,256.3
cde_top,cell_area_um2,3868.98
cde_top,core_area_um2,136618
cde_top,die_area_um2,138317
cde_top,excepted_endpoints,380
cde_top,exceptions,16
cde_top,hold_slack_ns,0.006599
cde_top,max_delays_ns,14.143
cde_top,multicycles,19
cde_top,period_ns,0.943
cde_top,power_mw,371.09
cde_top,setup_slack_ns,0.026495
cde_top,synth_cells,12928
cde_top,timed_endpoints,19804
cde_top,wire_length_um,508382
cde_top_eco,bench_accept_pct,100
cde_top_eco,bench_alternating_beat_pct,100
cde_top_eco,bench_burst_delay_many,162
cde_top_eco,bench_burst_delay_one,15
cde_top_eco,bench_burst_delay_three,162
cde_top_eco,bench_burst_delay_two,15
cde_top_eco,bench_busy_publish_cycles,27
cde_top_eco,bench_close_tokens,6
cde_top_eco,bench_cycles,5512
cde_top_eco,bench_drain_beat_pct,100
cde_top_eco,bench_latency_cycles,16
cde_top_eco,bench_move_publish_cycles,18
cde_top_eco,bench_status_order_replies,44
cde_top_eco,bench_status_order_timed_beats,104
cde_top_eco,bench_status_reads_dropped,20
cde_top_eco,bench_status_replies_kept,12
cde_top_eco,bench_stream_publish_cycles,19
cde_top_eco,bench_workload_cycles,5029
cde_top_eco,bench_workload_end_ns,5003.7
cde_top_eco,bench_workload_start_ns,256.3
cde_top_eco,cell_area_um2,3917.24
cde_top_eco,cells_changed,564
cde_top_eco,core_area_um2,136618
cde_top_eco,die_area_um2,138317
cde_top_eco,excepted_endpoints,380
cde_top_eco,exceptions,16
cde_top_eco,hold_slack_ns,0.004253
cde_top_eco,max_delays_ns,14.143
cde_top_eco,multicycles,19
cde_top_eco,period_ns,0.943
cde_top_eco,power_mw,371.243
cde_top_eco,setup_slack_ns,0.02782
cde_top_eco,synth_cells,27206
cde_top_eco,timed_endpoints,19804
cde_top_eco,wire_length_um,505475
