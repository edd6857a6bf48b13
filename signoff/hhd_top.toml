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

# Bump positions, as the grid step writes them (flow/hhd_top/bumps.tcl): one bump
# of each supply on each of its M9 straps every 43.2 um, the ground rows half a
# pitch above the power rows
[power]
workload = "test=workload +power"     # one window of full load after a warm-up (tb/hhd_tb.sv, power_window)
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["M9", 24.040, 5.940], ["M9", 24.040, 49.140], ["M9", 24.040, 92.340], ["M9", 24.040, 135.540], ["M9", 67.240, 5.940], ["M9", 67.240, 49.140], ["M9", 67.240, 92.340], ["M9", 67.240, 135.540], ["M9", 110.440, 5.940], ["M9", 110.440, 49.140], ["M9", 110.440, 92.340], ["M9", 110.440, 135.540], ["M9", 153.640, 5.940], ["M9", 153.640, 49.140], ["M9", 153.640, 92.340], ["M9", 153.640, 135.540], ["M9", 196.840, 5.940], ["M9", 196.840, 49.140], ["M9", 196.840, 92.340], ["M9", 196.840, 135.540], ["M9", 240.040, 5.940], ["M9", 240.040, 49.140], ["M9", 240.040, 92.340], ["M9", 240.040, 135.540], ["M9", 283.240, 5.940], ["M9", 283.240, 49.140], ["M9", 283.240, 92.340], ["M9", 283.240, 135.540], ["M9", 326.440, 5.940], ["M9", 326.440, 49.140], ["M9", 326.440, 92.340], ["M9", 326.440, 135.540], ["M9", 369.640, 5.940], ["M9", 369.640, 49.140], ["M9", 369.640, 92.340], ["M9", 369.640, 135.540], ["M9", 412.840, 5.940], ["M9", 412.840, 49.140], ["M9", 412.840, 92.340], ["M9", 412.840, 135.540], ["M9", 456.040, 5.940], ["M9", 456.040, 49.140], ["M9", 456.040, 92.340], ["M9", 456.040, 135.540], ["M9", 499.240, 5.940], ["M9", 499.240, 49.140], ["M9", 499.240, 92.340], ["M9", 499.240, 135.540], ["M9", 542.440, 5.940], ["M9", 542.440, 49.140], ["M9", 542.440, 92.340], ["M9", 542.440, 135.540], ["M9", 585.640, 5.940], ["M9", 585.640, 49.140], ["M9", 585.640, 92.340], ["M9", 585.640, 135.540], ["M9", 628.840, 5.940], ["M9", 628.840, 49.140], ["M9", 628.840, 92.340], ["M9", 628.840, 135.540], ["M9", 672.040, 5.940], ["M9", 672.040, 49.140], ["M9", 672.040, 92.340], ["M9", 672.040, 135.540], ["M9", 715.240, 5.940], ["M9", 715.240, 49.140], ["M9", 715.240, 92.340], ["M9", 715.240, 135.540], ["M9", 758.440, 5.940], ["M9", 758.440, 49.140], ["M9", 758.440, 92.340], ["M9", 758.440, 135.540], ["M9", 801.640, 5.940], ["M9", 801.640, 49.140], ["M9", 801.640, 92.340], ["M9", 801.640, 135.540], ["M9", 844.840, 5.940], ["M9", 844.840, 49.140], ["M9", 844.840, 92.340], ["M9", 844.840, 135.540], ["M9", 888.040, 5.940], ["M9", 888.040, 49.140], ["M9", 888.040, 92.340], ["M9", 888.040, 135.540], ["M9", 931.240, 5.940], ["M9", 931.240, 49.140], ["M9", 931.240, 92.340], ["M9", 931.240, 135.540], ["M9", 974.440, 5.940], ["M9", 974.440, 49.140], ["M9", 974.440, 92.340], ["M9", 974.440, 135.540]]
sources.VSS = [["M9", 2.440, 27.540], ["M9", 2.440, 70.740], ["M9", 2.440, 113.940], ["M9", 2.440, 157.140], ["M9", 45.640, 27.540], ["M9", 45.640, 70.740], ["M9", 45.640, 113.940], ["M9", 45.640, 157.140], ["M9", 88.840, 27.540], ["M9", 88.840, 70.740], ["M9", 88.840, 113.940], ["M9", 88.840, 157.140], ["M9", 132.040, 27.540], ["M9", 132.040, 70.740], ["M9", 132.040, 113.940], ["M9", 132.040, 157.140], ["M9", 175.240, 27.540], ["M9", 175.240, 70.740], ["M9", 175.240, 113.940], ["M9", 175.240, 157.140], ["M9", 218.440, 27.540], ["M9", 218.440, 70.740], ["M9", 218.440, 113.940], ["M9", 218.440, 157.140], ["M9", 261.640, 27.540], ["M9", 261.640, 70.740], ["M9", 261.640, 113.940], ["M9", 261.640, 157.140], ["M9", 304.840, 27.540], ["M9", 304.840, 70.740], ["M9", 304.840, 113.940], ["M9", 304.840, 157.140], ["M9", 348.040, 27.540], ["M9", 348.040, 70.740], ["M9", 348.040, 113.940], ["M9", 348.040, 157.140], ["M9", 391.240, 27.540], ["M9", 391.240, 70.740], ["M9", 391.240, 113.940], ["M9", 391.240, 157.140], ["M9", 434.440, 27.540], ["M9", 434.440, 70.740], ["M9", 434.440, 113.940], ["M9", 434.440, 157.140], ["M9", 477.640, 27.540], ["M9", 477.640, 70.740], ["M9", 477.640, 113.940], ["M9", 477.640, 157.140], ["M9", 520.840, 27.540], ["M9", 520.840, 70.740], ["M9", 520.840, 113.940], ["M9", 520.840, 157.140], ["M9", 564.040, 27.540], ["M9", 564.040, 70.740], ["M9", 564.040, 113.940], ["M9", 564.040, 157.140], ["M9", 607.240, 27.540], ["M9", 607.240, 70.740], ["M9", 607.240, 113.940], ["M9", 607.240, 157.140], ["M9", 650.440, 27.540], ["M9", 650.440, 70.740], ["M9", 650.440, 113.940], ["M9", 650.440, 157.140], ["M9", 693.640, 27.540], ["M9", 693.640, 70.740], ["M9", 693.640, 113.940], ["M9", 693.640, 157.140], ["M9", 736.840, 27.540], ["M9", 736.840, 70.740], ["M9", 736.840, 113.940], ["M9", 736.840, 157.140], ["M9", 780.040, 27.540], ["M9", 780.040, 70.740], ["M9", 780.040, 113.940], ["M9", 780.040, 157.140], ["M9", 823.240, 27.540], ["M9", 823.240, 70.740], ["M9", 823.240, 113.940], ["M9", 823.240, 157.140], ["M9", 866.440, 27.540], ["M9", 866.440, 70.740], ["M9", 866.440, 113.940], ["M9", 866.440, 157.140], ["M9", 909.640, 27.540], ["M9", 909.640, 70.740], ["M9", 909.640, 113.940], ["M9", 909.640, 157.140], ["M9", 952.840, 27.540], ["M9", 952.840, 70.740], ["M9", 952.840, 113.940], ["M9", 952.840, 157.140]]
