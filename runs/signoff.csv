name,figure,value
loop_canceller,bench_bus_latency_cycles,2
loop_canceller,bench_cycles_per_sample,16
loop_canceller,bench_sample_latency_cycles,3
loop_canceller,bench_tap_update_cycles,59953
loop_canceller,bench_taps,32
loop_canceller,cell_area_um2,657350
loop_canceller,core_area_um2,2.22531e+06
loop_canceller,die_area_um2,2.29695e+06
loop_canceller,excepted_endpoints,13682
loop_canceller,exceptions,10
loop_canceller,hold_slack_ns,0.096238
loop_canceller,max_delays_ns,7.5
loop_canceller,period_ns,7.5
loop_canceller,power_mw,43.7566
loop_canceller,setup_slack_ns,0.141894
loop_canceller,synth_cells,30048
loop_canceller,tap_update_margin_cycles,1951
loop_canceller,timed_endpoints,31520
loop_canceller,wire_length_um,3.02309e+06
loop_canceller_clip_count,bench_bus_latency_cycles,2
loop_canceller_clip_count,bench_cycles_per_sample,16
loop_canceller_clip_count,bench_sample_latency_cycles,3
loop_canceller_clip_count,bench_tap_update_cycles,59953
loop_canceller_clip_count,bench_taps,32
loop_canceller_clip_count,cell_area_um2,660440
loop_canceller_clip_count,core_area_um2,2.22531e+06
loop_canceller_clip_count,die_area_um2,2.29695e+06
loop_canceller_clip_count,excepted_endpoints,13780
loop_canceller_clip_count,exceptions,10
loop_canceller_clip_count,hold_slack_ns,0.079068
loop_canceller_clip_count,max_delays_ns,7.5
loop_canceller_clip_count,period_ns,7.5
loop_canceller_clip_count,power_mw,44.0115
loop_canceller_clip_count,setup_slack_ns,0.145134
loop_canceller_clip_count,synth_cells,30123
loop_canceller_clip_count,tap_update_margin_cycles,1951
loop_canceller_clip_count,timed_endpoints,31622
loop_canceller_clip_count,wire_length_um,3.06099e+06
loop_canceller_read_clear,bench_bus_latency_cycles,2
loop_canceller_read_clear,bench_cycles_per_sample,16
loop_canceller_read_clear,bench_sample_latency_cycles,3
loop_canceller_read_clear,bench_tap_update_cycles,59953
loop_canceller_read_clear,bench_taps,32
loop_canceller_read_clear,cell_area_um2,678230
loop_canceller_read_clear,core_area_um2,2.22531e+06
loop_canceller_read_clear,die_area_um2,2.29695e+06
loop_canceller_read_clear,excepted_endpoints,13780
loop_canceller_read_clear,exceptions,10
loop_canceller_read_clear,hold_slack_ns,0.073934
loop_canceller_read_clear,max_delays_ns,7.5
loop_canceller_read_clear,period_ns,7.5
loop_canceller_read_clear,power_mw,44.037
loop_canceller_read_clear,setup_slack_ns,0.145093
loop_canceller_read_clear,synth_cells,30234
loop_canceller_read_clear,tap_update_margin_cycles,1951
loop_canceller_read_clear,timed_endpoints,31622
loop_canceller_read_clear,wire_length_um,3.07785e+06
loop_canceller_spares,bench_bus_latency_cycles,2
loop_canceller_spares,bench_cycles_per_sample,16
loop_canceller_spares,bench_sample_latency_cycles,3
loop_canceller_spares,bench_tap_update_cycles,59953
loop_canceller_spares,bench_taps,32
loop_canceller_spares,cell_area_um2,678230
loop_canceller_spares,core_area_um2,2.22531e+06
loop_canceller_spares,die_area_um2,2.29695e+06
loop_canceller_spares,excepted_endpoints,13780
loop_canceller_spares,exceptions,10
loop_canceller_spares,hold_slack_ns,0.079103
loop_canceller_spares,max_delays_ns,7.5
loop_canceller_spares,period_ns,7.5
loop_canceller_spares,power_mw,44.0227
loop_canceller_spares,setup_slack_ns,0.145123
loop_canceller_spares,synth_cells,30123
loop_canceller_spares,tap_update_margin_cycles,1951
loop_canceller_spares,timed_endpoints,31622
loop_canceller_spares,wire_length_um,3.07362e+06
loop_canceller_t48,bench_bus_latency_cycles,2
loop_canceller_t48,bench_cycles_per_sample,16
loop_canceller_t48,bench_sample_latency_cycles,3
loop_canceller_t48,bench_tap_update_cycles,89920
loop_canceller_t48,bench_taps,48
loop_canceller_t48,cell_area_um2,808125
loop_canceller_t48,core_area_um2,2.51976e+06
loop_canceller_t48,die_area_um2,2.59596e+06
loop_canceller_t48,excepted_endpoints,17240
loop_canceller_t48,exceptions,12
loop_canceller_t48,hold_slack_ns,0.097528
loop_canceller_t48,max_delays_ns,7.5
loop_canceller_t48,period_ns,7.5
loop_canceller_t48,power_mw,51.5467
loop_canceller_t48,setup_slack_ns,0.778244
loop_canceller_t48,synth_cells,35833
loop_canceller_t48,tap_update_margin_cycles,1936
loop_canceller_t48,timed_endpoints,37228
loop_canceller_t48,wire_length_um,3.28022e+06
loop_canceller_fix,bench_bus_latency_cycles,2
loop_canceller_fix,bench_cycles_per_sample,16
loop_canceller_fix,bench_sample_latency_cycles,3
loop_canceller_fix,bench_tap_update_cycles,59953
loop_canceller_fix,bench_taps,32
loop_canceller_fix,cell_area_um2,674893
loop_canceller_fix,core_area_um2,2.22531e+06
loop_canceller_fix,die_area_um2,2.29695e+06
loop_canceller_fix,excepted_endpoints,13792
loop_canceller_fix,exceptions,12
loop_canceller_fix,hold_slack_ns,0.095065
loop_canceller_fix,max_delays_ns,7.5
loop_canceller_fix,period_ns,7.5
loop_canceller_fix,power_mw,42.8419
loop_canceller_fix,setup_slack_ns,0.22802
loop_canceller_fix,synth_cells,30349
loop_canceller_fix,tap_update_margin_cycles,1951
loop_canceller_fix,timed_endpoints,31650
loop_canceller_fix,wire_length_um,2.77953e+06
loop_canceller_t48_fix,bench_bus_latency_cycles,2
loop_canceller_t48_fix,bench_cycles_per_sample,16
loop_canceller_t48_fix,bench_sample_latency_cycles,3
loop_canceller_t48_fix,bench_tap_update_cycles,89920
loop_canceller_t48_fix,bench_taps,48
loop_canceller_t48_fix,cell_area_um2,800450
loop_canceller_t48_fix,core_area_um2,2.51976e+06
loop_canceller_t48_fix,die_area_um2,2.59596e+06
loop_canceller_t48_fix,excepted_endpoints,17240
loop_canceller_t48_fix,exceptions,12
loop_canceller_t48_fix,hold_slack_ns,0.095653
loop_canceller_t48_fix,max_delays_ns,7.5
loop_canceller_t48_fix,period_ns,7.5
loop_canceller_t48_fix,power_mw,50.6561
loop_canceller_t48_fix,setup_slack_ns,0.214022
loop_canceller_t48_fix,synth_cells,35662
loop_canceller_t48_fix,tap_update_margin_cycles,1936
loop_canceller_t48_fix,timed_endpoints,37228
loop_canceller_t48_fix,wire_length_um,3.20713e+06
