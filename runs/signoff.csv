name,figure,value
hhd_part,bench_updates_per_cycle,4
hhd_part,cell_area_um2,14850.4
hhd_part,core_area_um2,34213.8
hhd_part,die_area_um2,34213.8
hhd_part,excepted_endpoints,8
hhd_part,exceptions,6
hhd_part,hold_slack_ns,0.007494
hhd_part,max_delays_ns,0.2856
hhd_part,period_ns,0.714
hhd_part,power_mw,140.904
hhd_part,setup_slack_ns,0.001457
hhd_part,synth_cells,67287
hhd_part,timed_endpoints,62512
hhd_part,wire_length_um,679928
hhd_top,bench_updates_per_cycle,4
hhd_top,cell_area_um2,16391.9
hhd_top,core_area_um2,188229
hhd_top,die_area_um2,188229
hhd_top,excepted_endpoints,32
hhd_top,exceptions,6
hhd_top,hold_slack_ns,0.000279
hhd_top,max_delays_ns,0.714
hhd_top,period_ns,0.714
hhd_top,power_mw,623.357
hhd_top,setup_slack_ns,0.005477
hhd_top,synth_cells,64106
hhd_top,timed_endpoints,68610
hhd_top,updates_per_ns,5.60224
hhd_top,wire_length_um,698513
