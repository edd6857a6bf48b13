name,figure,value
hhd_part,bench_updates_per_cycle,4
hhd_part,cell_area_um2,12187.6
hhd_part,core_area_um2,31535.7
hhd_part,die_area_um2,31535.7
hhd_part,excepted_endpoints,8
hhd_part,exceptions,6
hhd_part,hold_slack_ns,0.008483
hhd_part,max_delays_ns,0.2856
hhd_part,period_ns,0.714
hhd_part,power_mw,130.428
hhd_part,setup_slack_ns,0.006786
hhd_part,synth_cells,51470
hhd_part,timed_endpoints,54914
hhd_part,wire_length_um,608739
hhd_top,bench_updates_per_cycle,4
hhd_top,cell_area_um2,16253.2
hhd_top,core_area_um2,167054
hhd_top,die_area_um2,167054
hhd_top,excepted_endpoints,32
hhd_top,exceptions,6
hhd_top,hold_slack_ns,0.009061
hhd_top,max_delays_ns,0.714
hhd_top,period_ns,0.714
hhd_top,power_mw,580.914
hhd_top,setup_slack_ns,-0.02316
hhd_top,synth_cells,64077
hhd_top,timed_endpoints,68601
hhd_top,updates_per_ns,5.60224
hhd_top,wire_length_um,712435
