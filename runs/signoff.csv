name,figure,value
hhd_part,bench_updates_per_cycle,4
hhd_part,cell_area_um2,12865.8
hhd_part,core_area_um2,29586.4
hhd_part,die_area_um2,29586.4
hhd_part,excepted_endpoints,8
hhd_part,exceptions,6
hhd_part,hold_slack_ns,0.004359
hhd_part,max_delays_ns,0.2856
hhd_part,period_ns,0.714
hhd_part,power_mw,125.251
hhd_part,setup_slack_ns,0.009906
hhd_part,synth_cells,58299
hhd_part,timed_endpoints,54882
hhd_part,wire_length_um,592295
hhd_top,bench_updates_per_cycle,4
hhd_top,cell_area_um2,16164.3
hhd_top,core_area_um2,165974
hhd_top,die_area_um2,165974
hhd_top,excepted_endpoints,32
hhd_top,exceptions,6
hhd_top,hold_slack_ns,-0.000609
hhd_top,max_delays_ns,0.714
hhd_top,period_ns,0.714
hhd_top,power_mw,566.283
hhd_top,setup_slack_ns,-0.000522
hhd_top,synth_cells,64106
hhd_top,timed_endpoints,68610
hhd_top,updates_per_ns,5.60224
hhd_top,wire_length_um,691855
