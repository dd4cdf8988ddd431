name,figure,value
unimak_lane,bench_cycles_per_group,4.016
unimak_lane,bench_first_beat_cycles,13
unimak_lane,cell_area_um2,1668.99
unimak_lane,core_area_um2,2320.84
unimak_lane,die_area_um2,2429.53
unimak_lane,excepted_endpoints,376
unimak_lane,exceptions,15
unimak_lane,hold_slack_ns,0.007957
unimak_lane,max_delays_ns,1.7
unimak_lane,period_ns,0.94117
unimak_lane,power_mw,1.64578
unimak_lane,setup_slack_ns,0.098644
unimak_lane,synth_cells,7951
unimak_lane,timed_endpoints,10658
unimak_lane,wire_length_um,47666.7
unimak_pcs,bench_cycles_per_group,4.016
unimak_pcs,bench_first_beat_cycles,13
unimak_pcs,cell_area_um2,4270.35
unimak_pcs,core_area_um2,31623.8
unimak_pcs,die_area_um2,32166.5
unimak_pcs,excepted_endpoints,170
unimak_pcs,exceptions,16
unimak_pcs,hold_slack_ns,0.005805
unimak_pcs,max_delays_ns,2.3
unimak_pcs,period_ns,0.94117
unimak_pcs,power_mw,38.2582
unimak_pcs,setup_slack_ns,0.004236
unimak_pcs,synth_cells,23636
unimak_pcs,timed_endpoints,23357
unimak_pcs,wire_length_um,405015
