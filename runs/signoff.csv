name,figure,value
hhd_part,bench_updates_per_cycle,4
hhd_part,cell_area_um2,12543.3
hhd_part,core_area_um2,31535.7
hhd_part,die_area_um2,31535.7
hhd_part,excepted_endpoints,8
hhd_part,exceptions,6
hhd_part,hold_slack_ns,0.002443
hhd_part,max_delays_ns,0.2856
hhd_part,period_ns,0.714
hhd_part,power_mw,134.056
hhd_part,setup_slack_ns,0.002836
hhd_part,synth_cells,51533
hhd_part,timed_endpoints,54914
hhd_part,wire_length_um,635278
hhd_top,bench_updates_per_cycle,4
hhd_top,cell_area_um2,15933.4
hhd_top,core_area_um2,167054
hhd_top,die_area_um2,167054
hhd_top,excepted_endpoints,32
hhd_top,exceptions,6
hhd_top,hold_slack_ns,0.003483
hhd_top,max_delays_ns,0.714
hhd_top,period_ns,0.714
hhd_top,power_mw,595.236
hhd_top,setup_slack_ns,0.02337
hhd_top,synth_cells,64077
hhd_top,timed_endpoints,68601
hhd_top,updates_per_ns,5.60224
hhd_top,wire_length_um,654994
