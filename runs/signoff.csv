name,figure,value
ohp_port,bench_cycles,17529
ohp_port,bench_latency_over_skew_cycles,8
ohp_port,bench_payload_words_per_cycle,25.387
ohp_port,bench_power_from_ns,6988
ohp_port,bench_power_to_ns,11616
ohp_port,bench_shift_cycles,2000
ohp_port,cell_area_um2,6498.44
ohp_port,core_area_um2,16656.8
ohp_port,die_area_um2,16953.6
ohp_port,excepted_endpoints,80
ohp_port,exceptions,8
ohp_port,hold_slack_ns,-0.012605
ohp_port,max_delays_ns,5
ohp_port,period_ns,0.968
ohp_port,power_mw,87.4218
ohp_port,setup_slack_ns,-0.037599
ohp_port,synth_cells,35210
ohp_port,timed_endpoints,36154
ohp_port,wire_length_um,366049
ohp_port-func,bench_cycles,18720
ohp_port-func,bench_latency_over_skew_cycles,8
ohp_port-func,bench_payload_words_per_cycle,25.387
ohp_port-func,bench_power_from_ns,6988
ohp_port-func,bench_power_to_ns,11616
ohp_port-func,bench_shift_cycles,2000
ohp_port-func,cell_area_um2,6757.9
ohp_port-func,core_area_um2,16656.8
ohp_port-func,die_area_um2,16953.6
ohp_port-func,excepted_endpoints,80
ohp_port-func,exceptions,8
ohp_port-func,hold_slack_ns,0.005959
ohp_port-func,max_delays_ns,5
ohp_port-func,period_ns,0.968
ohp_port-func,power_mw,37.4513
ohp_port-func,setup_slack_ns,0.006173
ohp_port-func,synth_cells,34965
ohp_port-func,timed_endpoints,36574
ohp_port-func,wire_length_um,394760
ohp_port-shift,bench_cycles,18720
ohp_port-shift,bench_latency_over_skew_cycles,8
ohp_port-shift,bench_payload_words_per_cycle,25.387
ohp_port-shift,bench_power_from_ns,92
ohp_port-shift,bench_power_to_ns,10040
ohp_port-shift,bench_shift_cycles,2000
ohp_port-shift,cell_area_um2,6757.9
ohp_port-shift,core_area_um2,16656.8
ohp_port-shift,die_area_um2,16953.6
ohp_port-shift,excepted_endpoints,80
ohp_port-shift,exceptions,8
ohp_port-shift,hold_slack_ns,0.005959
ohp_port-shift,max_delays_ns,5
ohp_port-shift,period_ns,0.968
ohp_port-shift,power_mw,24.1458
ohp_port-shift,setup_slack_ns,0.006173
ohp_port-shift,synth_cells,34965
ohp_port-shift,timed_endpoints,36574
ohp_port-shift,wire_length_um,394760
ohp_top-func,bench_cycles,18720
ohp_top-func,bench_latency_over_skew_cycles,8
ohp_top-func,bench_payload_words_per_cycle,25.387
ohp_top-func,bench_power_from_ns,6988
ohp_top-func,bench_power_to_ns,11616
ohp_top-func,bench_shift_cycles,2000
ohp_top-func,cell_area_um2,6999.84
ohp_top-func,core_area_um2,160891
ohp_top-func,die_area_um2,160997
ohp_top-func,hold_slack_ns,-0.000351
ohp_top-func,period_ns,0.968
ohp_top-func,power_mw,315.72
ohp_top-func,setup_slack_ns,0.006568
ohp_top-func,synth_cells,31281
ohp_top-func,wire_length_um,450391
ohp_top-shift,bench_cycles,17529
ohp_top-shift,bench_latency_over_skew_cycles,8
ohp_top-shift,bench_payload_words_per_cycle,25.387
ohp_top-shift,bench_power_from_ns,92
ohp_top-shift,bench_power_to_ns,10040
ohp_top-shift,bench_shift_cycles,2000
