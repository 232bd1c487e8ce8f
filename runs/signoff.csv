name,figure,value
evb_top,bench_cycles_per_event,10
evb_top,bench_latency_cycles,17
evb_top,cell_area_um2,115222
evb_top,core_area_um2,4.44226e+06
evb_top,die_area_um2,4.49974e+06
evb_top,excepted_endpoints,202
evb_top,exceptions,11
evb_top,hold_slack_ns,-4.62167
evb_top,max_delays_ns,45
evb_top,period_ns,12.5
evb_top,setup_slack_ns,0.724806
evb_top,synth_cells,8563
evb_top,timed_endpoints,13179
evb_top,wire_length_um,714875
