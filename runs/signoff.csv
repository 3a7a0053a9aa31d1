name,figure,value
rdh_slice,bench_detection_rate_pct,100
rdh_slice,bench_idle_worst_cycles,2
rdh_slice,bench_latency_cycles,21
rdh_slice,bench_one_beat_frame_cycles,16.5
rdh_slice,bench_peak_rate_pct,100
rdh_slice,bench_slice_peak_rate_pct,100
rdh_slice,bench_slice_virus_end_ns,9756
rdh_slice,bench_slice_virus_start_ns,9533
rdh_slice,bench_top_virus_end_ns,7476
rdh_slice,bench_top_virus_start_ns,2607
rdh_slice,cell_area_um2,5759.44
rdh_slice,core_area_um2,19583.5
rdh_slice,die_area_um2,20220.8
rdh_slice,excepted_endpoints,0
rdh_slice,exceptions,2
rdh_slice,hold_slack_ns,0.014061
rdh_slice,period_ns,1
rdh_slice,power_mw,32.9682
rdh_slice,setup_slack_ns,0.042014
rdh_slice,synth_cells,29122
rdh_slice,timed_endpoints,36166
rdh_slice,wire_length_um,272695
rdh_slice-1200,bench_detection_rate_pct,100
rdh_slice-1200,bench_idle_worst_cycles,2
rdh_slice-1200,bench_latency_cycles,21
rdh_slice-1200,bench_one_beat_frame_cycles,16.5
rdh_slice-1200,bench_peak_rate_pct,100
rdh_slice-1200,bench_slice_peak_rate_pct,100
rdh_slice-1200,bench_slice_virus_end_ns,8144
rdh_slice-1200,bench_slice_virus_start_ns,7958
rdh_slice-1200,bench_top_virus_end_ns,6243
rdh_slice-1200,bench_top_virus_start_ns,2182
rdh_slice-1200,cell_area_um2,5798.67
rdh_slice-1200,core_area_um2,19583.5
rdh_slice-1200,die_area_um2,20220.8
rdh_slice-1200,excepted_endpoints,0
rdh_slice-1200,exceptions,2
rdh_slice-1200,hold_slack_ns,0.013857
rdh_slice-1200,period_ns,0.833
rdh_slice-1200,power_mw,39.0212
rdh_slice-1200,setup_slack_ns,0.031536
rdh_slice-1200,synth_cells,29499
rdh_slice-1200,timed_endpoints,36166
rdh_slice-1200,wire_length_um,276602
rdh_top,bench_detection_rate_pct,100
rdh_top,bench_idle_worst_cycles,2
rdh_top,bench_latency_cycles,21
rdh_top,bench_one_beat_frame_cycles,16.5
rdh_top,bench_peak_rate_pct,100
rdh_top,bench_slice_peak_rate_pct,100
rdh_top,bench_slice_virus_end_ns,9756
rdh_top,bench_slice_virus_start_ns,9533
rdh_top,bench_top_virus_end_ns,7476
rdh_top,bench_top_virus_start_ns,2607
rdh_top,cell_area_um2,5862.24
rdh_top,core_area_um2,24194.2
rdh_top,die_area_um2,202629
rdh_top,excepted_endpoints,836
rdh_top,exceptions,9
rdh_top,hold_slack_ns,0.011121
rdh_top,max_delays_ns,1
rdh_top,period_ns,1
rdh_top,power_mw,269.972
rdh_top,setup_slack_ns,0.061444
rdh_top,synth_cells,21896
rdh_top,timed_endpoints,43138
rdh_top,wire_length_um,492182
rdh_top-1200,bench_detection_rate_pct,100
rdh_top-1200,bench_idle_worst_cycles,2
rdh_top-1200,bench_latency_cycles,21
rdh_top-1200,bench_one_beat_frame_cycles,16.5
rdh_top-1200,bench_peak_rate_pct,100
rdh_top-1200,bench_slice_peak_rate_pct,100
rdh_top-1200,bench_slice_virus_end_ns,8144
rdh_top-1200,bench_slice_virus_start_ns,7958
rdh_top-1200,bench_top_virus_end_ns,6243
rdh_top-1200,bench_top_virus_start_ns,2182
rdh_top-1200,cell_area_um2,5977.17
rdh_top-1200,core_area_um2,24194.2
rdh_top-1200,die_area_um2,202629
rdh_top-1200,excepted_endpoints,836
rdh_top-1200,exceptions,9
rdh_top-1200,hold_slack_ns,0.006172
rdh_top-1200,max_delays_ns,0.833
rdh_top-1200,period_ns,0.833
rdh_top-1200,power_mw,320.247
rdh_top-1200,setup_slack_ns,0.00672
rdh_top-1200,synth_cells,21836
rdh_top-1200,timed_endpoints,43138
rdh_top-1200,wire_length_um,507965
rdh_top-eco1,bench_detection_rate_pct,100
rdh_top-eco1,bench_idle_worst_cycles,2
rdh_top-eco1,bench_latency_cycles,21
rdh_top-eco1,bench_one_beat_frame_cycles,16.5
rdh_top-eco1,bench_peak_rate_pct,100
rdh_top-eco1,bench_slice_peak_rate_pct,100
rdh_top-eco1,bench_slice_virus_end_ns,9756
rdh_top-eco1,bench_slice_virus_start_ns,9533
rdh_top-eco1,bench_top_virus_end_ns,7476
rdh_top-eco1,bench_top_virus_start_ns,2607
rdh_top-eco1,cell_area_um2,5863.99
rdh_top-eco1,core_area_um2,24194.2
rdh_top-eco1,die_area_um2,202629
rdh_top-eco1,excepted_endpoints,836
rdh_top-eco1,exceptions,9
rdh_top-eco1,hold_slack_ns,0.011247
rdh_top-eco1,max_delays_ns,1
rdh_top-eco1,period_ns,1
rdh_top-eco1,power_mw,269.975
rdh_top-eco1,setup_slack_ns,0.043538
rdh_top-eco1,synth_cells,21880
rdh_top-eco1,timed_endpoints,43138
rdh_top-eco1,wire_length_um,493178
