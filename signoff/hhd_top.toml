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
# scripts/power_sources.py copies them here: a bump of each supply on each group
# of M9 straps in rows 43.2 um apart, the ground rows half a pitch above the power rows.
# Each bump is the points where its group's M9 straps cross the same supply's M8
# straps under its 16 um pad.
[power]
workload = "test=workload +power"     # one window of full load after a warm-up (tb/hhd_tb.sv, power_window)
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 25.960, 7.000], ["M9", 25.960, 13.000], ["M9", 25.960, 43.000], ["M9", 25.960, 49.000], ["M9", 25.960, 55.000], ["M9", 25.960, 91.000], ["M9", 25.960, 97.000], ["M9", 25.960, 133.000], ["M9", 25.960, 139.000], ["M9", 25.960, 145.000], ["M9", 29.960, 7.000], ["M9", 29.960, 13.000], ["M9", 29.960, 43.000], ["M9", 29.960, 49.000], ["M9", 29.960, 55.000], ["M9", 29.960, 91.000], ["M9", 29.960, 97.000], ["M9", 29.960, 133.000], ["M9", 29.960, 139.000], ["M9", 29.960, 145.000], ["M9", 33.960, 7.000], ["M9", 33.960, 13.000], ["M9", 33.960, 43.000], ["M9", 33.960, 49.000], ["M9", 33.960, 55.000], ["M9", 33.960, 91.000], ["M9", 33.960, 97.000], ["M9", 33.960, 133.000], ["M9", 33.960, 139.000], ["M9", 33.960, 145.000], ["M9", 37.960, 7.000], ["M9", 37.960, 13.000], ["M9", 37.960, 43.000], ["M9", 37.960, 49.000], ["M9", 37.960, 55.000], ["M9", 37.960, 91.000], ["M9", 37.960, 97.000], ["M9", 37.960, 133.000], ["M9", 37.960, 139.000], ["M9", 37.960, 145.000], ["M9", 67.400, 7.000], ["M9", 67.400, 13.000], ["M9", 67.400, 43.000], ["M9", 67.400, 49.000], ["M9", 67.400, 55.000], ["M9", 67.400, 91.000], ["M9", 67.400, 97.000], ["M9", 67.400, 133.000], ["M9", 67.400, 139.000], ["M9", 67.400, 145.000], ["M9", 71.400, 7.000], ["M9", 71.400, 13.000], ["M9", 71.400, 43.000], ["M9", 71.400, 49.000], ["M9", 71.400, 55.000], ["M9", 71.400, 91.000], ["M9", 71.400, 97.000], ["M9", 71.400, 133.000], ["M9", 71.400, 139.000], ["M9", 71.400, 145.000], ["M9", 75.400, 7.000], ["M9", 75.400, 13.000], ["M9", 75.400, 43.000], ["M9", 75.400, 49.000], ["M9", 75.400, 55.000], ["M9", 75.400, 91.000], ["M9", 75.400, 97.000], ["M9", 75.400, 133.000], ["M9", 75.400, 139.000], ["M9", 75.400, 145.000], ["M9", 79.400, 7.000], ["M9", 79.400, 13.000], ["M9", 79.400, 43.000], ["M9", 79.400, 49.000], ["M9", 79.400, 55.000], ["M9", 79.400, 91.000], ["M9", 79.400, 97.000], ["M9", 79.400, 133.000], ["M9", 79.400, 139.000], ["M9", 79.400, 145.000], ["M9", 108.840, 7.000], ["M9", 108.840, 13.000], ["M9", 108.840, 43.000], ["M9", 108.840, 49.000], ["M9", 108.840, 55.000], ["M9", 108.840, 91.000], ["M9", 108.840, 97.000], ["M9", 108.840, 133.000], ["M9", 108.840, 139.000], ["M9", 108.840, 145.000], ["M9", 112.840, 7.000], ["M9", 112.840, 13.000], ["M9", 112.840, 43.000], ["M9", 112.840, 49.000], ["M9", 112.840, 55.000], ["M9", 112.840, 91.000], ["M9", 112.840, 97.000], ["M9", 112.840, 133.000], ["M9", 112.840, 139.000], ["M9", 112.840, 145.000], ["M9", 116.840, 7.000], ["M9", 116.840, 13.000], ["M9", 116.840, 43.000], ["M9", 116.840, 49.000], ["M9", 116.840, 55.000], ["M9", 116.840, 91.000], ["M9", 116.840, 97.000], ["M9", 116.840, 133.000], ["M9", 116.840, 139.000], ["M9", 116.840, 145.000], ["M9", 120.840, 7.000], ["M9", 120.840, 13.000], ["M9", 120.840, 43.000], ["M9", 120.840, 49.000], ["M9", 120.840, 55.000], ["M9", 120.840, 91.000], ["M9", 120.840, 97.000], ["M9", 120.840, 133.000], ["M9", 120.840, 139.000], ["M9", 120.840, 145.000], ["M9", 150.280, 7.000], ["M9", 150.280, 13.000], ["M9", 150.280, 43.000], ["M9", 150.280, 49.000], ["M9", 150.280, 55.000], ["M9", 150.280, 91.000], ["M9", 150.280, 97.000], ["M9", 150.280, 133.000], ["M9", 150.280, 139.000], ["M9", 150.280, 145.000], ["M9", 154.280, 7.000], ["M9", 154.280, 13.000], ["M9", 154.280, 43.000], ["M9", 154.280, 49.000], ["M9", 154.280, 55.000], ["M9", 154.280, 91.000], ["M9", 154.280, 97.000], ["M9", 154.280, 133.000], ["M9", 154.280, 139.000], ["M9", 154.280, 145.000], ["M9", 158.280, 7.000], ["M9", 158.280, 13.000], ["M9", 158.280, 43.000], ["M9", 158.280, 49.000], ["M9", 158.280, 55.000], ["M9", 158.280, 91.000], ["M9", 158.280, 97.000], ["M9", 158.280, 133.000], ["M9", 158.280, 139.000], ["M9", 158.280, 145.000], ["M9", 162.280, 7.000], ["M9", 162.280, 13.000], ["M9", 162.280, 43.000], ["M9", 162.280, 49.000], ["M9", 162.280, 55.000], ["M9", 162.280, 91.000], ["M9", 162.280, 97.000], ["M9", 162.280, 133.000], ["M9", 162.280, 139.000], ["M9", 162.280, 145.000], ["M9", 191.720, 7.000], ["M9", 191.720, 13.000], ["M9", 191.720, 43.000], ["M9", 191.720, 49.000], ["M9", 191.720, 55.000], ["M9", 191.720, 91.000], ["M9", 191.720, 97.000], ["M9", 191.720, 133.000], ["M9", 191.720, 139.000], ["M9", 191.720, 145.000], ["M9", 195.720, 7.000], ["M9", 195.720, 13.000], ["M9", 195.720, 43.000], ["M9", 195.720, 49.000], ["M9", 195.720, 55.000], ["M9", 195.720, 91.000], ["M9", 195.720, 97.000], ["M9", 195.720, 133.000], ["M9", 195.720, 139.000], ["M9", 195.720, 145.000], ["M9", 199.720, 7.000], ["M9", 199.720, 13.000], ["M9", 199.720, 43.000], ["M9", 199.720, 49.000], ["M9", 199.720, 55.000], ["M9", 199.720, 91.000], ["M9", 199.720, 97.000], ["M9", 199.720, 133.000], ["M9", 199.720, 139.000], ["M9", 199.720, 145.000], ["M9", 203.720, 7.000], ["M9", 203.720, 13.000], ["M9", 203.720, 43.000], ["M9", 203.720, 49.000], ["M9", 203.720, 55.000], ["M9", 203.720, 91.000], ["M9", 203.720, 97.000], ["M9", 203.720, 133.000], ["M9", 203.720, 139.000], ["M9", 203.720, 145.000], ["M9", 233.160, 7.000], ["M9", 233.160, 13.000], ["M9", 233.160, 43.000], ["M9", 233.160, 49.000], ["M9", 233.160, 55.000], ["M9", 233.160, 91.000], ["M9", 233.160, 97.000], ["M9", 233.160, 133.000], ["M9", 233.160, 139.000], ["M9", 233.160, 145.000], ["M9", 237.160, 7.000], ["M9", 237.160, 13.000], ["M9", 237.160, 43.000], ["M9", 237.160, 49.000], ["M9", 237.160, 55.000], ["M9", 237.160, 91.000], ["M9", 237.160, 97.000], ["M9", 237.160, 133.000], ["M9", 237.160, 139.000], ["M9", 237.160, 145.000], ["M9", 241.160, 7.000], ["M9", 241.160, 13.000], ["M9", 241.160, 43.000], ["M9", 241.160, 49.000], ["M9", 241.160, 55.000], ["M9", 241.160, 91.000], ["M9", 241.160, 97.000], ["M9", 241.160, 133.000], ["M9", 241.160, 139.000], ["M9", 241.160, 145.000], ["M9", 245.160, 7.000], ["M9", 245.160, 13.000], ["M9", 245.160, 43.000], ["M9", 245.160, 49.000], ["M9", 245.160, 55.000], ["M9", 245.160, 91.000], ["M9", 245.160, 97.000], ["M9", 245.160, 133.000], ["M9", 245.160, 139.000], ["M9", 245.160, 145.000], ["M9", 274.600, 7.000], ["M9", 274.600, 13.000], ["M9", 274.600, 43.000], ["M9", 274.600, 49.000], ["M9", 274.600, 55.000], ["M9", 274.600, 91.000], ["M9", 274.600, 97.000], ["M9", 274.600, 133.000], ["M9", 274.600, 139.000], ["M9", 274.600, 145.000], ["M9", 278.600, 7.000], ["M9", 278.600, 13.000], ["M9", 278.600, 43.000], ["M9", 278.600, 49.000], ["M9", 278.600, 55.000], ["M9", 278.600, 91.000], ["M9", 278.600, 97.000], ["M9", 278.600, 133.000], ["M9", 278.600, 139.000], ["M9", 278.600, 145.000], ["M9", 282.600, 7.000], ["M9", 282.600, 13.000], ["M9", 282.600, 43.000], ["M9", 282.600, 49.000], ["M9", 282.600, 55.000], ["M9", 282.600, 91.000], ["M9", 282.600, 97.000], ["M9", 282.600, 133.000], ["M9", 282.600, 139.000], ["M9", 282.600, 145.000], ["M9", 286.600, 7.000], ["M9", 286.600, 13.000], ["M9", 286.600, 43.000], ["M9", 286.600, 49.000], ["M9", 286.600, 55.000], ["M9", 286.600, 91.000], ["M9", 286.600, 97.000], ["M9", 286.600, 133.000], ["M9", 286.600, 139.000], ["M9", 286.600, 145.000], ["M9", 316.040, 7.000], ["M9", 316.040, 13.000], ["M9", 316.040, 43.000], ["M9", 316.040, 49.000], ["M9", 316.040, 55.000], ["M9", 316.040, 91.000], ["M9", 316.040, 97.000], ["M9", 316.040, 133.000], ["M9", 316.040, 139.000], ["M9", 316.040, 145.000], ["M9", 320.040, 7.000], ["M9", 320.040, 13.000], ["M9", 320.040, 43.000], ["M9", 320.040, 49.000], ["M9", 320.040, 55.000], ["M9", 320.040, 91.000], ["M9", 320.040, 97.000], ["M9", 320.040, 133.000], ["M9", 320.040, 139.000], ["M9", 320.040, 145.000], ["M9", 324.040, 7.000], ["M9", 324.040, 13.000], ["M9", 324.040, 43.000], ["M9", 324.040, 49.000], ["M9", 324.040, 55.000], ["M9", 324.040, 91.000], ["M9", 324.040, 97.000], ["M9", 324.040, 133.000], ["M9", 324.040, 139.000], ["M9", 324.040, 145.000], ["M9", 328.040, 7.000], ["M9", 328.040, 13.000], ["M9", 328.040, 43.000], ["M9", 328.040, 49.000], ["M9", 328.040, 55.000], ["M9", 328.040, 91.000], ["M9", 328.040, 97.000], ["M9", 328.040, 133.000], ["M9", 328.040, 139.000], ["M9", 328.040, 145.000], ["M9", 357.480, 7.000], ["M9", 357.480, 13.000], ["M9", 357.480, 43.000], ["M9", 357.480, 49.000], ["M9", 357.480, 55.000], ["M9", 357.480, 91.000], ["M9", 357.480, 97.000], ["M9", 357.480, 133.000], ["M9", 357.480, 139.000], ["M9", 357.480, 145.000], ["M9", 361.480, 7.000], ["M9", 361.480, 13.000], ["M9", 361.480, 43.000], ["M9", 361.480, 49.000], ["M9", 361.480, 55.000], ["M9", 361.480, 91.000], ["M9", 361.480, 97.000], ["M9", 361.480, 133.000], ["M9", 361.480, 139.000], ["M9", 361.480, 145.000], ["M9", 365.480, 7.000], ["M9", 365.480, 13.000], ["M9", 365.480, 43.000], ["M9", 365.480, 49.000], ["M9", 365.480, 55.000], ["M9", 365.480, 91.000], ["M9", 365.480, 97.000], ["M9", 365.480, 133.000], ["M9", 365.480, 139.000], ["M9", 365.480, 145.000], ["M9", 369.480, 7.000], ["M9", 369.480, 13.000], ["M9", 369.480, 43.000], ["M9", 369.480, 49.000], ["M9", 369.480, 55.000], ["M9", 369.480, 91.000], ["M9", 369.480, 97.000], ["M9", 369.480, 133.000], ["M9", 369.480, 139.000], ["M9", 369.480, 145.000], ["M9", 398.920, 7.000], ["M9", 398.920, 13.000], ["M9", 398.920, 43.000], ["M9", 398.920, 49.000], ["M9", 398.920, 55.000], ["M9", 398.920, 91.000], ["M9", 398.920, 97.000], ["M9", 398.920, 133.000], ["M9", 398.920, 139.000], ["M9", 398.920, 145.000], ["M9", 402.920, 7.000], ["M9", 402.920, 13.000], ["M9", 402.920, 43.000], ["M9", 402.920, 49.000], ["M9", 402.920, 55.000], ["M9", 402.920, 91.000], ["M9", 402.920, 97.000], ["M9", 402.920, 133.000], ["M9", 402.920, 139.000], ["M9", 402.920, 145.000], ["M9", 406.920, 7.000], ["M9", 406.920, 13.000], ["M9", 406.920, 43.000], ["M9", 406.920, 49.000], ["M9", 406.920, 55.000], ["M9", 406.920, 91.000], ["M9", 406.920, 97.000], ["M9", 406.920, 133.000], ["M9", 406.920, 139.000], ["M9", 406.920, 145.000], ["M9", 410.920, 7.000], ["M9", 410.920, 13.000], ["M9", 410.920, 43.000], ["M9", 410.920, 49.000], ["M9", 410.920, 55.000], ["M9", 410.920, 91.000], ["M9", 410.920, 97.000], ["M9", 410.920, 133.000], ["M9", 410.920, 139.000], ["M9", 410.920, 145.000], ["M9", 440.360, 7.000], ["M9", 440.360, 13.000], ["M9", 440.360, 43.000], ["M9", 440.360, 49.000], ["M9", 440.360, 55.000], ["M9", 440.360, 91.000], ["M9", 440.360, 97.000], ["M9", 440.360, 133.000], ["M9", 440.360, 139.000], ["M9", 440.360, 145.000], ["M9", 444.360, 7.000], ["M9", 444.360, 13.000], ["M9", 444.360, 43.000], ["M9", 444.360, 49.000], ["M9", 444.360, 55.000], ["M9", 444.360, 91.000], ["M9", 444.360, 97.000], ["M9", 444.360, 133.000], ["M9", 444.360, 139.000], ["M9", 444.360, 145.000], ["M9", 448.360, 7.000], ["M9", 448.360, 13.000], ["M9", 448.360, 43.000], ["M9", 448.360, 49.000], ["M9", 448.360, 55.000], ["M9", 448.360, 91.000], ["M9", 448.360, 97.000], ["M9", 448.360, 133.000], ["M9", 448.360, 139.000], ["M9", 448.360, 145.000], ["M9", 452.360, 7.000], ["M9", 452.360, 13.000], ["M9", 452.360, 43.000], ["M9", 452.360, 49.000], ["M9", 452.360, 55.000], ["M9", 452.360, 91.000], ["M9", 452.360, 97.000], ["M9", 452.360, 133.000], ["M9", 452.360, 139.000], ["M9", 452.360, 145.000], ["M9", 481.800, 7.000], ["M9", 481.800, 13.000], ["M9", 481.800, 43.000], ["M9", 481.800, 49.000], ["M9", 481.800, 55.000], ["M9", 481.800, 91.000], ["M9", 481.800, 97.000], ["M9", 481.800, 133.000], ["M9", 481.800, 139.000], ["M9", 481.800, 145.000], ["M9", 485.800, 7.000], ["M9", 485.800, 13.000], ["M9", 485.800, 43.000], ["M9", 485.800, 49.000], ["M9", 485.800, 55.000], ["M9", 485.800, 91.000], ["M9", 485.800, 97.000], ["M9", 485.800, 133.000], ["M9", 485.800, 139.000], ["M9", 485.800, 145.000], ["M9", 489.800, 7.000], ["M9", 489.800, 13.000], ["M9", 489.800, 43.000], ["M9", 489.800, 49.000], ["M9", 489.800, 55.000], ["M9", 489.800, 91.000], ["M9", 489.800, 97.000], ["M9", 489.800, 133.000], ["M9", 489.800, 139.000], ["M9", 489.800, 145.000], ["M9", 493.800, 7.000], ["M9", 493.800, 13.000], ["M9", 493.800, 43.000], ["M9", 493.800, 49.000], ["M9", 493.800, 55.000], ["M9", 493.800, 91.000], ["M9", 493.800, 97.000], ["M9", 493.800, 133.000], ["M9", 493.800, 139.000], ["M9", 493.800, 145.000], ["M9", 523.240, 7.000], ["M9", 523.240, 13.000], ["M9", 523.240, 43.000], ["M9", 523.240, 49.000], ["M9", 523.240, 55.000], ["M9", 523.240, 91.000], ["M9", 523.240, 97.000], ["M9", 523.240, 133.000], ["M9", 523.240, 139.000], ["M9", 523.240, 145.000], ["M9", 527.240, 7.000], ["M9", 527.240, 13.000], ["M9", 527.240, 43.000], ["M9", 527.240, 49.000], ["M9", 527.240, 55.000], ["M9", 527.240, 91.000], ["M9", 527.240, 97.000], ["M9", 527.240, 133.000], ["M9", 527.240, 139.000], ["M9", 527.240, 145.000], ["M9", 531.240, 7.000], ["M9", 531.240, 13.000], ["M9", 531.240, 43.000], ["M9", 531.240, 49.000], ["M9", 531.240, 55.000], ["M9", 531.240, 91.000], ["M9", 531.240, 97.000], ["M9", 531.240, 133.000], ["M9", 531.240, 139.000], ["M9", 531.240, 145.000], ["M9", 535.240, 7.000], ["M9", 535.240, 13.000], ["M9", 535.240, 43.000], ["M9", 535.240, 49.000], ["M9", 535.240, 55.000], ["M9", 535.240, 91.000], ["M9", 535.240, 97.000], ["M9", 535.240, 133.000], ["M9", 535.240, 139.000], ["M9", 535.240, 145.000], ["M9", 564.680, 7.000], ["M9", 564.680, 13.000], ["M9", 564.680, 43.000], ["M9", 564.680, 49.000], ["M9", 564.680, 55.000], ["M9", 564.680, 91.000], ["M9", 564.680, 97.000], ["M9", 564.680, 133.000], ["M9", 564.680, 139.000], ["M9", 564.680, 145.000], ["M9", 568.680, 7.000], ["M9", 568.680, 13.000], ["M9", 568.680, 43.000], ["M9", 568.680, 49.000], ["M9", 568.680, 55.000], ["M9", 568.680, 91.000], ["M9", 568.680, 97.000], ["M9", 568.680, 133.000], ["M9", 568.680, 139.000], ["M9", 568.680, 145.000], ["M9", 572.680, 7.000], ["M9", 572.680, 13.000], ["M9", 572.680, 43.000], ["M9", 572.680, 49.000], ["M9", 572.680, 55.000], ["M9", 572.680, 91.000], ["M9", 572.680, 97.000], ["M9", 572.680, 133.000], ["M9", 572.680, 139.000], ["M9", 572.680, 145.000], ["M9", 576.680, 7.000], ["M9", 576.680, 13.000], ["M9", 576.680, 43.000], ["M9", 576.680, 49.000], ["M9", 576.680, 55.000], ["M9", 576.680, 91.000], ["M9", 576.680, 97.000], ["M9", 576.680, 133.000], ["M9", 576.680, 139.000], ["M9", 576.680, 145.000], ["M9", 606.120, 7.000], ["M9", 606.120, 13.000], ["M9", 606.120, 43.000], ["M9", 606.120, 49.000], ["M9", 606.120, 55.000], ["M9", 606.120, 91.000], ["M9", 606.120, 97.000], ["M9", 606.120, 133.000], ["M9", 606.120, 139.000], ["M9", 606.120, 145.000], ["M9", 610.120, 7.000], ["M9", 610.120, 13.000], ["M9", 610.120, 43.000], ["M9", 610.120, 49.000], ["M9", 610.120, 55.000], ["M9", 610.120, 91.000], ["M9", 610.120, 97.000], ["M9", 610.120, 133.000], ["M9", 610.120, 139.000], ["M9", 610.120, 145.000], ["M9", 614.120, 7.000], ["M9", 614.120, 13.000], ["M9", 614.120, 43.000], ["M9", 614.120, 49.000], ["M9", 614.120, 55.000], ["M9", 614.120, 91.000], ["M9", 614.120, 97.000], ["M9", 614.120, 133.000], ["M9", 614.120, 139.000], ["M9", 614.120, 145.000], ["M9", 618.120, 7.000], ["M9", 618.120, 13.000], ["M9", 618.120, 43.000], ["M9", 618.120, 49.000], ["M9", 618.120, 55.000], ["M9", 618.120, 91.000], ["M9", 618.120, 97.000], ["M9", 618.120, 133.000], ["M9", 618.120, 139.000], ["M9", 618.120, 145.000], ["M9", 647.560, 7.000], ["M9", 647.560, 13.000], ["M9", 647.560, 43.000], ["M9", 647.560, 49.000], ["M9", 647.560, 55.000], ["M9", 647.560, 91.000], ["M9", 647.560, 97.000], ["M9", 647.560, 133.000], ["M9", 647.560, 139.000], ["M9", 647.560, 145.000], ["M9", 651.560, 7.000], ["M9", 651.560, 13.000], ["M9", 651.560, 43.000], ["M9", 651.560, 49.000], ["M9", 651.560, 55.000], ["M9", 651.560, 91.000], ["M9", 651.560, 97.000], ["M9", 651.560, 133.000], ["M9", 651.560, 139.000], ["M9", 651.560, 145.000], ["M9", 655.560, 7.000], ["M9", 655.560, 13.000], ["M9", 655.560, 43.000], ["M9", 655.560, 49.000], ["M9", 655.560, 55.000], ["M9", 655.560, 91.000], ["M9", 655.560, 97.000], ["M9", 655.560, 133.000], ["M9", 655.560, 139.000], ["M9", 655.560, 145.000], ["M9", 659.560, 7.000], ["M9", 659.560, 13.000], ["M9", 659.560, 43.000], ["M9", 659.560, 49.000], ["M9", 659.560, 55.000], ["M9", 659.560, 91.000], ["M9", 659.560, 97.000], ["M9", 659.560, 133.000], ["M9", 659.560, 139.000], ["M9", 659.560, 145.000], ["M9", 689.000, 7.000], ["M9", 689.000, 13.000], ["M9", 689.000, 43.000], ["M9", 689.000, 49.000], ["M9", 689.000, 55.000], ["M9", 689.000, 91.000], ["M9", 689.000, 97.000], ["M9", 689.000, 133.000], ["M9", 689.000, 139.000], ["M9", 689.000, 145.000], ["M9", 693.000, 7.000], ["M9", 693.000, 13.000], ["M9", 693.000, 43.000], ["M9", 693.000, 49.000], ["M9", 693.000, 55.000], ["M9", 693.000, 91.000], ["M9", 693.000, 97.000], ["M9", 693.000, 133.000], ["M9", 693.000, 139.000], ["M9", 693.000, 145.000], ["M9", 697.000, 7.000], ["M9", 697.000, 13.000], ["M9", 697.000, 43.000], ["M9", 697.000, 49.000], ["M9", 697.000, 55.000], ["M9", 697.000, 91.000], ["M9", 697.000, 97.000], ["M9", 697.000, 133.000], ["M9", 697.000, 139.000], ["M9", 697.000, 145.000], ["M9", 701.000, 7.000], ["M9", 701.000, 13.000], ["M9", 701.000, 43.000], ["M9", 701.000, 49.000], ["M9", 701.000, 55.000], ["M9", 701.000, 91.000], ["M9", 701.000, 97.000], ["M9", 701.000, 133.000], ["M9", 701.000, 139.000], ["M9", 701.000, 145.000], ["M9", 730.440, 7.000], ["M9", 730.440, 13.000], ["M9", 730.440, 43.000], ["M9", 730.440, 49.000], ["M9", 730.440, 55.000], ["M9", 730.440, 91.000], ["M9", 730.440, 97.000], ["M9", 730.440, 133.000], ["M9", 730.440, 139.000], ["M9", 730.440, 145.000], ["M9", 734.440, 7.000], ["M9", 734.440, 13.000], ["M9", 734.440, 43.000], ["M9", 734.440, 49.000], ["M9", 734.440, 55.000], ["M9", 734.440, 91.000], ["M9", 734.440, 97.000], ["M9", 734.440, 133.000], ["M9", 734.440, 139.000], ["M9", 734.440, 145.000], ["M9", 738.440, 7.000], ["M9", 738.440, 13.000], ["M9", 738.440, 43.000], ["M9", 738.440, 49.000], ["M9", 738.440, 55.000], ["M9", 738.440, 91.000], ["M9", 738.440, 97.000], ["M9", 738.440, 133.000], ["M9", 738.440, 139.000], ["M9", 738.440, 145.000], ["M9", 742.440, 7.000], ["M9", 742.440, 13.000], ["M9", 742.440, 43.000], ["M9", 742.440, 49.000], ["M9", 742.440, 55.000], ["M9", 742.440, 91.000], ["M9", 742.440, 97.000], ["M9", 742.440, 133.000], ["M9", 742.440, 139.000], ["M9", 742.440, 145.000], ["M9", 771.880, 7.000], ["M9", 771.880, 13.000], ["M9", 771.880, 43.000], ["M9", 771.880, 49.000], ["M9", 771.880, 55.000], ["M9", 771.880, 91.000], ["M9", 771.880, 97.000], ["M9", 771.880, 133.000], ["M9", 771.880, 139.000], ["M9", 771.880, 145.000], ["M9", 775.880, 7.000], ["M9", 775.880, 13.000], ["M9", 775.880, 43.000], ["M9", 775.880, 49.000], ["M9", 775.880, 55.000], ["M9", 775.880, 91.000], ["M9", 775.880, 97.000], ["M9", 775.880, 133.000], ["M9", 775.880, 139.000], ["M9", 775.880, 145.000], ["M9", 779.880, 7.000], ["M9", 779.880, 13.000], ["M9", 779.880, 43.000], ["M9", 779.880, 49.000], ["M9", 779.880, 55.000], ["M9", 779.880, 91.000], ["M9", 779.880, 97.000], ["M9", 779.880, 133.000], ["M9", 779.880, 139.000], ["M9", 779.880, 145.000], ["M9", 783.880, 7.000], ["M9", 783.880, 13.000], ["M9", 783.880, 43.000], ["M9", 783.880, 49.000], ["M9", 783.880, 55.000], ["M9", 783.880, 91.000], ["M9", 783.880, 97.000], ["M9", 783.880, 133.000], ["M9", 783.880, 139.000], ["M9", 783.880, 145.000], ["M9", 813.320, 7.000], ["M9", 813.320, 13.000], ["M9", 813.320, 43.000], ["M9", 813.320, 49.000], ["M9", 813.320, 55.000], ["M9", 813.320, 91.000], ["M9", 813.320, 97.000], ["M9", 813.320, 133.000], ["M9", 813.320, 139.000], ["M9", 813.320, 145.000], ["M9", 817.320, 7.000], ["M9", 817.320, 13.000], ["M9", 817.320, 43.000], ["M9", 817.320, 49.000], ["M9", 817.320, 55.000], ["M9", 817.320, 91.000], ["M9", 817.320, 97.000], ["M9", 817.320, 133.000], ["M9", 817.320, 139.000], ["M9", 817.320, 145.000], ["M9", 821.320, 7.000], ["M9", 821.320, 13.000], ["M9", 821.320, 43.000], ["M9", 821.320, 49.000], ["M9", 821.320, 55.000], ["M9", 821.320, 91.000], ["M9", 821.320, 97.000], ["M9", 821.320, 133.000], ["M9", 821.320, 139.000], ["M9", 821.320, 145.000], ["M9", 825.320, 7.000], ["M9", 825.320, 13.000], ["M9", 825.320, 43.000], ["M9", 825.320, 49.000], ["M9", 825.320, 55.000], ["M9", 825.320, 91.000], ["M9", 825.320, 97.000], ["M9", 825.320, 133.000], ["M9", 825.320, 139.000], ["M9", 825.320, 145.000], ["M9", 854.760, 7.000], ["M9", 854.760, 13.000], ["M9", 854.760, 43.000], ["M9", 854.760, 49.000], ["M9", 854.760, 55.000], ["M9", 854.760, 91.000], ["M9", 854.760, 97.000], ["M9", 854.760, 133.000], ["M9", 854.760, 139.000], ["M9", 854.760, 145.000], ["M9", 858.760, 7.000], ["M9", 858.760, 13.000], ["M9", 858.760, 43.000], ["M9", 858.760, 49.000], ["M9", 858.760, 55.000], ["M9", 858.760, 91.000], ["M9", 858.760, 97.000], ["M9", 858.760, 133.000], ["M9", 858.760, 139.000], ["M9", 858.760, 145.000], ["M9", 862.760, 7.000], ["M9", 862.760, 13.000], ["M9", 862.760, 43.000], ["M9", 862.760, 49.000], ["M9", 862.760, 55.000], ["M9", 862.760, 91.000], ["M9", 862.760, 97.000], ["M9", 862.760, 133.000], ["M9", 862.760, 139.000], ["M9", 862.760, 145.000], ["M9", 866.760, 7.000], ["M9", 866.760, 13.000], ["M9", 866.760, 43.000], ["M9", 866.760, 49.000], ["M9", 866.760, 55.000], ["M9", 866.760, 91.000], ["M9", 866.760, 97.000], ["M9", 866.760, 133.000], ["M9", 866.760, 139.000], ["M9", 866.760, 145.000], ["M9", 896.200, 7.000], ["M9", 896.200, 13.000], ["M9", 896.200, 43.000], ["M9", 896.200, 49.000], ["M9", 896.200, 55.000], ["M9", 896.200, 91.000], ["M9", 896.200, 97.000], ["M9", 896.200, 133.000], ["M9", 896.200, 139.000], ["M9", 896.200, 145.000], ["M9", 900.200, 7.000], ["M9", 900.200, 13.000], ["M9", 900.200, 43.000], ["M9", 900.200, 49.000], ["M9", 900.200, 55.000], ["M9", 900.200, 91.000], ["M9", 900.200, 97.000], ["M9", 900.200, 133.000], ["M9", 900.200, 139.000], ["M9", 900.200, 145.000], ["M9", 904.200, 7.000], ["M9", 904.200, 13.000], ["M9", 904.200, 43.000], ["M9", 904.200, 49.000], ["M9", 904.200, 55.000], ["M9", 904.200, 91.000], ["M9", 904.200, 97.000], ["M9", 904.200, 133.000], ["M9", 904.200, 139.000], ["M9", 904.200, 145.000], ["M9", 908.200, 7.000], ["M9", 908.200, 13.000], ["M9", 908.200, 43.000], ["M9", 908.200, 49.000], ["M9", 908.200, 55.000], ["M9", 908.200, 91.000], ["M9", 908.200, 97.000], ["M9", 908.200, 133.000], ["M9", 908.200, 139.000], ["M9", 908.200, 145.000], ["M9", 937.640, 7.000], ["M9", 937.640, 13.000], ["M9", 937.640, 43.000], ["M9", 937.640, 49.000], ["M9", 937.640, 55.000], ["M9", 937.640, 91.000], ["M9", 937.640, 97.000], ["M9", 937.640, 133.000], ["M9", 937.640, 139.000], ["M9", 937.640, 145.000], ["M9", 941.640, 7.000], ["M9", 941.640, 13.000], ["M9", 941.640, 43.000], ["M9", 941.640, 49.000], ["M9", 941.640, 55.000], ["M9", 941.640, 91.000], ["M9", 941.640, 97.000], ["M9", 941.640, 133.000], ["M9", 941.640, 139.000], ["M9", 941.640, 145.000], ["M9", 945.640, 7.000], ["M9", 945.640, 13.000], ["M9", 945.640, 43.000], ["M9", 945.640, 49.000], ["M9", 945.640, 55.000], ["M9", 945.640, 91.000], ["M9", 945.640, 97.000], ["M9", 945.640, 133.000], ["M9", 945.640, 139.000], ["M9", 945.640, 145.000], ["M9", 949.640, 7.000], ["M9", 949.640, 13.000], ["M9", 949.640, 43.000], ["M9", 949.640, 49.000], ["M9", 949.640, 55.000], ["M9", 949.640, 91.000], ["M9", 949.640, 97.000], ["M9", 949.640, 133.000], ["M9", 949.640, 139.000], ["M9", 949.640, 145.000], ["M9", 979.080, 7.000], ["M9", 979.080, 13.000], ["M9", 979.080, 43.000], ["M9", 979.080, 49.000], ["M9", 979.080, 55.000], ["M9", 979.080, 91.000], ["M9", 979.080, 97.000], ["M9", 979.080, 133.000], ["M9", 979.080, 139.000], ["M9", 979.080, 145.000], ["M9", 983.080, 7.000], ["M9", 983.080, 13.000], ["M9", 983.080, 43.000], ["M9", 983.080, 49.000], ["M9", 983.080, 55.000], ["M9", 983.080, 91.000], ["M9", 983.080, 97.000], ["M9", 983.080, 133.000], ["M9", 983.080, 139.000], ["M9", 983.080, 145.000], ["M9", 987.080, 7.000], ["M9", 987.080, 13.000], ["M9", 987.080, 43.000], ["M9", 987.080, 49.000], ["M9", 987.080, 55.000], ["M9", 987.080, 91.000], ["M9", 987.080, 97.000], ["M9", 987.080, 133.000], ["M9", 987.080, 139.000], ["M9", 987.080, 145.000], ["M9", 991.080, 7.000], ["M9", 991.080, 13.000], ["M9", 991.080, 43.000], ["M9", 991.080, 49.000], ["M9", 991.080, 55.000], ["M9", 991.080, 91.000], ["M9", 991.080, 97.000], ["M9", 991.080, 133.000], ["M9", 991.080, 139.000], ["M9", 991.080, 145.000]]
sources.VSS = [["M9", 5.240, 22.000], ["M9", 5.240, 28.000], ["M9", 5.240, 34.000], ["M9", 5.240, 70.000], ["M9", 5.240, 76.000], ["M9", 5.240, 112.000], ["M9", 5.240, 118.000], ["M9", 5.240, 154.000], ["M9", 5.240, 160.000], ["M9", 9.240, 22.000], ["M9", 9.240, 28.000], ["M9", 9.240, 34.000], ["M9", 9.240, 70.000], ["M9", 9.240, 76.000], ["M9", 9.240, 112.000], ["M9", 9.240, 118.000], ["M9", 9.240, 154.000], ["M9", 9.240, 160.000], ["M9", 13.240, 22.000], ["M9", 13.240, 28.000], ["M9", 13.240, 34.000], ["M9", 13.240, 70.000], ["M9", 13.240, 76.000], ["M9", 13.240, 112.000], ["M9", 13.240, 118.000], ["M9", 13.240, 154.000], ["M9", 13.240, 160.000], ["M9", 17.240, 22.000], ["M9", 17.240, 28.000], ["M9", 17.240, 34.000], ["M9", 17.240, 70.000], ["M9", 17.240, 76.000], ["M9", 17.240, 112.000], ["M9", 17.240, 118.000], ["M9", 17.240, 154.000], ["M9", 17.240, 160.000], ["M9", 46.680, 22.000], ["M9", 46.680, 28.000], ["M9", 46.680, 34.000], ["M9", 46.680, 70.000], ["M9", 46.680, 76.000], ["M9", 46.680, 112.000], ["M9", 46.680, 118.000], ["M9", 46.680, 154.000], ["M9", 46.680, 160.000], ["M9", 50.680, 22.000], ["M9", 50.680, 28.000], ["M9", 50.680, 34.000], ["M9", 50.680, 70.000], ["M9", 50.680, 76.000], ["M9", 50.680, 112.000], ["M9", 50.680, 118.000], ["M9", 50.680, 154.000], ["M9", 50.680, 160.000], ["M9", 54.680, 22.000], ["M9", 54.680, 28.000], ["M9", 54.680, 34.000], ["M9", 54.680, 70.000], ["M9", 54.680, 76.000], ["M9", 54.680, 112.000], ["M9", 54.680, 118.000], ["M9", 54.680, 154.000], ["M9", 54.680, 160.000], ["M9", 58.680, 22.000], ["M9", 58.680, 28.000], ["M9", 58.680, 34.000], ["M9", 58.680, 70.000], ["M9", 58.680, 76.000], ["M9", 58.680, 112.000], ["M9", 58.680, 118.000], ["M9", 58.680, 154.000], ["M9", 58.680, 160.000], ["M9", 88.120, 22.000], ["M9", 88.120, 28.000], ["M9", 88.120, 34.000], ["M9", 88.120, 70.000], ["M9", 88.120, 76.000], ["M9", 88.120, 112.000], ["M9", 88.120, 118.000], ["M9", 88.120, 154.000], ["M9", 88.120, 160.000], ["M9", 92.120, 22.000], ["M9", 92.120, 28.000], ["M9", 92.120, 34.000], ["M9", 92.120, 70.000], ["M9", 92.120, 76.000], ["M9", 92.120, 112.000], ["M9", 92.120, 118.000], ["M9", 92.120, 154.000], ["M9", 92.120, 160.000], ["M9", 96.120, 22.000], ["M9", 96.120, 28.000], ["M9", 96.120, 34.000], ["M9", 96.120, 70.000], ["M9", 96.120, 76.000], ["M9", 96.120, 112.000], ["M9", 96.120, 118.000], ["M9", 96.120, 154.000], ["M9", 96.120, 160.000], ["M9", 100.120, 22.000], ["M9", 100.120, 28.000], ["M9", 100.120, 34.000], ["M9", 100.120, 70.000], ["M9", 100.120, 76.000], ["M9", 100.120, 112.000], ["M9", 100.120, 118.000], ["M9", 100.120, 154.000], ["M9", 100.120, 160.000], ["M9", 129.560, 22.000], ["M9", 129.560, 28.000], ["M9", 129.560, 34.000], ["M9", 129.560, 70.000], ["M9", 129.560, 76.000], ["M9", 129.560, 112.000], ["M9", 129.560, 118.000], ["M9", 129.560, 154.000], ["M9", 129.560, 160.000], ["M9", 133.560, 22.000], ["M9", 133.560, 28.000], ["M9", 133.560, 34.000], ["M9", 133.560, 70.000], ["M9", 133.560, 76.000], ["M9", 133.560, 112.000], ["M9", 133.560, 118.000], ["M9", 133.560, 154.000], ["M9", 133.560, 160.000], ["M9", 137.560, 22.000], ["M9", 137.560, 28.000], ["M9", 137.560, 34.000], ["M9", 137.560, 70.000], ["M9", 137.560, 76.000], ["M9", 137.560, 112.000], ["M9", 137.560, 118.000], ["M9", 137.560, 154.000], ["M9", 137.560, 160.000], ["M9", 141.560, 22.000], ["M9", 141.560, 28.000], ["M9", 141.560, 34.000], ["M9", 141.560, 70.000], ["M9", 141.560, 76.000], ["M9", 141.560, 112.000], ["M9", 141.560, 118.000], ["M9", 141.560, 154.000], ["M9", 141.560, 160.000], ["M9", 171.000, 22.000], ["M9", 171.000, 28.000], ["M9", 171.000, 34.000], ["M9", 171.000, 70.000], ["M9", 171.000, 76.000], ["M9", 171.000, 112.000], ["M9", 171.000, 118.000], ["M9", 171.000, 154.000], ["M9", 171.000, 160.000], ["M9", 175.000, 22.000], ["M9", 175.000, 28.000], ["M9", 175.000, 34.000], ["M9", 175.000, 70.000], ["M9", 175.000, 76.000], ["M9", 175.000, 112.000], ["M9", 175.000, 118.000], ["M9", 175.000, 154.000], ["M9", 175.000, 160.000], ["M9", 179.000, 22.000], ["M9", 179.000, 28.000], ["M9", 179.000, 34.000], ["M9", 179.000, 70.000], ["M9", 179.000, 76.000], ["M9", 179.000, 112.000], ["M9", 179.000, 118.000], ["M9", 179.000, 154.000], ["M9", 179.000, 160.000], ["M9", 183.000, 22.000], ["M9", 183.000, 28.000], ["M9", 183.000, 34.000], ["M9", 183.000, 70.000], ["M9", 183.000, 76.000], ["M9", 183.000, 112.000], ["M9", 183.000, 118.000], ["M9", 183.000, 154.000], ["M9", 183.000, 160.000], ["M9", 212.440, 22.000], ["M9", 212.440, 28.000], ["M9", 212.440, 34.000], ["M9", 212.440, 70.000], ["M9", 212.440, 76.000], ["M9", 212.440, 112.000], ["M9", 212.440, 118.000], ["M9", 212.440, 154.000], ["M9", 212.440, 160.000], ["M9", 216.440, 22.000], ["M9", 216.440, 28.000], ["M9", 216.440, 34.000], ["M9", 216.440, 70.000], ["M9", 216.440, 76.000], ["M9", 216.440, 112.000], ["M9", 216.440, 118.000], ["M9", 216.440, 154.000], ["M9", 216.440, 160.000], ["M9", 220.440, 22.000], ["M9", 220.440, 28.000], ["M9", 220.440, 34.000], ["M9", 220.440, 70.000], ["M9", 220.440, 76.000], ["M9", 220.440, 112.000], ["M9", 220.440, 118.000], ["M9", 220.440, 154.000], ["M9", 220.440, 160.000], ["M9", 224.440, 22.000], ["M9", 224.440, 28.000], ["M9", 224.440, 34.000], ["M9", 224.440, 70.000], ["M9", 224.440, 76.000], ["M9", 224.440, 112.000], ["M9", 224.440, 118.000], ["M9", 224.440, 154.000], ["M9", 224.440, 160.000], ["M9", 253.880, 22.000], ["M9", 253.880, 28.000], ["M9", 253.880, 34.000], ["M9", 253.880, 70.000], ["M9", 253.880, 76.000], ["M9", 253.880, 112.000], ["M9", 253.880, 118.000], ["M9", 253.880, 154.000], ["M9", 253.880, 160.000], ["M9", 257.880, 22.000], ["M9", 257.880, 28.000], ["M9", 257.880, 34.000], ["M9", 257.880, 70.000], ["M9", 257.880, 76.000], ["M9", 257.880, 112.000], ["M9", 257.880, 118.000], ["M9", 257.880, 154.000], ["M9", 257.880, 160.000], ["M9", 261.880, 22.000], ["M9", 261.880, 28.000], ["M9", 261.880, 34.000], ["M9", 261.880, 70.000], ["M9", 261.880, 76.000], ["M9", 261.880, 112.000], ["M9", 261.880, 118.000], ["M9", 261.880, 154.000], ["M9", 261.880, 160.000], ["M9", 265.880, 22.000], ["M9", 265.880, 28.000], ["M9", 265.880, 34.000], ["M9", 265.880, 70.000], ["M9", 265.880, 76.000], ["M9", 265.880, 112.000], ["M9", 265.880, 118.000], ["M9", 265.880, 154.000], ["M9", 265.880, 160.000], ["M9", 295.320, 22.000], ["M9", 295.320, 28.000], ["M9", 295.320, 34.000], ["M9", 295.320, 70.000], ["M9", 295.320, 76.000], ["M9", 295.320, 112.000], ["M9", 295.320, 118.000], ["M9", 295.320, 154.000], ["M9", 295.320, 160.000], ["M9", 299.320, 22.000], ["M9", 299.320, 28.000], ["M9", 299.320, 34.000], ["M9", 299.320, 70.000], ["M9", 299.320, 76.000], ["M9", 299.320, 112.000], ["M9", 299.320, 118.000], ["M9", 299.320, 154.000], ["M9", 299.320, 160.000], ["M9", 303.320, 22.000], ["M9", 303.320, 28.000], ["M9", 303.320, 34.000], ["M9", 303.320, 70.000], ["M9", 303.320, 76.000], ["M9", 303.320, 112.000], ["M9", 303.320, 118.000], ["M9", 303.320, 154.000], ["M9", 303.320, 160.000], ["M9", 307.320, 22.000], ["M9", 307.320, 28.000], ["M9", 307.320, 34.000], ["M9", 307.320, 70.000], ["M9", 307.320, 76.000], ["M9", 307.320, 112.000], ["M9", 307.320, 118.000], ["M9", 307.320, 154.000], ["M9", 307.320, 160.000], ["M9", 336.760, 22.000], ["M9", 336.760, 28.000], ["M9", 336.760, 34.000], ["M9", 336.760, 70.000], ["M9", 336.760, 76.000], ["M9", 336.760, 112.000], ["M9", 336.760, 118.000], ["M9", 336.760, 154.000], ["M9", 336.760, 160.000], ["M9", 340.760, 22.000], ["M9", 340.760, 28.000], ["M9", 340.760, 34.000], ["M9", 340.760, 70.000], ["M9", 340.760, 76.000], ["M9", 340.760, 112.000], ["M9", 340.760, 118.000], ["M9", 340.760, 154.000], ["M9", 340.760, 160.000], ["M9", 344.760, 22.000], ["M9", 344.760, 28.000], ["M9", 344.760, 34.000], ["M9", 344.760, 70.000], ["M9", 344.760, 76.000], ["M9", 344.760, 112.000], ["M9", 344.760, 118.000], ["M9", 344.760, 154.000], ["M9", 344.760, 160.000], ["M9", 348.760, 22.000], ["M9", 348.760, 28.000], ["M9", 348.760, 34.000], ["M9", 348.760, 70.000], ["M9", 348.760, 76.000], ["M9", 348.760, 112.000], ["M9", 348.760, 118.000], ["M9", 348.760, 154.000], ["M9", 348.760, 160.000], ["M9", 378.200, 22.000], ["M9", 378.200, 28.000], ["M9", 378.200, 34.000], ["M9", 378.200, 70.000], ["M9", 378.200, 76.000], ["M9", 378.200, 112.000], ["M9", 378.200, 118.000], ["M9", 378.200, 154.000], ["M9", 378.200, 160.000], ["M9", 382.200, 22.000], ["M9", 382.200, 28.000], ["M9", 382.200, 34.000], ["M9", 382.200, 70.000], ["M9", 382.200, 76.000], ["M9", 382.200, 112.000], ["M9", 382.200, 118.000], ["M9", 382.200, 154.000], ["M9", 382.200, 160.000], ["M9", 386.200, 22.000], ["M9", 386.200, 28.000], ["M9", 386.200, 34.000], ["M9", 386.200, 70.000], ["M9", 386.200, 76.000], ["M9", 386.200, 112.000], ["M9", 386.200, 118.000], ["M9", 386.200, 154.000], ["M9", 386.200, 160.000], ["M9", 390.200, 22.000], ["M9", 390.200, 28.000], ["M9", 390.200, 34.000], ["M9", 390.200, 70.000], ["M9", 390.200, 76.000], ["M9", 390.200, 112.000], ["M9", 390.200, 118.000], ["M9", 390.200, 154.000], ["M9", 390.200, 160.000], ["M9", 419.640, 22.000], ["M9", 419.640, 28.000], ["M9", 419.640, 34.000], ["M9", 419.640, 70.000], ["M9", 419.640, 76.000], ["M9", 419.640, 112.000], ["M9", 419.640, 118.000], ["M9", 419.640, 154.000], ["M9", 419.640, 160.000], ["M9", 423.640, 22.000], ["M9", 423.640, 28.000], ["M9", 423.640, 34.000], ["M9", 423.640, 70.000], ["M9", 423.640, 76.000], ["M9", 423.640, 112.000], ["M9", 423.640, 118.000], ["M9", 423.640, 154.000], ["M9", 423.640, 160.000], ["M9", 427.640, 22.000], ["M9", 427.640, 28.000], ["M9", 427.640, 34.000], ["M9", 427.640, 70.000], ["M9", 427.640, 76.000], ["M9", 427.640, 112.000], ["M9", 427.640, 118.000], ["M9", 427.640, 154.000], ["M9", 427.640, 160.000], ["M9", 431.640, 22.000], ["M9", 431.640, 28.000], ["M9", 431.640, 34.000], ["M9", 431.640, 70.000], ["M9", 431.640, 76.000], ["M9", 431.640, 112.000], ["M9", 431.640, 118.000], ["M9", 431.640, 154.000], ["M9", 431.640, 160.000], ["M9", 461.080, 22.000], ["M9", 461.080, 28.000], ["M9", 461.080, 34.000], ["M9", 461.080, 70.000], ["M9", 461.080, 76.000], ["M9", 461.080, 112.000], ["M9", 461.080, 118.000], ["M9", 461.080, 154.000], ["M9", 461.080, 160.000], ["M9", 465.080, 22.000], ["M9", 465.080, 28.000], ["M9", 465.080, 34.000], ["M9", 465.080, 70.000], ["M9", 465.080, 76.000], ["M9", 465.080, 112.000], ["M9", 465.080, 118.000], ["M9", 465.080, 154.000], ["M9", 465.080, 160.000], ["M9", 469.080, 22.000], ["M9", 469.080, 28.000], ["M9", 469.080, 34.000], ["M9", 469.080, 70.000], ["M9", 469.080, 76.000], ["M9", 469.080, 112.000], ["M9", 469.080, 118.000], ["M9", 469.080, 154.000], ["M9", 469.080, 160.000], ["M9", 473.080, 22.000], ["M9", 473.080, 28.000], ["M9", 473.080, 34.000], ["M9", 473.080, 70.000], ["M9", 473.080, 76.000], ["M9", 473.080, 112.000], ["M9", 473.080, 118.000], ["M9", 473.080, 154.000], ["M9", 473.080, 160.000], ["M9", 502.520, 22.000], ["M9", 502.520, 28.000], ["M9", 502.520, 34.000], ["M9", 502.520, 70.000], ["M9", 502.520, 76.000], ["M9", 502.520, 112.000], ["M9", 502.520, 118.000], ["M9", 502.520, 154.000], ["M9", 502.520, 160.000], ["M9", 506.520, 22.000], ["M9", 506.520, 28.000], ["M9", 506.520, 34.000], ["M9", 506.520, 70.000], ["M9", 506.520, 76.000], ["M9", 506.520, 112.000], ["M9", 506.520, 118.000], ["M9", 506.520, 154.000], ["M9", 506.520, 160.000], ["M9", 510.520, 22.000], ["M9", 510.520, 28.000], ["M9", 510.520, 34.000], ["M9", 510.520, 70.000], ["M9", 510.520, 76.000], ["M9", 510.520, 112.000], ["M9", 510.520, 118.000], ["M9", 510.520, 154.000], ["M9", 510.520, 160.000], ["M9", 514.520, 22.000], ["M9", 514.520, 28.000], ["M9", 514.520, 34.000], ["M9", 514.520, 70.000], ["M9", 514.520, 76.000], ["M9", 514.520, 112.000], ["M9", 514.520, 118.000], ["M9", 514.520, 154.000], ["M9", 514.520, 160.000], ["M9", 543.960, 22.000], ["M9", 543.960, 28.000], ["M9", 543.960, 34.000], ["M9", 543.960, 70.000], ["M9", 543.960, 76.000], ["M9", 543.960, 112.000], ["M9", 543.960, 118.000], ["M9", 543.960, 154.000], ["M9", 543.960, 160.000], ["M9", 547.960, 22.000], ["M9", 547.960, 28.000], ["M9", 547.960, 34.000], ["M9", 547.960, 70.000], ["M9", 547.960, 76.000], ["M9", 547.960, 112.000], ["M9", 547.960, 118.000], ["M9", 547.960, 154.000], ["M9", 547.960, 160.000], ["M9", 551.960, 22.000], ["M9", 551.960, 28.000], ["M9", 551.960, 34.000], ["M9", 551.960, 70.000], ["M9", 551.960, 76.000], ["M9", 551.960, 112.000], ["M9", 551.960, 118.000], ["M9", 551.960, 154.000], ["M9", 551.960, 160.000], ["M9", 555.960, 22.000], ["M9", 555.960, 28.000], ["M9", 555.960, 34.000], ["M9", 555.960, 70.000], ["M9", 555.960, 76.000], ["M9", 555.960, 112.000], ["M9", 555.960, 118.000], ["M9", 555.960, 154.000], ["M9", 555.960, 160.000], ["M9", 585.400, 22.000], ["M9", 585.400, 28.000], ["M9", 585.400, 34.000], ["M9", 585.400, 70.000], ["M9", 585.400, 76.000], ["M9", 585.400, 112.000], ["M9", 585.400, 118.000], ["M9", 585.400, 154.000], ["M9", 585.400, 160.000], ["M9", 589.400, 22.000], ["M9", 589.400, 28.000], ["M9", 589.400, 34.000], ["M9", 589.400, 70.000], ["M9", 589.400, 76.000], ["M9", 589.400, 112.000], ["M9", 589.400, 118.000], ["M9", 589.400, 154.000], ["M9", 589.400, 160.000], ["M9", 593.400, 22.000], ["M9", 593.400, 28.000], ["M9", 593.400, 34.000], ["M9", 593.400, 70.000], ["M9", 593.400, 76.000], ["M9", 593.400, 112.000], ["M9", 593.400, 118.000], ["M9", 593.400, 154.000], ["M9", 593.400, 160.000], ["M9", 597.400, 22.000], ["M9", 597.400, 28.000], ["M9", 597.400, 34.000], ["M9", 597.400, 70.000], ["M9", 597.400, 76.000], ["M9", 597.400, 112.000], ["M9", 597.400, 118.000], ["M9", 597.400, 154.000], ["M9", 597.400, 160.000], ["M9", 626.840, 22.000], ["M9", 626.840, 28.000], ["M9", 626.840, 34.000], ["M9", 626.840, 70.000], ["M9", 626.840, 76.000], ["M9", 626.840, 112.000], ["M9", 626.840, 118.000], ["M9", 626.840, 154.000], ["M9", 626.840, 160.000], ["M9", 630.840, 22.000], ["M9", 630.840, 28.000], ["M9", 630.840, 34.000], ["M9", 630.840, 70.000], ["M9", 630.840, 76.000], ["M9", 630.840, 112.000], ["M9", 630.840, 118.000], ["M9", 630.840, 154.000], ["M9", 630.840, 160.000], ["M9", 634.840, 22.000], ["M9", 634.840, 28.000], ["M9", 634.840, 34.000], ["M9", 634.840, 70.000], ["M9", 634.840, 76.000], ["M9", 634.840, 112.000], ["M9", 634.840, 118.000], ["M9", 634.840, 154.000], ["M9", 634.840, 160.000], ["M9", 638.840, 22.000], ["M9", 638.840, 28.000], ["M9", 638.840, 34.000], ["M9", 638.840, 70.000], ["M9", 638.840, 76.000], ["M9", 638.840, 112.000], ["M9", 638.840, 118.000], ["M9", 638.840, 154.000], ["M9", 638.840, 160.000], ["M9", 668.280, 22.000], ["M9", 668.280, 28.000], ["M9", 668.280, 34.000], ["M9", 668.280, 70.000], ["M9", 668.280, 76.000], ["M9", 668.280, 112.000], ["M9", 668.280, 118.000], ["M9", 668.280, 154.000], ["M9", 668.280, 160.000], ["M9", 672.280, 22.000], ["M9", 672.280, 28.000], ["M9", 672.280, 34.000], ["M9", 672.280, 70.000], ["M9", 672.280, 76.000], ["M9", 672.280, 112.000], ["M9", 672.280, 118.000], ["M9", 672.280, 154.000], ["M9", 672.280, 160.000], ["M9", 676.280, 22.000], ["M9", 676.280, 28.000], ["M9", 676.280, 34.000], ["M9", 676.280, 70.000], ["M9", 676.280, 76.000], ["M9", 676.280, 112.000], ["M9", 676.280, 118.000], ["M9", 676.280, 154.000], ["M9", 676.280, 160.000], ["M9", 680.280, 22.000], ["M9", 680.280, 28.000], ["M9", 680.280, 34.000], ["M9", 680.280, 70.000], ["M9", 680.280, 76.000], ["M9", 680.280, 112.000], ["M9", 680.280, 118.000], ["M9", 680.280, 154.000], ["M9", 680.280, 160.000], ["M9", 709.720, 22.000], ["M9", 709.720, 28.000], ["M9", 709.720, 34.000], ["M9", 709.720, 70.000], ["M9", 709.720, 76.000], ["M9", 709.720, 112.000], ["M9", 709.720, 118.000], ["M9", 709.720, 154.000], ["M9", 709.720, 160.000], ["M9", 713.720, 22.000], ["M9", 713.720, 28.000], ["M9", 713.720, 34.000], ["M9", 713.720, 70.000], ["M9", 713.720, 76.000], ["M9", 713.720, 112.000], ["M9", 713.720, 118.000], ["M9", 713.720, 154.000], ["M9", 713.720, 160.000], ["M9", 717.720, 22.000], ["M9", 717.720, 28.000], ["M9", 717.720, 34.000], ["M9", 717.720, 70.000], ["M9", 717.720, 76.000], ["M9", 717.720, 112.000], ["M9", 717.720, 118.000], ["M9", 717.720, 154.000], ["M9", 717.720, 160.000], ["M9", 721.720, 22.000], ["M9", 721.720, 28.000], ["M9", 721.720, 34.000], ["M9", 721.720, 70.000], ["M9", 721.720, 76.000], ["M9", 721.720, 112.000], ["M9", 721.720, 118.000], ["M9", 721.720, 154.000], ["M9", 721.720, 160.000], ["M9", 751.160, 22.000], ["M9", 751.160, 28.000], ["M9", 751.160, 34.000], ["M9", 751.160, 70.000], ["M9", 751.160, 76.000], ["M9", 751.160, 112.000], ["M9", 751.160, 118.000], ["M9", 751.160, 154.000], ["M9", 751.160, 160.000], ["M9", 755.160, 22.000], ["M9", 755.160, 28.000], ["M9", 755.160, 34.000], ["M9", 755.160, 70.000], ["M9", 755.160, 76.000], ["M9", 755.160, 112.000], ["M9", 755.160, 118.000], ["M9", 755.160, 154.000], ["M9", 755.160, 160.000], ["M9", 759.160, 22.000], ["M9", 759.160, 28.000], ["M9", 759.160, 34.000], ["M9", 759.160, 70.000], ["M9", 759.160, 76.000], ["M9", 759.160, 112.000], ["M9", 759.160, 118.000], ["M9", 759.160, 154.000], ["M9", 759.160, 160.000], ["M9", 763.160, 22.000], ["M9", 763.160, 28.000], ["M9", 763.160, 34.000], ["M9", 763.160, 70.000], ["M9", 763.160, 76.000], ["M9", 763.160, 112.000], ["M9", 763.160, 118.000], ["M9", 763.160, 154.000], ["M9", 763.160, 160.000], ["M9", 792.600, 22.000], ["M9", 792.600, 28.000], ["M9", 792.600, 34.000], ["M9", 792.600, 70.000], ["M9", 792.600, 76.000], ["M9", 792.600, 112.000], ["M9", 792.600, 118.000], ["M9", 792.600, 154.000], ["M9", 792.600, 160.000], ["M9", 796.600, 22.000], ["M9", 796.600, 28.000], ["M9", 796.600, 34.000], ["M9", 796.600, 70.000], ["M9", 796.600, 76.000], ["M9", 796.600, 112.000], ["M9", 796.600, 118.000], ["M9", 796.600, 154.000], ["M9", 796.600, 160.000], ["M9", 800.600, 22.000], ["M9", 800.600, 28.000], ["M9", 800.600, 34.000], ["M9", 800.600, 70.000], ["M9", 800.600, 76.000], ["M9", 800.600, 112.000], ["M9", 800.600, 118.000], ["M9", 800.600, 154.000], ["M9", 800.600, 160.000], ["M9", 804.600, 22.000], ["M9", 804.600, 28.000], ["M9", 804.600, 34.000], ["M9", 804.600, 70.000], ["M9", 804.600, 76.000], ["M9", 804.600, 112.000], ["M9", 804.600, 118.000], ["M9", 804.600, 154.000], ["M9", 804.600, 160.000], ["M9", 834.040, 22.000], ["M9", 834.040, 28.000], ["M9", 834.040, 34.000], ["M9", 834.040, 70.000], ["M9", 834.040, 76.000], ["M9", 834.040, 112.000], ["M9", 834.040, 118.000], ["M9", 834.040, 154.000], ["M9", 834.040, 160.000], ["M9", 838.040, 22.000], ["M9", 838.040, 28.000], ["M9", 838.040, 34.000], ["M9", 838.040, 70.000], ["M9", 838.040, 76.000], ["M9", 838.040, 112.000], ["M9", 838.040, 118.000], ["M9", 838.040, 154.000], ["M9", 838.040, 160.000], ["M9", 842.040, 22.000], ["M9", 842.040, 28.000], ["M9", 842.040, 34.000], ["M9", 842.040, 70.000], ["M9", 842.040, 76.000], ["M9", 842.040, 112.000], ["M9", 842.040, 118.000], ["M9", 842.040, 154.000], ["M9", 842.040, 160.000], ["M9", 846.040, 22.000], ["M9", 846.040, 28.000], ["M9", 846.040, 34.000], ["M9", 846.040, 70.000], ["M9", 846.040, 76.000], ["M9", 846.040, 112.000], ["M9", 846.040, 118.000], ["M9", 846.040, 154.000], ["M9", 846.040, 160.000], ["M9", 875.480, 22.000], ["M9", 875.480, 28.000], ["M9", 875.480, 34.000], ["M9", 875.480, 70.000], ["M9", 875.480, 76.000], ["M9", 875.480, 112.000], ["M9", 875.480, 118.000], ["M9", 875.480, 154.000], ["M9", 875.480, 160.000], ["M9", 879.480, 22.000], ["M9", 879.480, 28.000], ["M9", 879.480, 34.000], ["M9", 879.480, 70.000], ["M9", 879.480, 76.000], ["M9", 879.480, 112.000], ["M9", 879.480, 118.000], ["M9", 879.480, 154.000], ["M9", 879.480, 160.000], ["M9", 883.480, 22.000], ["M9", 883.480, 28.000], ["M9", 883.480, 34.000], ["M9", 883.480, 70.000], ["M9", 883.480, 76.000], ["M9", 883.480, 112.000], ["M9", 883.480, 118.000], ["M9", 883.480, 154.000], ["M9", 883.480, 160.000], ["M9", 887.480, 22.000], ["M9", 887.480, 28.000], ["M9", 887.480, 34.000], ["M9", 887.480, 70.000], ["M9", 887.480, 76.000], ["M9", 887.480, 112.000], ["M9", 887.480, 118.000], ["M9", 887.480, 154.000], ["M9", 887.480, 160.000], ["M9", 916.920, 22.000], ["M9", 916.920, 28.000], ["M9", 916.920, 34.000], ["M9", 916.920, 70.000], ["M9", 916.920, 76.000], ["M9", 916.920, 112.000], ["M9", 916.920, 118.000], ["M9", 916.920, 154.000], ["M9", 916.920, 160.000], ["M9", 920.920, 22.000], ["M9", 920.920, 28.000], ["M9", 920.920, 34.000], ["M9", 920.920, 70.000], ["M9", 920.920, 76.000], ["M9", 920.920, 112.000], ["M9", 920.920, 118.000], ["M9", 920.920, 154.000], ["M9", 920.920, 160.000], ["M9", 924.920, 22.000], ["M9", 924.920, 28.000], ["M9", 924.920, 34.000], ["M9", 924.920, 70.000], ["M9", 924.920, 76.000], ["M9", 924.920, 112.000], ["M9", 924.920, 118.000], ["M9", 924.920, 154.000], ["M9", 924.920, 160.000], ["M9", 928.920, 22.000], ["M9", 928.920, 28.000], ["M9", 928.920, 34.000], ["M9", 928.920, 70.000], ["M9", 928.920, 76.000], ["M9", 928.920, 112.000], ["M9", 928.920, 118.000], ["M9", 928.920, 154.000], ["M9", 928.920, 160.000], ["M9", 958.360, 22.000], ["M9", 958.360, 28.000], ["M9", 958.360, 34.000], ["M9", 958.360, 70.000], ["M9", 958.360, 76.000], ["M9", 958.360, 112.000], ["M9", 958.360, 118.000], ["M9", 958.360, 154.000], ["M9", 958.360, 160.000], ["M9", 962.360, 22.000], ["M9", 962.360, 28.000], ["M9", 962.360, 34.000], ["M9", 962.360, 70.000], ["M9", 962.360, 76.000], ["M9", 962.360, 112.000], ["M9", 962.360, 118.000], ["M9", 962.360, 154.000], ["M9", 962.360, 160.000], ["M9", 966.360, 22.000], ["M9", 966.360, 28.000], ["M9", 966.360, 34.000], ["M9", 966.360, 70.000], ["M9", 966.360, 76.000], ["M9", 966.360, 112.000], ["M9", 966.360, 118.000], ["M9", 966.360, 154.000], ["M9", 966.360, 160.000], ["M9", 970.360, 22.000], ["M9", 970.360, 28.000], ["M9", 970.360, 34.000], ["M9", 970.360, 70.000], ["M9", 970.360, 76.000], ["M9", 970.360, 112.000], ["M9", 970.360, 118.000], ["M9", 970.360, 154.000], ["M9", 970.360, 160.000]]
