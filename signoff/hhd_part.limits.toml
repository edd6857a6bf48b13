# wukari-hhd heavy partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 136000

[timing]
max_slew_ns = 0.060

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 1.0
clock_slew_ps = 35

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 29860
