name,figure,value
evb_band,bench_cycles_per_event,10
evb_band,bench_latency_cycles,18
evb_band,cell_area_um2,265675
evb_band,core_area_um2,502682
evb_band,die_area_um2,517376
evb_band,excepted_endpoints,296
evb_band,exceptions,8
evb_band,hold_slack_ns,0.023101
evb_band,max_delays_ns,12.5
evb_band,period_ns,12.5
evb_band,power_mw,23.6705
evb_band,setup_slack_ns,0.268431
evb_band,synth_cells,27507
evb_band,timed_endpoints,19638
evb_band,wire_length_um,1.35521e+06
evb_top,bench_cycles_per_event,10
evb_top,bench_latency_cycles,18
evb_top,cell_area_um2,121692
evb_top,core_area_um2,4.51284e+06
evb_top,die_area_um2,4.57104e+06
evb_top,excepted_endpoints,202
evb_top,exceptions,11
evb_top,hold_slack_ns,0.084239
evb_top,max_delays_ns,45
evb_top,period_ns,12.5
evb_top,power_mw,130.055
evb_top,setup_slack_ns,0.488477
evb_top,synth_cells,8629
evb_top,timed_endpoints,13179
evb_top,wire_length_um,752347
evb_top_eco1,bench_cycles_per_event,10
evb_top_eco1,bench_latency_cycles,18
evb_top_eco1,cell_area_um2,121692
evb_top_eco1,core_area_um2,4.51284e+06
evb_top_eco1,die_area_um2,4.57104e+06
evb_top_eco1,excepted_endpoints,202
evb_top_eco1,exceptions,11
evb_top_eco1,hold_slack_ns,0.084847
evb_top_eco1,max_delays_ns,45
evb_top_eco1,period_ns,12.5
evb_top_eco1,power_mw,130.057
evb_top_eco1,setup_slack_ns,0.488507
evb_top_eco1,synth_cells,8849
evb_top_eco1,timed_endpoints,13179
evb_top_eco1,wire_length_um,753037
