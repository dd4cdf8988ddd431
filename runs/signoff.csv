name,figure,value
unimak_lane,bench_cycles_per_group,4.016
unimak_lane,bench_first_beat_cycles,15
unimak_lane,cell_area_um2,1667.51
unimak_lane,core_area_um2,2298.74
unimak_lane,die_area_um2,2406.83
unimak_lane,excepted_endpoints,376
unimak_lane,exceptions,15
unimak_lane,hold_slack_ns,0.006425
unimak_lane,max_delays_ns,1.7
unimak_lane,period_ns,0.94117
unimak_lane,power_mw,1.64377
unimak_lane,setup_slack_ns,0.087279
unimak_lane,synth_cells,7931
unimak_lane,timed_endpoints,10662
unimak_lane,wire_length_um,47750.1
unimak_pcs,bench_cycles_per_group,4.016
unimak_pcs,bench_first_beat_cycles,15
unimak_pcs,cell_area_um2,4221.2
unimak_pcs,core_area_um2,31393
unimak_pcs,die_area_um2,31935.1
unimak_pcs,excepted_endpoints,170
unimak_pcs,exceptions,16
unimak_pcs,hold_slack_ns,0.005532
unimak_pcs,max_delays_ns,2.2
unimak_pcs,period_ns,0.94117
unimak_pcs,power_mw,38.0919
unimak_pcs,setup_slack_ns,0.037081
unimak_pcs,synth_cells,23802
unimak_pcs,timed_endpoints,23319
unimak_pcs,wire_length_um,380504
