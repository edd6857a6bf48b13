include = "signoff/hhd_top.limits.toml"
design = "design.json"
# axi_clk is divided from the core clock's source, with rising edges on every other
# rising edge of clk, and every path between the two clocks is timed
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hhd_top/synth/hhd_top.v"
def = "build/hhd_top/final/hhd_top.def"
gds = "build/hhd_top/final/hhd_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hhd_part"
# The abstract that the top was laid out with: the partition's own, with a
# window in its pin-layer obstruction at each edge pin (flow/hhd_top/partition_lef.tcl)
lef = "build/hhd_top/views/hhd_part.lef"
gds = "build/hhd_part/final/hhd_part.gds"
lib = { slow = "build/hhd_part/views/hhd_part_slow.lib", typical = "build/hhd_part/views/hhd_part_typical.lib", fast = "build/hhd_part/views/hhd_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hhd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hhd_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "writes are full 32-bit writes and the strobes are ignored (wukari-hhd interface guide, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and memory word is 32-bit aligned, so the bridge passes the word address, bits 17 to 2"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part0.rst_n", "u_part1.rst_n", "u_part2.rst_n", "u_part3.rst_n"]
modes = ["func"]
reason = "each partition takes rst_n at its pin straight into its own two-flop reset synchronizer, which the partition's sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and reaches only the top's two-flop reset synchronizer besides the partitions' pins"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "axi_rst_n is asynchronous at the port and reaches only the AXI domain's two-flop reset synchronizer"

# Bump positions, as the grid step writes them (flow/hhd_top/bumps.tcl) and
# scripts/power_sources.py copies them here: a bump of each supply every 43.2 um
# on each group of M9 straps, the ground rows half a pitch above the power rows.
# Each bump is the points where its group's M9 straps cross the same supply's M8
# straps under its 16 um pad.
[power]
workload = "test=workload +power"     # one window of full load after a warm-up (tb/hhd_tb.sv, power_window)
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 29.380, 7.000], ["M9", 29.380, 13.000], ["M9", 29.380, 49.000], ["M9", 29.380, 55.000], ["M9", 29.380, 91.000], ["M9", 29.380, 97.000], ["M9", 29.380, 133.000], ["M9", 29.380, 139.000], ["M9", 29.380, 145.000], ["M9", 33.380, 7.000], ["M9", 33.380, 13.000], ["M9", 33.380, 49.000], ["M9", 33.380, 55.000], ["M9", 33.380, 91.000], ["M9", 33.380, 97.000], ["M9", 33.380, 133.000], ["M9", 33.380, 139.000], ["M9", 33.380, 145.000], ["M9", 37.380, 7.000], ["M9", 37.380, 13.000], ["M9", 37.380, 49.000], ["M9", 37.380, 55.000], ["M9", 37.380, 91.000], ["M9", 37.380, 97.000], ["M9", 37.380, 133.000], ["M9", 37.380, 139.000], ["M9", 37.380, 145.000], ["M9", 41.380, 7.000], ["M9", 41.380, 13.000], ["M9", 41.380, 49.000], ["M9", 41.380, 55.000], ["M9", 41.380, 91.000], ["M9", 41.380, 97.000], ["M9", 41.380, 133.000], ["M9", 41.380, 139.000], ["M9", 41.380, 145.000], ["M9", 72.580, 7.000], ["M9", 72.580, 13.000], ["M9", 72.580, 49.000], ["M9", 72.580, 55.000], ["M9", 72.580, 91.000], ["M9", 72.580, 97.000], ["M9", 72.580, 133.000], ["M9", 72.580, 139.000], ["M9", 72.580, 145.000], ["M9", 76.580, 7.000], ["M9", 76.580, 13.000], ["M9", 76.580, 49.000], ["M9", 76.580, 55.000], ["M9", 76.580, 91.000], ["M9", 76.580, 97.000], ["M9", 76.580, 133.000], ["M9", 76.580, 139.000], ["M9", 76.580, 145.000], ["M9", 80.580, 7.000], ["M9", 80.580, 13.000], ["M9", 80.580, 49.000], ["M9", 80.580, 55.000], ["M9", 80.580, 91.000], ["M9", 80.580, 97.000], ["M9", 80.580, 133.000], ["M9", 80.580, 139.000], ["M9", 80.580, 145.000], ["M9", 84.580, 7.000], ["M9", 84.580, 13.000], ["M9", 84.580, 49.000], ["M9", 84.580, 55.000], ["M9", 84.580, 91.000], ["M9", 84.580, 97.000], ["M9", 84.580, 133.000], ["M9", 84.580, 139.000], ["M9", 84.580, 145.000], ["M9", 115.780, 7.000], ["M9", 115.780, 13.000], ["M9", 115.780, 49.000], ["M9", 115.780, 55.000], ["M9", 115.780, 91.000], ["M9", 115.780, 97.000], ["M9", 115.780, 133.000], ["M9", 115.780, 139.000], ["M9", 115.780, 145.000], ["M9", 119.780, 7.000], ["M9", 119.780, 13.000], ["M9", 119.780, 49.000], ["M9", 119.780, 55.000], ["M9", 119.780, 91.000], ["M9", 119.780, 97.000], ["M9", 119.780, 133.000], ["M9", 119.780, 139.000], ["M9", 119.780, 145.000], ["M9", 123.780, 7.000], ["M9", 123.780, 13.000], ["M9", 123.780, 49.000], ["M9", 123.780, 55.000], ["M9", 123.780, 91.000], ["M9", 123.780, 97.000], ["M9", 123.780, 133.000], ["M9", 123.780, 139.000], ["M9", 123.780, 145.000], ["M9", 127.780, 7.000], ["M9", 127.780, 13.000], ["M9", 127.780, 49.000], ["M9", 127.780, 55.000], ["M9", 127.780, 91.000], ["M9", 127.780, 97.000], ["M9", 127.780, 133.000], ["M9", 127.780, 139.000], ["M9", 127.780, 145.000], ["M9", 158.980, 7.000], ["M9", 158.980, 13.000], ["M9", 158.980, 49.000], ["M9", 158.980, 55.000], ["M9", 158.980, 91.000], ["M9", 158.980, 97.000], ["M9", 158.980, 133.000], ["M9", 158.980, 139.000], ["M9", 158.980, 145.000], ["M9", 162.980, 7.000], ["M9", 162.980, 13.000], ["M9", 162.980, 49.000], ["M9", 162.980, 55.000], ["M9", 162.980, 91.000], ["M9", 162.980, 97.000], ["M9", 162.980, 133.000], ["M9", 162.980, 139.000], ["M9", 162.980, 145.000], ["M9", 166.980, 7.000], ["M9", 166.980, 13.000], ["M9", 166.980, 49.000], ["M9", 166.980, 55.000], ["M9", 166.980, 91.000], ["M9", 166.980, 97.000], ["M9", 166.980, 133.000], ["M9", 166.980, 139.000], ["M9", 166.980, 145.000], ["M9", 170.980, 7.000], ["M9", 170.980, 13.000], ["M9", 170.980, 49.000], ["M9", 170.980, 55.000], ["M9", 170.980, 91.000], ["M9", 170.980, 97.000], ["M9", 170.980, 133.000], ["M9", 170.980, 139.000], ["M9", 170.980, 145.000], ["M9", 202.180, 7.000], ["M9", 202.180, 13.000], ["M9", 202.180, 49.000], ["M9", 202.180, 55.000], ["M9", 202.180, 91.000], ["M9", 202.180, 97.000], ["M9", 202.180, 133.000], ["M9", 202.180, 139.000], ["M9", 202.180, 145.000], ["M9", 206.180, 7.000], ["M9", 206.180, 13.000], ["M9", 206.180, 49.000], ["M9", 206.180, 55.000], ["M9", 206.180, 91.000], ["M9", 206.180, 97.000], ["M9", 206.180, 133.000], ["M9", 206.180, 139.000], ["M9", 206.180, 145.000], ["M9", 210.180, 7.000], ["M9", 210.180, 13.000], ["M9", 210.180, 49.000], ["M9", 210.180, 55.000], ["M9", 210.180, 91.000], ["M9", 210.180, 97.000], ["M9", 210.180, 133.000], ["M9", 210.180, 139.000], ["M9", 210.180, 145.000], ["M9", 214.180, 7.000], ["M9", 214.180, 13.000], ["M9", 214.180, 49.000], ["M9", 214.180, 55.000], ["M9", 214.180, 91.000], ["M9", 214.180, 97.000], ["M9", 214.180, 133.000], ["M9", 214.180, 139.000], ["M9", 214.180, 145.000], ["M9", 245.380, 7.000], ["M9", 245.380, 13.000], ["M9", 245.380, 49.000], ["M9", 245.380, 55.000], ["M9", 245.380, 91.000], ["M9", 245.380, 97.000], ["M9", 245.380, 133.000], ["M9", 245.380, 139.000], ["M9", 245.380, 145.000], ["M9", 249.380, 7.000], ["M9", 249.380, 13.000], ["M9", 249.380, 49.000], ["M9", 249.380, 55.000], ["M9", 249.380, 91.000], ["M9", 249.380, 97.000], ["M9", 249.380, 133.000], ["M9", 249.380, 139.000], ["M9", 249.380, 145.000], ["M9", 253.380, 7.000], ["M9", 253.380, 13.000], ["M9", 253.380, 49.000], ["M9", 253.380, 55.000], ["M9", 253.380, 91.000], ["M9", 253.380, 97.000], ["M9", 253.380, 133.000], ["M9", 253.380, 139.000], ["M9", 253.380, 145.000], ["M9", 257.380, 7.000], ["M9", 257.380, 13.000], ["M9", 257.380, 49.000], ["M9", 257.380, 55.000], ["M9", 257.380, 91.000], ["M9", 257.380, 97.000], ["M9", 257.380, 133.000], ["M9", 257.380, 139.000], ["M9", 257.380, 145.000], ["M9", 288.580, 7.000], ["M9", 288.580, 13.000], ["M9", 288.580, 49.000], ["M9", 288.580, 55.000], ["M9", 288.580, 91.000], ["M9", 288.580, 97.000], ["M9", 288.580, 133.000], ["M9", 288.580, 139.000], ["M9", 288.580, 145.000], ["M9", 292.580, 7.000], ["M9", 292.580, 13.000], ["M9", 292.580, 49.000], ["M9", 292.580, 55.000], ["M9", 292.580, 91.000], ["M9", 292.580, 97.000], ["M9", 292.580, 133.000], ["M9", 292.580, 139.000], ["M9", 292.580, 145.000], ["M9", 296.580, 7.000], ["M9", 296.580, 13.000], ["M9", 296.580, 49.000], ["M9", 296.580, 55.000], ["M9", 296.580, 91.000], ["M9", 296.580, 97.000], ["M9", 296.580, 133.000], ["M9", 296.580, 139.000], ["M9", 296.580, 145.000], ["M9", 300.580, 7.000], ["M9", 300.580, 13.000], ["M9", 300.580, 49.000], ["M9", 300.580, 55.000], ["M9", 300.580, 91.000], ["M9", 300.580, 97.000], ["M9", 300.580, 133.000], ["M9", 300.580, 139.000], ["M9", 300.580, 145.000], ["M9", 331.780, 7.000], ["M9", 331.780, 13.000], ["M9", 331.780, 49.000], ["M9", 331.780, 55.000], ["M9", 331.780, 91.000], ["M9", 331.780, 97.000], ["M9", 331.780, 133.000], ["M9", 331.780, 139.000], ["M9", 331.780, 145.000], ["M9", 335.780, 7.000], ["M9", 335.780, 13.000], ["M9", 335.780, 49.000], ["M9", 335.780, 55.000], ["M9", 335.780, 91.000], ["M9", 335.780, 97.000], ["M9", 335.780, 133.000], ["M9", 335.780, 139.000], ["M9", 335.780, 145.000], ["M9", 339.780, 7.000], ["M9", 339.780, 13.000], ["M9", 339.780, 49.000], ["M9", 339.780, 55.000], ["M9", 339.780, 91.000], ["M9", 339.780, 97.000], ["M9", 339.780, 133.000], ["M9", 339.780, 139.000], ["M9", 339.780, 145.000], ["M9", 343.780, 7.000], ["M9", 343.780, 13.000], ["M9", 343.780, 49.000], ["M9", 343.780, 55.000], ["M9", 343.780, 91.000], ["M9", 343.780, 97.000], ["M9", 343.780, 133.000], ["M9", 343.780, 139.000], ["M9", 343.780, 145.000], ["M9", 374.980, 7.000], ["M9", 374.980, 13.000], ["M9", 374.980, 49.000], ["M9", 374.980, 55.000], ["M9", 374.980, 91.000], ["M9", 374.980, 97.000], ["M9", 374.980, 133.000], ["M9", 374.980, 139.000], ["M9", 374.980, 145.000], ["M9", 378.980, 7.000], ["M9", 378.980, 13.000], ["M9", 378.980, 49.000], ["M9", 378.980, 55.000], ["M9", 378.980, 91.000], ["M9", 378.980, 97.000], ["M9", 378.980, 133.000], ["M9", 378.980, 139.000], ["M9", 378.980, 145.000], ["M9", 382.980, 7.000], ["M9", 382.980, 13.000], ["M9", 382.980, 49.000], ["M9", 382.980, 55.000], ["M9", 382.980, 91.000], ["M9", 382.980, 97.000], ["M9", 382.980, 133.000], ["M9", 382.980, 139.000], ["M9", 382.980, 145.000], ["M9", 386.980, 7.000], ["M9", 386.980, 13.000], ["M9", 386.980, 49.000], ["M9", 386.980, 55.000], ["M9", 386.980, 91.000], ["M9", 386.980, 97.000], ["M9", 386.980, 133.000], ["M9", 386.980, 139.000], ["M9", 386.980, 145.000], ["M9", 418.180, 7.000], ["M9", 418.180, 13.000], ["M9", 418.180, 49.000], ["M9", 418.180, 55.000], ["M9", 418.180, 91.000], ["M9", 418.180, 97.000], ["M9", 418.180, 133.000], ["M9", 418.180, 139.000], ["M9", 418.180, 145.000], ["M9", 422.180, 7.000], ["M9", 422.180, 13.000], ["M9", 422.180, 49.000], ["M9", 422.180, 55.000], ["M9", 422.180, 91.000], ["M9", 422.180, 97.000], ["M9", 422.180, 133.000], ["M9", 422.180, 139.000], ["M9", 422.180, 145.000], ["M9", 426.180, 7.000], ["M9", 426.180, 13.000], ["M9", 426.180, 49.000], ["M9", 426.180, 55.000], ["M9", 426.180, 91.000], ["M9", 426.180, 97.000], ["M9", 426.180, 133.000], ["M9", 426.180, 139.000], ["M9", 426.180, 145.000], ["M9", 430.180, 7.000], ["M9", 430.180, 13.000], ["M9", 430.180, 49.000], ["M9", 430.180, 55.000], ["M9", 430.180, 91.000], ["M9", 430.180, 97.000], ["M9", 430.180, 133.000], ["M9", 430.180, 139.000], ["M9", 430.180, 145.000], ["M9", 461.380, 7.000], ["M9", 461.380, 13.000], ["M9", 461.380, 49.000], ["M9", 461.380, 55.000], ["M9", 461.380, 91.000], ["M9", 461.380, 97.000], ["M9", 461.380, 133.000], ["M9", 461.380, 139.000], ["M9", 461.380, 145.000], ["M9", 465.380, 7.000], ["M9", 465.380, 13.000], ["M9", 465.380, 49.000], ["M9", 465.380, 55.000], ["M9", 465.380, 91.000], ["M9", 465.380, 97.000], ["M9", 465.380, 133.000], ["M9", 465.380, 139.000], ["M9", 465.380, 145.000], ["M9", 469.380, 7.000], ["M9", 469.380, 13.000], ["M9", 469.380, 49.000], ["M9", 469.380, 55.000], ["M9", 469.380, 91.000], ["M9", 469.380, 97.000], ["M9", 469.380, 133.000], ["M9", 469.380, 139.000], ["M9", 469.380, 145.000], ["M9", 473.380, 7.000], ["M9", 473.380, 13.000], ["M9", 473.380, 49.000], ["M9", 473.380, 55.000], ["M9", 473.380, 91.000], ["M9", 473.380, 97.000], ["M9", 473.380, 133.000], ["M9", 473.380, 139.000], ["M9", 473.380, 145.000], ["M9", 504.580, 7.000], ["M9", 504.580, 13.000], ["M9", 504.580, 49.000], ["M9", 504.580, 55.000], ["M9", 504.580, 91.000], ["M9", 504.580, 97.000], ["M9", 504.580, 133.000], ["M9", 504.580, 139.000], ["M9", 504.580, 145.000], ["M9", 508.580, 7.000], ["M9", 508.580, 13.000], ["M9", 508.580, 49.000], ["M9", 508.580, 55.000], ["M9", 508.580, 91.000], ["M9", 508.580, 97.000], ["M9", 508.580, 133.000], ["M9", 508.580, 139.000], ["M9", 508.580, 145.000], ["M9", 512.580, 7.000], ["M9", 512.580, 13.000], ["M9", 512.580, 49.000], ["M9", 512.580, 55.000], ["M9", 512.580, 91.000], ["M9", 512.580, 97.000], ["M9", 512.580, 133.000], ["M9", 512.580, 139.000], ["M9", 512.580, 145.000], ["M9", 516.580, 7.000], ["M9", 516.580, 13.000], ["M9", 516.580, 49.000], ["M9", 516.580, 55.000], ["M9", 516.580, 91.000], ["M9", 516.580, 97.000], ["M9", 516.580, 133.000], ["M9", 516.580, 139.000], ["M9", 516.580, 145.000], ["M9", 547.780, 7.000], ["M9", 547.780, 13.000], ["M9", 547.780, 49.000], ["M9", 547.780, 55.000], ["M9", 547.780, 91.000], ["M9", 547.780, 97.000], ["M9", 547.780, 133.000], ["M9", 547.780, 139.000], ["M9", 547.780, 145.000], ["M9", 551.780, 7.000], ["M9", 551.780, 13.000], ["M9", 551.780, 49.000], ["M9", 551.780, 55.000], ["M9", 551.780, 91.000], ["M9", 551.780, 97.000], ["M9", 551.780, 133.000], ["M9", 551.780, 139.000], ["M9", 551.780, 145.000], ["M9", 555.780, 7.000], ["M9", 555.780, 13.000], ["M9", 555.780, 49.000], ["M9", 555.780, 55.000], ["M9", 555.780, 91.000], ["M9", 555.780, 97.000], ["M9", 555.780, 133.000], ["M9", 555.780, 139.000], ["M9", 555.780, 145.000], ["M9", 559.780, 7.000], ["M9", 559.780, 13.000], ["M9", 559.780, 49.000], ["M9", 559.780, 55.000], ["M9", 559.780, 91.000], ["M9", 559.780, 97.000], ["M9", 559.780, 133.000], ["M9", 559.780, 139.000], ["M9", 559.780, 145.000], ["M9", 590.980, 7.000], ["M9", 590.980, 13.000], ["M9", 590.980, 49.000], ["M9", 590.980, 55.000], ["M9", 590.980, 91.000], ["M9", 590.980, 97.000], ["M9", 590.980, 133.000], ["M9", 590.980, 139.000], ["M9", 590.980, 145.000], ["M9", 594.980, 7.000], ["M9", 594.980, 13.000], ["M9", 594.980, 49.000], ["M9", 594.980, 55.000], ["M9", 594.980, 91.000], ["M9", 594.980, 97.000], ["M9", 594.980, 133.000], ["M9", 594.980, 139.000], ["M9", 594.980, 145.000], ["M9", 598.980, 7.000], ["M9", 598.980, 13.000], ["M9", 598.980, 49.000], ["M9", 598.980, 55.000], ["M9", 598.980, 91.000], ["M9", 598.980, 97.000], ["M9", 598.980, 133.000], ["M9", 598.980, 139.000], ["M9", 598.980, 145.000], ["M9", 602.980, 7.000], ["M9", 602.980, 13.000], ["M9", 602.980, 49.000], ["M9", 602.980, 55.000], ["M9", 602.980, 91.000], ["M9", 602.980, 97.000], ["M9", 602.980, 133.000], ["M9", 602.980, 139.000], ["M9", 602.980, 145.000], ["M9", 634.180, 7.000], ["M9", 634.180, 13.000], ["M9", 634.180, 49.000], ["M9", 634.180, 55.000], ["M9", 634.180, 91.000], ["M9", 634.180, 97.000], ["M9", 634.180, 133.000], ["M9", 634.180, 139.000], ["M9", 634.180, 145.000], ["M9", 638.180, 7.000], ["M9", 638.180, 13.000], ["M9", 638.180, 49.000], ["M9", 638.180, 55.000], ["M9", 638.180, 91.000], ["M9", 638.180, 97.000], ["M9", 638.180, 133.000], ["M9", 638.180, 139.000], ["M9", 638.180, 145.000], ["M9", 642.180, 7.000], ["M9", 642.180, 13.000], ["M9", 642.180, 49.000], ["M9", 642.180, 55.000], ["M9", 642.180, 91.000], ["M9", 642.180, 97.000], ["M9", 642.180, 133.000], ["M9", 642.180, 139.000], ["M9", 642.180, 145.000], ["M9", 646.180, 7.000], ["M9", 646.180, 13.000], ["M9", 646.180, 49.000], ["M9", 646.180, 55.000], ["M9", 646.180, 91.000], ["M9", 646.180, 97.000], ["M9", 646.180, 133.000], ["M9", 646.180, 139.000], ["M9", 646.180, 145.000], ["M9", 677.380, 7.000], ["M9", 677.380, 13.000], ["M9", 677.380, 49.000], ["M9", 677.380, 55.000], ["M9", 677.380, 91.000], ["M9", 677.380, 97.000], ["M9", 677.380, 133.000], ["M9", 677.380, 139.000], ["M9", 677.380, 145.000], ["M9", 681.380, 7.000], ["M9", 681.380, 13.000], ["M9", 681.380, 49.000], ["M9", 681.380, 55.000], ["M9", 681.380, 91.000], ["M9", 681.380, 97.000], ["M9", 681.380, 133.000], ["M9", 681.380, 139.000], ["M9", 681.380, 145.000], ["M9", 685.380, 7.000], ["M9", 685.380, 13.000], ["M9", 685.380, 49.000], ["M9", 685.380, 55.000], ["M9", 685.380, 91.000], ["M9", 685.380, 97.000], ["M9", 685.380, 133.000], ["M9", 685.380, 139.000], ["M9", 685.380, 145.000], ["M9", 689.380, 7.000], ["M9", 689.380, 13.000], ["M9", 689.380, 49.000], ["M9", 689.380, 55.000], ["M9", 689.380, 91.000], ["M9", 689.380, 97.000], ["M9", 689.380, 133.000], ["M9", 689.380, 139.000], ["M9", 689.380, 145.000], ["M9", 720.580, 7.000], ["M9", 720.580, 13.000], ["M9", 720.580, 49.000], ["M9", 720.580, 55.000], ["M9", 720.580, 91.000], ["M9", 720.580, 97.000], ["M9", 720.580, 133.000], ["M9", 720.580, 139.000], ["M9", 720.580, 145.000], ["M9", 724.580, 7.000], ["M9", 724.580, 13.000], ["M9", 724.580, 49.000], ["M9", 724.580, 55.000], ["M9", 724.580, 91.000], ["M9", 724.580, 97.000], ["M9", 724.580, 133.000], ["M9", 724.580, 139.000], ["M9", 724.580, 145.000], ["M9", 728.580, 7.000], ["M9", 728.580, 13.000], ["M9", 728.580, 49.000], ["M9", 728.580, 55.000], ["M9", 728.580, 91.000], ["M9", 728.580, 97.000], ["M9", 728.580, 133.000], ["M9", 728.580, 139.000], ["M9", 728.580, 145.000], ["M9", 732.580, 7.000], ["M9", 732.580, 13.000], ["M9", 732.580, 49.000], ["M9", 732.580, 55.000], ["M9", 732.580, 91.000], ["M9", 732.580, 97.000], ["M9", 732.580, 133.000], ["M9", 732.580, 139.000], ["M9", 732.580, 145.000], ["M9", 763.780, 7.000], ["M9", 763.780, 13.000], ["M9", 763.780, 49.000], ["M9", 763.780, 55.000], ["M9", 763.780, 91.000], ["M9", 763.780, 97.000], ["M9", 763.780, 133.000], ["M9", 763.780, 139.000], ["M9", 763.780, 145.000], ["M9", 767.780, 7.000], ["M9", 767.780, 13.000], ["M9", 767.780, 49.000], ["M9", 767.780, 55.000], ["M9", 767.780, 91.000], ["M9", 767.780, 97.000], ["M9", 767.780, 133.000], ["M9", 767.780, 139.000], ["M9", 767.780, 145.000], ["M9", 771.780, 7.000], ["M9", 771.780, 13.000], ["M9", 771.780, 49.000], ["M9", 771.780, 55.000], ["M9", 771.780, 91.000], ["M9", 771.780, 97.000], ["M9", 771.780, 133.000], ["M9", 771.780, 139.000], ["M9", 771.780, 145.000], ["M9", 775.780, 7.000], ["M9", 775.780, 13.000], ["M9", 775.780, 49.000], ["M9", 775.780, 55.000], ["M9", 775.780, 91.000], ["M9", 775.780, 97.000], ["M9", 775.780, 133.000], ["M9", 775.780, 139.000], ["M9", 775.780, 145.000], ["M9", 806.980, 7.000], ["M9", 806.980, 13.000], ["M9", 806.980, 49.000], ["M9", 806.980, 55.000], ["M9", 806.980, 91.000], ["M9", 806.980, 97.000], ["M9", 806.980, 133.000], ["M9", 806.980, 139.000], ["M9", 806.980, 145.000], ["M9", 810.980, 7.000], ["M9", 810.980, 13.000], ["M9", 810.980, 49.000], ["M9", 810.980, 55.000], ["M9", 810.980, 91.000], ["M9", 810.980, 97.000], ["M9", 810.980, 133.000], ["M9", 810.980, 139.000], ["M9", 810.980, 145.000], ["M9", 814.980, 7.000], ["M9", 814.980, 13.000], ["M9", 814.980, 49.000], ["M9", 814.980, 55.000], ["M9", 814.980, 91.000], ["M9", 814.980, 97.000], ["M9", 814.980, 133.000], ["M9", 814.980, 139.000], ["M9", 814.980, 145.000], ["M9", 818.980, 7.000], ["M9", 818.980, 13.000], ["M9", 818.980, 49.000], ["M9", 818.980, 55.000], ["M9", 818.980, 91.000], ["M9", 818.980, 97.000], ["M9", 818.980, 133.000], ["M9", 818.980, 139.000], ["M9", 818.980, 145.000], ["M9", 850.180, 7.000], ["M9", 850.180, 13.000], ["M9", 850.180, 49.000], ["M9", 850.180, 55.000], ["M9", 850.180, 91.000], ["M9", 850.180, 97.000], ["M9", 850.180, 133.000], ["M9", 850.180, 139.000], ["M9", 850.180, 145.000], ["M9", 854.180, 7.000], ["M9", 854.180, 13.000], ["M9", 854.180, 49.000], ["M9", 854.180, 55.000], ["M9", 854.180, 91.000], ["M9", 854.180, 97.000], ["M9", 854.180, 133.000], ["M9", 854.180, 139.000], ["M9", 854.180, 145.000], ["M9", 858.180, 7.000], ["M9", 858.180, 13.000], ["M9", 858.180, 49.000], ["M9", 858.180, 55.000], ["M9", 858.180, 91.000], ["M9", 858.180, 97.000], ["M9", 858.180, 133.000], ["M9", 858.180, 139.000], ["M9", 858.180, 145.000], ["M9", 862.180, 7.000], ["M9", 862.180, 13.000], ["M9", 862.180, 49.000], ["M9", 862.180, 55.000], ["M9", 862.180, 91.000], ["M9", 862.180, 97.000], ["M9", 862.180, 133.000], ["M9", 862.180, 139.000], ["M9", 862.180, 145.000], ["M9", 893.380, 7.000], ["M9", 893.380, 13.000], ["M9", 893.380, 49.000], ["M9", 893.380, 55.000], ["M9", 893.380, 91.000], ["M9", 893.380, 97.000], ["M9", 893.380, 133.000], ["M9", 893.380, 139.000], ["M9", 893.380, 145.000], ["M9", 897.380, 7.000], ["M9", 897.380, 13.000], ["M9", 897.380, 49.000], ["M9", 897.380, 55.000], ["M9", 897.380, 91.000], ["M9", 897.380, 97.000], ["M9", 897.380, 133.000], ["M9", 897.380, 139.000], ["M9", 897.380, 145.000], ["M9", 901.380, 7.000], ["M9", 901.380, 13.000], ["M9", 901.380, 49.000], ["M9", 901.380, 55.000], ["M9", 901.380, 91.000], ["M9", 901.380, 97.000], ["M9", 901.380, 133.000], ["M9", 901.380, 139.000], ["M9", 901.380, 145.000], ["M9", 905.380, 7.000], ["M9", 905.380, 13.000], ["M9", 905.380, 49.000], ["M9", 905.380, 55.000], ["M9", 905.380, 91.000], ["M9", 905.380, 97.000], ["M9", 905.380, 133.000], ["M9", 905.380, 139.000], ["M9", 905.380, 145.000], ["M9", 936.580, 7.000], ["M9", 936.580, 13.000], ["M9", 936.580, 49.000], ["M9", 936.580, 55.000], ["M9", 936.580, 91.000], ["M9", 936.580, 97.000], ["M9", 936.580, 133.000], ["M9", 936.580, 139.000], ["M9", 936.580, 145.000], ["M9", 940.580, 7.000], ["M9", 940.580, 13.000], ["M9", 940.580, 49.000], ["M9", 940.580, 55.000], ["M9", 940.580, 91.000], ["M9", 940.580, 97.000], ["M9", 940.580, 133.000], ["M9", 940.580, 139.000], ["M9", 940.580, 145.000], ["M9", 944.580, 7.000], ["M9", 944.580, 13.000], ["M9", 944.580, 49.000], ["M9", 944.580, 55.000], ["M9", 944.580, 91.000], ["M9", 944.580, 97.000], ["M9", 944.580, 133.000], ["M9", 944.580, 139.000], ["M9", 944.580, 145.000], ["M9", 948.580, 7.000], ["M9", 948.580, 13.000], ["M9", 948.580, 49.000], ["M9", 948.580, 55.000], ["M9", 948.580, 91.000], ["M9", 948.580, 97.000], ["M9", 948.580, 133.000], ["M9", 948.580, 139.000], ["M9", 948.580, 145.000], ["M9", 979.780, 7.000], ["M9", 979.780, 13.000], ["M9", 979.780, 49.000], ["M9", 979.780, 55.000], ["M9", 979.780, 91.000], ["M9", 979.780, 97.000], ["M9", 979.780, 133.000], ["M9", 979.780, 139.000], ["M9", 979.780, 145.000], ["M9", 983.780, 7.000], ["M9", 983.780, 13.000], ["M9", 983.780, 49.000], ["M9", 983.780, 55.000], ["M9", 983.780, 91.000], ["M9", 983.780, 97.000], ["M9", 983.780, 133.000], ["M9", 983.780, 139.000], ["M9", 983.780, 145.000], ["M9", 987.780, 7.000], ["M9", 987.780, 13.000], ["M9", 987.780, 49.000], ["M9", 987.780, 55.000], ["M9", 987.780, 91.000], ["M9", 987.780, 97.000], ["M9", 987.780, 133.000], ["M9", 987.780, 139.000], ["M9", 987.780, 145.000], ["M9", 991.780, 7.000], ["M9", 991.780, 13.000], ["M9", 991.780, 49.000], ["M9", 991.780, 55.000], ["M9", 991.780, 91.000], ["M9", 991.780, 97.000], ["M9", 991.780, 133.000], ["M9", 991.780, 139.000], ["M9", 991.780, 145.000]]
sources.VSS = [["M9", 7.780, 22.000], ["M9", 7.780, 28.000], ["M9", 7.780, 34.000], ["M9", 7.780, 70.000], ["M9", 7.780, 76.000], ["M9", 7.780, 112.000], ["M9", 7.780, 118.000], ["M9", 7.780, 154.000], ["M9", 7.780, 160.000], ["M9", 11.780, 22.000], ["M9", 11.780, 28.000], ["M9", 11.780, 34.000], ["M9", 11.780, 70.000], ["M9", 11.780, 76.000], ["M9", 11.780, 112.000], ["M9", 11.780, 118.000], ["M9", 11.780, 154.000], ["M9", 11.780, 160.000], ["M9", 15.780, 22.000], ["M9", 15.780, 28.000], ["M9", 15.780, 34.000], ["M9", 15.780, 70.000], ["M9", 15.780, 76.000], ["M9", 15.780, 112.000], ["M9", 15.780, 118.000], ["M9", 15.780, 154.000], ["M9", 15.780, 160.000], ["M9", 19.780, 22.000], ["M9", 19.780, 28.000], ["M9", 19.780, 34.000], ["M9", 19.780, 70.000], ["M9", 19.780, 76.000], ["M9", 19.780, 112.000], ["M9", 19.780, 118.000], ["M9", 19.780, 154.000], ["M9", 19.780, 160.000], ["M9", 50.980, 22.000], ["M9", 50.980, 28.000], ["M9", 50.980, 34.000], ["M9", 50.980, 70.000], ["M9", 50.980, 76.000], ["M9", 50.980, 112.000], ["M9", 50.980, 118.000], ["M9", 50.980, 154.000], ["M9", 50.980, 160.000], ["M9", 54.980, 22.000], ["M9", 54.980, 28.000], ["M9", 54.980, 34.000], ["M9", 54.980, 70.000], ["M9", 54.980, 76.000], ["M9", 54.980, 112.000], ["M9", 54.980, 118.000], ["M9", 54.980, 154.000], ["M9", 54.980, 160.000], ["M9", 58.980, 22.000], ["M9", 58.980, 28.000], ["M9", 58.980, 34.000], ["M9", 58.980, 70.000], ["M9", 58.980, 76.000], ["M9", 58.980, 112.000], ["M9", 58.980, 118.000], ["M9", 58.980, 154.000], ["M9", 58.980, 160.000], ["M9", 62.980, 22.000], ["M9", 62.980, 28.000], ["M9", 62.980, 34.000], ["M9", 62.980, 70.000], ["M9", 62.980, 76.000], ["M9", 62.980, 112.000], ["M9", 62.980, 118.000], ["M9", 62.980, 154.000], ["M9", 62.980, 160.000], ["M9", 94.180, 22.000], ["M9", 94.180, 28.000], ["M9", 94.180, 34.000], ["M9", 94.180, 70.000], ["M9", 94.180, 76.000], ["M9", 94.180, 112.000], ["M9", 94.180, 118.000], ["M9", 94.180, 154.000], ["M9", 94.180, 160.000], ["M9", 98.180, 22.000], ["M9", 98.180, 28.000], ["M9", 98.180, 34.000], ["M9", 98.180, 70.000], ["M9", 98.180, 76.000], ["M9", 98.180, 112.000], ["M9", 98.180, 118.000], ["M9", 98.180, 154.000], ["M9", 98.180, 160.000], ["M9", 102.180, 22.000], ["M9", 102.180, 28.000], ["M9", 102.180, 34.000], ["M9", 102.180, 70.000], ["M9", 102.180, 76.000], ["M9", 102.180, 112.000], ["M9", 102.180, 118.000], ["M9", 102.180, 154.000], ["M9", 102.180, 160.000], ["M9", 106.180, 22.000], ["M9", 106.180, 28.000], ["M9", 106.180, 34.000], ["M9", 106.180, 70.000], ["M9", 106.180, 76.000], ["M9", 106.180, 112.000], ["M9", 106.180, 118.000], ["M9", 106.180, 154.000], ["M9", 106.180, 160.000], ["M9", 137.380, 22.000], ["M9", 137.380, 28.000], ["M9", 137.380, 34.000], ["M9", 137.380, 70.000], ["M9", 137.380, 76.000], ["M9", 137.380, 112.000], ["M9", 137.380, 118.000], ["M9", 137.380, 154.000], ["M9", 137.380, 160.000], ["M9", 141.380, 22.000], ["M9", 141.380, 28.000], ["M9", 141.380, 34.000], ["M9", 141.380, 70.000], ["M9", 141.380, 76.000], ["M9", 141.380, 112.000], ["M9", 141.380, 118.000], ["M9", 141.380, 154.000], ["M9", 141.380, 160.000], ["M9", 145.380, 22.000], ["M9", 145.380, 28.000], ["M9", 145.380, 34.000], ["M9", 145.380, 70.000], ["M9", 145.380, 76.000], ["M9", 145.380, 112.000], ["M9", 145.380, 118.000], ["M9", 145.380, 154.000], ["M9", 145.380, 160.000], ["M9", 149.380, 22.000], ["M9", 149.380, 28.000], ["M9", 149.380, 34.000], ["M9", 149.380, 70.000], ["M9", 149.380, 76.000], ["M9", 149.380, 112.000], ["M9", 149.380, 118.000], ["M9", 149.380, 154.000], ["M9", 149.380, 160.000], ["M9", 180.580, 22.000], ["M9", 180.580, 28.000], ["M9", 180.580, 34.000], ["M9", 180.580, 70.000], ["M9", 180.580, 76.000], ["M9", 180.580, 112.000], ["M9", 180.580, 118.000], ["M9", 180.580, 154.000], ["M9", 180.580, 160.000], ["M9", 184.580, 22.000], ["M9", 184.580, 28.000], ["M9", 184.580, 34.000], ["M9", 184.580, 70.000], ["M9", 184.580, 76.000], ["M9", 184.580, 112.000], ["M9", 184.580, 118.000], ["M9", 184.580, 154.000], ["M9", 184.580, 160.000], ["M9", 188.580, 22.000], ["M9", 188.580, 28.000], ["M9", 188.580, 34.000], ["M9", 188.580, 70.000], ["M9", 188.580, 76.000], ["M9", 188.580, 112.000], ["M9", 188.580, 118.000], ["M9", 188.580, 154.000], ["M9", 188.580, 160.000], ["M9", 192.580, 22.000], ["M9", 192.580, 28.000], ["M9", 192.580, 34.000], ["M9", 192.580, 70.000], ["M9", 192.580, 76.000], ["M9", 192.580, 112.000], ["M9", 192.580, 118.000], ["M9", 192.580, 154.000], ["M9", 192.580, 160.000], ["M9", 223.780, 22.000], ["M9", 223.780, 28.000], ["M9", 223.780, 34.000], ["M9", 223.780, 70.000], ["M9", 223.780, 76.000], ["M9", 223.780, 112.000], ["M9", 223.780, 118.000], ["M9", 223.780, 154.000], ["M9", 223.780, 160.000], ["M9", 227.780, 22.000], ["M9", 227.780, 28.000], ["M9", 227.780, 34.000], ["M9", 227.780, 70.000], ["M9", 227.780, 76.000], ["M9", 227.780, 112.000], ["M9", 227.780, 118.000], ["M9", 227.780, 154.000], ["M9", 227.780, 160.000], ["M9", 231.780, 22.000], ["M9", 231.780, 28.000], ["M9", 231.780, 34.000], ["M9", 231.780, 70.000], ["M9", 231.780, 76.000], ["M9", 231.780, 112.000], ["M9", 231.780, 118.000], ["M9", 231.780, 154.000], ["M9", 231.780, 160.000], ["M9", 235.780, 22.000], ["M9", 235.780, 28.000], ["M9", 235.780, 34.000], ["M9", 235.780, 70.000], ["M9", 235.780, 76.000], ["M9", 235.780, 112.000], ["M9", 235.780, 118.000], ["M9", 235.780, 154.000], ["M9", 235.780, 160.000], ["M9", 266.980, 22.000], ["M9", 266.980, 28.000], ["M9", 266.980, 34.000], ["M9", 266.980, 70.000], ["M9", 266.980, 76.000], ["M9", 266.980, 112.000], ["M9", 266.980, 118.000], ["M9", 266.980, 154.000], ["M9", 266.980, 160.000], ["M9", 270.980, 22.000], ["M9", 270.980, 28.000], ["M9", 270.980, 34.000], ["M9", 270.980, 70.000], ["M9", 270.980, 76.000], ["M9", 270.980, 112.000], ["M9", 270.980, 118.000], ["M9", 270.980, 154.000], ["M9", 270.980, 160.000], ["M9", 274.980, 22.000], ["M9", 274.980, 28.000], ["M9", 274.980, 34.000], ["M9", 274.980, 70.000], ["M9", 274.980, 76.000], ["M9", 274.980, 112.000], ["M9", 274.980, 118.000], ["M9", 274.980, 154.000], ["M9", 274.980, 160.000], ["M9", 278.980, 22.000], ["M9", 278.980, 28.000], ["M9", 278.980, 34.000], ["M9", 278.980, 70.000], ["M9", 278.980, 76.000], ["M9", 278.980, 112.000], ["M9", 278.980, 118.000], ["M9", 278.980, 154.000], ["M9", 278.980, 160.000], ["M9", 310.180, 22.000], ["M9", 310.180, 28.000], ["M9", 310.180, 34.000], ["M9", 310.180, 70.000], ["M9", 310.180, 76.000], ["M9", 310.180, 112.000], ["M9", 310.180, 118.000], ["M9", 310.180, 154.000], ["M9", 310.180, 160.000], ["M9", 314.180, 22.000], ["M9", 314.180, 28.000], ["M9", 314.180, 34.000], ["M9", 314.180, 70.000], ["M9", 314.180, 76.000], ["M9", 314.180, 112.000], ["M9", 314.180, 118.000], ["M9", 314.180, 154.000], ["M9", 314.180, 160.000], ["M9", 318.180, 22.000], ["M9", 318.180, 28.000], ["M9", 318.180, 34.000], ["M9", 318.180, 70.000], ["M9", 318.180, 76.000], ["M9", 318.180, 112.000], ["M9", 318.180, 118.000], ["M9", 318.180, 154.000], ["M9", 318.180, 160.000], ["M9", 322.180, 22.000], ["M9", 322.180, 28.000], ["M9", 322.180, 34.000], ["M9", 322.180, 70.000], ["M9", 322.180, 76.000], ["M9", 322.180, 112.000], ["M9", 322.180, 118.000], ["M9", 322.180, 154.000], ["M9", 322.180, 160.000], ["M9", 353.380, 22.000], ["M9", 353.380, 28.000], ["M9", 353.380, 34.000], ["M9", 353.380, 70.000], ["M9", 353.380, 76.000], ["M9", 353.380, 112.000], ["M9", 353.380, 118.000], ["M9", 353.380, 154.000], ["M9", 353.380, 160.000], ["M9", 357.380, 22.000], ["M9", 357.380, 28.000], ["M9", 357.380, 34.000], ["M9", 357.380, 70.000], ["M9", 357.380, 76.000], ["M9", 357.380, 112.000], ["M9", 357.380, 118.000], ["M9", 357.380, 154.000], ["M9", 357.380, 160.000], ["M9", 361.380, 22.000], ["M9", 361.380, 28.000], ["M9", 361.380, 34.000], ["M9", 361.380, 70.000], ["M9", 361.380, 76.000], ["M9", 361.380, 112.000], ["M9", 361.380, 118.000], ["M9", 361.380, 154.000], ["M9", 361.380, 160.000], ["M9", 365.380, 22.000], ["M9", 365.380, 28.000], ["M9", 365.380, 34.000], ["M9", 365.380, 70.000], ["M9", 365.380, 76.000], ["M9", 365.380, 112.000], ["M9", 365.380, 118.000], ["M9", 365.380, 154.000], ["M9", 365.380, 160.000], ["M9", 396.580, 22.000], ["M9", 396.580, 28.000], ["M9", 396.580, 34.000], ["M9", 396.580, 70.000], ["M9", 396.580, 76.000], ["M9", 396.580, 112.000], ["M9", 396.580, 118.000], ["M9", 396.580, 154.000], ["M9", 396.580, 160.000], ["M9", 400.580, 22.000], ["M9", 400.580, 28.000], ["M9", 400.580, 34.000], ["M9", 400.580, 70.000], ["M9", 400.580, 76.000], ["M9", 400.580, 112.000], ["M9", 400.580, 118.000], ["M9", 400.580, 154.000], ["M9", 400.580, 160.000], ["M9", 404.580, 22.000], ["M9", 404.580, 28.000], ["M9", 404.580, 34.000], ["M9", 404.580, 70.000], ["M9", 404.580, 76.000], ["M9", 404.580, 112.000], ["M9", 404.580, 118.000], ["M9", 404.580, 154.000], ["M9", 404.580, 160.000], ["M9", 408.580, 22.000], ["M9", 408.580, 28.000], ["M9", 408.580, 34.000], ["M9", 408.580, 70.000], ["M9", 408.580, 76.000], ["M9", 408.580, 112.000], ["M9", 408.580, 118.000], ["M9", 408.580, 154.000], ["M9", 408.580, 160.000], ["M9", 439.780, 22.000], ["M9", 439.780, 28.000], ["M9", 439.780, 34.000], ["M9", 439.780, 70.000], ["M9", 439.780, 76.000], ["M9", 439.780, 112.000], ["M9", 439.780, 118.000], ["M9", 439.780, 154.000], ["M9", 439.780, 160.000], ["M9", 443.780, 22.000], ["M9", 443.780, 28.000], ["M9", 443.780, 34.000], ["M9", 443.780, 70.000], ["M9", 443.780, 76.000], ["M9", 443.780, 112.000], ["M9", 443.780, 118.000], ["M9", 443.780, 154.000], ["M9", 443.780, 160.000], ["M9", 447.780, 22.000], ["M9", 447.780, 28.000], ["M9", 447.780, 34.000], ["M9", 447.780, 70.000], ["M9", 447.780, 76.000], ["M9", 447.780, 112.000], ["M9", 447.780, 118.000], ["M9", 447.780, 154.000], ["M9", 447.780, 160.000], ["M9", 451.780, 22.000], ["M9", 451.780, 28.000], ["M9", 451.780, 34.000], ["M9", 451.780, 70.000], ["M9", 451.780, 76.000], ["M9", 451.780, 112.000], ["M9", 451.780, 118.000], ["M9", 451.780, 154.000], ["M9", 451.780, 160.000], ["M9", 482.980, 22.000], ["M9", 482.980, 28.000], ["M9", 482.980, 34.000], ["M9", 482.980, 70.000], ["M9", 482.980, 76.000], ["M9", 482.980, 112.000], ["M9", 482.980, 118.000], ["M9", 482.980, 154.000], ["M9", 482.980, 160.000], ["M9", 486.980, 22.000], ["M9", 486.980, 28.000], ["M9", 486.980, 34.000], ["M9", 486.980, 70.000], ["M9", 486.980, 76.000], ["M9", 486.980, 112.000], ["M9", 486.980, 118.000], ["M9", 486.980, 154.000], ["M9", 486.980, 160.000], ["M9", 490.980, 22.000], ["M9", 490.980, 28.000], ["M9", 490.980, 34.000], ["M9", 490.980, 70.000], ["M9", 490.980, 76.000], ["M9", 490.980, 112.000], ["M9", 490.980, 118.000], ["M9", 490.980, 154.000], ["M9", 490.980, 160.000], ["M9", 494.980, 22.000], ["M9", 494.980, 28.000], ["M9", 494.980, 34.000], ["M9", 494.980, 70.000], ["M9", 494.980, 76.000], ["M9", 494.980, 112.000], ["M9", 494.980, 118.000], ["M9", 494.980, 154.000], ["M9", 494.980, 160.000], ["M9", 526.180, 22.000], ["M9", 526.180, 28.000], ["M9", 526.180, 34.000], ["M9", 526.180, 70.000], ["M9", 526.180, 76.000], ["M9", 526.180, 112.000], ["M9", 526.180, 118.000], ["M9", 526.180, 154.000], ["M9", 526.180, 160.000], ["M9", 530.180, 22.000], ["M9", 530.180, 28.000], ["M9", 530.180, 34.000], ["M9", 530.180, 70.000], ["M9", 530.180, 76.000], ["M9", 530.180, 112.000], ["M9", 530.180, 118.000], ["M9", 530.180, 154.000], ["M9", 530.180, 160.000], ["M9", 534.180, 22.000], ["M9", 534.180, 28.000], ["M9", 534.180, 34.000], ["M9", 534.180, 70.000], ["M9", 534.180, 76.000], ["M9", 534.180, 112.000], ["M9", 534.180, 118.000], ["M9", 534.180, 154.000], ["M9", 534.180, 160.000], ["M9", 538.180, 22.000], ["M9", 538.180, 28.000], ["M9", 538.180, 34.000], ["M9", 538.180, 70.000], ["M9", 538.180, 76.000], ["M9", 538.180, 112.000], ["M9", 538.180, 118.000], ["M9", 538.180, 154.000], ["M9", 538.180, 160.000], ["M9", 569.380, 22.000], ["M9", 569.380, 28.000], ["M9", 569.380, 34.000], ["M9", 569.380, 70.000], ["M9", 569.380, 76.000], ["M9", 569.380, 112.000], ["M9", 569.380, 118.000], ["M9", 569.380, 154.000], ["M9", 569.380, 160.000], ["M9", 573.380, 22.000], ["M9", 573.380, 28.000], ["M9", 573.380, 34.000], ["M9", 573.380, 70.000], ["M9", 573.380, 76.000], ["M9", 573.380, 112.000], ["M9", 573.380, 118.000], ["M9", 573.380, 154.000], ["M9", 573.380, 160.000], ["M9", 577.380, 22.000], ["M9", 577.380, 28.000], ["M9", 577.380, 34.000], ["M9", 577.380, 70.000], ["M9", 577.380, 76.000], ["M9", 577.380, 112.000], ["M9", 577.380, 118.000], ["M9", 577.380, 154.000], ["M9", 577.380, 160.000], ["M9", 581.380, 22.000], ["M9", 581.380, 28.000], ["M9", 581.380, 34.000], ["M9", 581.380, 70.000], ["M9", 581.380, 76.000], ["M9", 581.380, 112.000], ["M9", 581.380, 118.000], ["M9", 581.380, 154.000], ["M9", 581.380, 160.000], ["M9", 612.580, 22.000], ["M9", 612.580, 28.000], ["M9", 612.580, 34.000], ["M9", 612.580, 70.000], ["M9", 612.580, 76.000], ["M9", 612.580, 112.000], ["M9", 612.580, 118.000], ["M9", 612.580, 154.000], ["M9", 612.580, 160.000], ["M9", 616.580, 22.000], ["M9", 616.580, 28.000], ["M9", 616.580, 34.000], ["M9", 616.580, 70.000], ["M9", 616.580, 76.000], ["M9", 616.580, 112.000], ["M9", 616.580, 118.000], ["M9", 616.580, 154.000], ["M9", 616.580, 160.000], ["M9", 620.580, 22.000], ["M9", 620.580, 28.000], ["M9", 620.580, 34.000], ["M9", 620.580, 70.000], ["M9", 620.580, 76.000], ["M9", 620.580, 112.000], ["M9", 620.580, 118.000], ["M9", 620.580, 154.000], ["M9", 620.580, 160.000], ["M9", 624.580, 22.000], ["M9", 624.580, 28.000], ["M9", 624.580, 34.000], ["M9", 624.580, 70.000], ["M9", 624.580, 76.000], ["M9", 624.580, 112.000], ["M9", 624.580, 118.000], ["M9", 624.580, 154.000], ["M9", 624.580, 160.000], ["M9", 655.780, 22.000], ["M9", 655.780, 28.000], ["M9", 655.780, 34.000], ["M9", 655.780, 70.000], ["M9", 655.780, 76.000], ["M9", 655.780, 112.000], ["M9", 655.780, 118.000], ["M9", 655.780, 154.000], ["M9", 655.780, 160.000], ["M9", 659.780, 22.000], ["M9", 659.780, 28.000], ["M9", 659.780, 34.000], ["M9", 659.780, 70.000], ["M9", 659.780, 76.000], ["M9", 659.780, 112.000], ["M9", 659.780, 118.000], ["M9", 659.780, 154.000], ["M9", 659.780, 160.000], ["M9", 663.780, 22.000], ["M9", 663.780, 28.000], ["M9", 663.780, 34.000], ["M9", 663.780, 70.000], ["M9", 663.780, 76.000], ["M9", 663.780, 112.000], ["M9", 663.780, 118.000], ["M9", 663.780, 154.000], ["M9", 663.780, 160.000], ["M9", 667.780, 22.000], ["M9", 667.780, 28.000], ["M9", 667.780, 34.000], ["M9", 667.780, 70.000], ["M9", 667.780, 76.000], ["M9", 667.780, 112.000], ["M9", 667.780, 118.000], ["M9", 667.780, 154.000], ["M9", 667.780, 160.000], ["M9", 698.980, 22.000], ["M9", 698.980, 28.000], ["M9", 698.980, 34.000], ["M9", 698.980, 70.000], ["M9", 698.980, 76.000], ["M9", 698.980, 112.000], ["M9", 698.980, 118.000], ["M9", 698.980, 154.000], ["M9", 698.980, 160.000], ["M9", 702.980, 22.000], ["M9", 702.980, 28.000], ["M9", 702.980, 34.000], ["M9", 702.980, 70.000], ["M9", 702.980, 76.000], ["M9", 702.980, 112.000], ["M9", 702.980, 118.000], ["M9", 702.980, 154.000], ["M9", 702.980, 160.000], ["M9", 706.980, 22.000], ["M9", 706.980, 28.000], ["M9", 706.980, 34.000], ["M9", 706.980, 70.000], ["M9", 706.980, 76.000], ["M9", 706.980, 112.000], ["M9", 706.980, 118.000], ["M9", 706.980, 154.000], ["M9", 706.980, 160.000], ["M9", 710.980, 22.000], ["M9", 710.980, 28.000], ["M9", 710.980, 34.000], ["M9", 710.980, 70.000], ["M9", 710.980, 76.000], ["M9", 710.980, 112.000], ["M9", 710.980, 118.000], ["M9", 710.980, 154.000], ["M9", 710.980, 160.000], ["M9", 742.180, 22.000], ["M9", 742.180, 28.000], ["M9", 742.180, 34.000], ["M9", 742.180, 70.000], ["M9", 742.180, 76.000], ["M9", 742.180, 112.000], ["M9", 742.180, 118.000], ["M9", 742.180, 154.000], ["M9", 742.180, 160.000], ["M9", 746.180, 22.000], ["M9", 746.180, 28.000], ["M9", 746.180, 34.000], ["M9", 746.180, 70.000], ["M9", 746.180, 76.000], ["M9", 746.180, 112.000], ["M9", 746.180, 118.000], ["M9", 746.180, 154.000], ["M9", 746.180, 160.000], ["M9", 750.180, 22.000], ["M9", 750.180, 28.000], ["M9", 750.180, 34.000], ["M9", 750.180, 70.000], ["M9", 750.180, 76.000], ["M9", 750.180, 112.000], ["M9", 750.180, 118.000], ["M9", 750.180, 154.000], ["M9", 750.180, 160.000], ["M9", 754.180, 22.000], ["M9", 754.180, 28.000], ["M9", 754.180, 34.000], ["M9", 754.180, 70.000], ["M9", 754.180, 76.000], ["M9", 754.180, 112.000], ["M9", 754.180, 118.000], ["M9", 754.180, 154.000], ["M9", 754.180, 160.000], ["M9", 785.380, 22.000], ["M9", 785.380, 28.000], ["M9", 785.380, 34.000], ["M9", 785.380, 70.000], ["M9", 785.380, 76.000], ["M9", 785.380, 112.000], ["M9", 785.380, 118.000], ["M9", 785.380, 154.000], ["M9", 785.380, 160.000], ["M9", 789.380, 22.000], ["M9", 789.380, 28.000], ["M9", 789.380, 34.000], ["M9", 789.380, 70.000], ["M9", 789.380, 76.000], ["M9", 789.380, 112.000], ["M9", 789.380, 118.000], ["M9", 789.380, 154.000], ["M9", 789.380, 160.000], ["M9", 793.380, 22.000], ["M9", 793.380, 28.000], ["M9", 793.380, 34.000], ["M9", 793.380, 70.000], ["M9", 793.380, 76.000], ["M9", 793.380, 112.000], ["M9", 793.380, 118.000], ["M9", 793.380, 154.000], ["M9", 793.380, 160.000], ["M9", 797.380, 22.000], ["M9", 797.380, 28.000], ["M9", 797.380, 34.000], ["M9", 797.380, 70.000], ["M9", 797.380, 76.000], ["M9", 797.380, 112.000], ["M9", 797.380, 118.000], ["M9", 797.380, 154.000], ["M9", 797.380, 160.000], ["M9", 828.580, 22.000], ["M9", 828.580, 28.000], ["M9", 828.580, 34.000], ["M9", 828.580, 70.000], ["M9", 828.580, 76.000], ["M9", 828.580, 112.000], ["M9", 828.580, 118.000], ["M9", 828.580, 154.000], ["M9", 828.580, 160.000], ["M9", 832.580, 22.000], ["M9", 832.580, 28.000], ["M9", 832.580, 34.000], ["M9", 832.580, 70.000], ["M9", 832.580, 76.000], ["M9", 832.580, 112.000], ["M9", 832.580, 118.000], ["M9", 832.580, 154.000], ["M9", 832.580, 160.000], ["M9", 836.580, 22.000], ["M9", 836.580, 28.000], ["M9", 836.580, 34.000], ["M9", 836.580, 70.000], ["M9", 836.580, 76.000], ["M9", 836.580, 112.000], ["M9", 836.580, 118.000], ["M9", 836.580, 154.000], ["M9", 836.580, 160.000], ["M9", 840.580, 22.000], ["M9", 840.580, 28.000], ["M9", 840.580, 34.000], ["M9", 840.580, 70.000], ["M9", 840.580, 76.000], ["M9", 840.580, 112.000], ["M9", 840.580, 118.000], ["M9", 840.580, 154.000], ["M9", 840.580, 160.000], ["M9", 871.780, 22.000], ["M9", 871.780, 28.000], ["M9", 871.780, 34.000], ["M9", 871.780, 70.000], ["M9", 871.780, 76.000], ["M9", 871.780, 112.000], ["M9", 871.780, 118.000], ["M9", 871.780, 154.000], ["M9", 871.780, 160.000], ["M9", 875.780, 22.000], ["M9", 875.780, 28.000], ["M9", 875.780, 34.000], ["M9", 875.780, 70.000], ["M9", 875.780, 76.000], ["M9", 875.780, 112.000], ["M9", 875.780, 118.000], ["M9", 875.780, 154.000], ["M9", 875.780, 160.000], ["M9", 879.780, 22.000], ["M9", 879.780, 28.000], ["M9", 879.780, 34.000], ["M9", 879.780, 70.000], ["M9", 879.780, 76.000], ["M9", 879.780, 112.000], ["M9", 879.780, 118.000], ["M9", 879.780, 154.000], ["M9", 879.780, 160.000], ["M9", 883.780, 22.000], ["M9", 883.780, 28.000], ["M9", 883.780, 34.000], ["M9", 883.780, 70.000], ["M9", 883.780, 76.000], ["M9", 883.780, 112.000], ["M9", 883.780, 118.000], ["M9", 883.780, 154.000], ["M9", 883.780, 160.000], ["M9", 914.980, 22.000], ["M9", 914.980, 28.000], ["M9", 914.980, 34.000], ["M9", 914.980, 70.000], ["M9", 914.980, 76.000], ["M9", 914.980, 112.000], ["M9", 914.980, 118.000], ["M9", 914.980, 154.000], ["M9", 914.980, 160.000], ["M9", 918.980, 22.000], ["M9", 918.980, 28.000], ["M9", 918.980, 34.000], ["M9", 918.980, 70.000], ["M9", 918.980, 76.000], ["M9", 918.980, 112.000], ["M9", 918.980, 118.000], ["M9", 918.980, 154.000], ["M9", 918.980, 160.000], ["M9", 922.980, 22.000], ["M9", 922.980, 28.000], ["M9", 922.980, 34.000], ["M9", 922.980, 70.000], ["M9", 922.980, 76.000], ["M9", 922.980, 112.000], ["M9", 922.980, 118.000], ["M9", 922.980, 154.000], ["M9", 922.980, 160.000], ["M9", 926.980, 22.000], ["M9", 926.980, 28.000], ["M9", 926.980, 34.000], ["M9", 926.980, 70.000], ["M9", 926.980, 76.000], ["M9", 926.980, 112.000], ["M9", 926.980, 118.000], ["M9", 926.980, 154.000], ["M9", 926.980, 160.000], ["M9", 958.180, 22.000], ["M9", 958.180, 28.000], ["M9", 958.180, 34.000], ["M9", 958.180, 70.000], ["M9", 958.180, 76.000], ["M9", 958.180, 112.000], ["M9", 958.180, 118.000], ["M9", 958.180, 154.000], ["M9", 958.180, 160.000], ["M9", 962.180, 22.000], ["M9", 962.180, 28.000], ["M9", 962.180, 34.000], ["M9", 962.180, 70.000], ["M9", 962.180, 76.000], ["M9", 962.180, 112.000], ["M9", 962.180, 118.000], ["M9", 962.180, 154.000], ["M9", 962.180, 160.000], ["M9", 966.180, 22.000], ["M9", 966.180, 28.000], ["M9", 966.180, 34.000], ["M9", 966.180, 70.000], ["M9", 966.180, 76.000], ["M9", 966.180, 112.000], ["M9", 966.180, 118.000], ["M9", 966.180, 154.000], ["M9", 966.180, 160.000], ["M9", 970.180, 22.000], ["M9", 970.180, 28.000], ["M9", 970.180, 34.000], ["M9", 970.180, 70.000], ["M9", 970.180, 76.000], ["M9", 970.180, 112.000], ["M9", 970.180, 118.000], ["M9", 970.180, 154.000], ["M9", 970.180, 160.000]]
