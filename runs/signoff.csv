name,figure,value
hhd_part,bench_updates_per_cycle,4
hhd_part,cell_area_um2,11228.6
hhd_part,core_area_um2,29858.7
hhd_part,die_area_um2,29858.7
hhd_part,excepted_endpoints,8
hhd_part,exceptions,6
hhd_part,hold_slack_ns,0.009051
hhd_part,max_delays_ns,0.2856
hhd_part,period_ns,0.714
hhd_part,power_mw,178.28
hhd_part,setup_slack_ns,0.014852
hhd_part,synth_cells,45451
hhd_part,timed_endpoints,51052
hhd_part,wire_length_um,560438
hhd_top,bench_updates_per_cycle,4
hhd_top,cell_area_um2,15927.7
hhd_top,core_area_um2,159571
hhd_top,die_area_um2,159571
hhd_top,excepted_endpoints,32
hhd_top,exceptions,6
hhd_top,hold_slack_ns,0.003419
hhd_top,max_delays_ns,0.714
hhd_top,period_ns,0.714
hhd_top,power_mw,799.427
hhd_top,setup_slack_ns,0.005321
hhd_top,synth_cells,64179
hhd_top,timed_endpoints,68549
hhd_top,updates_per_ns,5.60224
hhd_top,wire_length_um,670849
