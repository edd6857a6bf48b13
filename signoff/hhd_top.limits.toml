# wukari-hhd block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["rpt_valid", "rpt_data"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["rpt_ready"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5
clock_slew_ps = 35

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "updates_per_ns"
value = "bench_updates_per_cycle / period_ns"
min = 5.6

[[goal]]
figure = "die_area_um2"
max = 159600
