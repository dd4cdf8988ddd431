name,figure,value
unimak_lane,bench_cycles_per_group,4.016
unimak_lane,bench_first_beat_cycles,13
unimak_lane,cell_area_um2,1681.6
unimak_lane,core_area_um2,2326.97
unimak_lane,die_area_um2,2434.2
unimak_lane,excepted_endpoints,376
unimak_lane,exceptions,15
unimak_lane,hold_slack_ns,0.005778
unimak_lane,max_delays_ns,1.7
unimak_lane,period_ns,0.94117
unimak_lane,power_mw,1.63249
unimak_lane,setup_slack_ns,0.094253
unimak_lane,synth_cells,7951
unimak_lane,timed_endpoints,10658
unimak_lane,wire_length_um,47166.2
