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
sources.VDD = [["M9", 39.640, 7.600], ["M9", 39.640, 43.600], ["M9", 39.640, 50.800], ["M9", 39.640, 86.800], ["M9", 39.640, 94.000], ["M9", 39.640, 130.000], ["M9", 39.640, 137.200], ["M9", 43.640, 7.600], ["M9", 43.640, 43.600], ["M9", 43.640, 50.800], ["M9", 43.640, 86.800], ["M9", 43.640, 94.000], ["M9", 43.640, 130.000], ["M9", 43.640, 137.200], ["M9", 47.640, 7.600], ["M9", 47.640, 43.600], ["M9", 47.640, 50.800], ["M9", 47.640, 86.800], ["M9", 47.640, 94.000], ["M9", 47.640, 130.000], ["M9", 47.640, 137.200], ["M9", 51.640, 7.600], ["M9", 51.640, 43.600], ["M9", 51.640, 50.800], ["M9", 51.640, 86.800], ["M9", 51.640, 94.000], ["M9", 51.640, 130.000], ["M9", 51.640, 137.200], ["M9", 82.840, 7.600], ["M9", 82.840, 43.600], ["M9", 82.840, 50.800], ["M9", 82.840, 86.800], ["M9", 82.840, 94.000], ["M9", 82.840, 130.000], ["M9", 82.840, 137.200], ["M9", 86.840, 7.600], ["M9", 86.840, 43.600], ["M9", 86.840, 50.800], ["M9", 86.840, 86.800], ["M9", 86.840, 94.000], ["M9", 86.840, 130.000], ["M9", 86.840, 137.200], ["M9", 90.840, 7.600], ["M9", 90.840, 43.600], ["M9", 90.840, 50.800], ["M9", 90.840, 86.800], ["M9", 90.840, 94.000], ["M9", 90.840, 130.000], ["M9", 90.840, 137.200], ["M9", 94.840, 7.600], ["M9", 94.840, 43.600], ["M9", 94.840, 50.800], ["M9", 94.840, 86.800], ["M9", 94.840, 94.000], ["M9", 94.840, 130.000], ["M9", 94.840, 137.200], ["M9", 126.040, 7.600], ["M9", 126.040, 43.600], ["M9", 126.040, 50.800], ["M9", 126.040, 86.800], ["M9", 126.040, 94.000], ["M9", 126.040, 130.000], ["M9", 126.040, 137.200], ["M9", 130.040, 7.600], ["M9", 130.040, 43.600], ["M9", 130.040, 50.800], ["M9", 130.040, 86.800], ["M9", 130.040, 94.000], ["M9", 130.040, 130.000], ["M9", 130.040, 137.200], ["M9", 134.040, 7.600], ["M9", 134.040, 43.600], ["M9", 134.040, 50.800], ["M9", 134.040, 86.800], ["M9", 134.040, 94.000], ["M9", 134.040, 130.000], ["M9", 134.040, 137.200], ["M9", 138.040, 7.600], ["M9", 138.040, 43.600], ["M9", 138.040, 50.800], ["M9", 138.040, 86.800], ["M9", 138.040, 94.000], ["M9", 138.040, 130.000], ["M9", 138.040, 137.200], ["M9", 169.240, 7.600], ["M9", 169.240, 43.600], ["M9", 169.240, 50.800], ["M9", 169.240, 86.800], ["M9", 169.240, 94.000], ["M9", 169.240, 130.000], ["M9", 169.240, 137.200], ["M9", 173.240, 7.600], ["M9", 173.240, 43.600], ["M9", 173.240, 50.800], ["M9", 173.240, 86.800], ["M9", 173.240, 94.000], ["M9", 173.240, 130.000], ["M9", 173.240, 137.200], ["M9", 177.240, 7.600], ["M9", 177.240, 43.600], ["M9", 177.240, 50.800], ["M9", 177.240, 86.800], ["M9", 177.240, 94.000], ["M9", 177.240, 130.000], ["M9", 177.240, 137.200], ["M9", 181.240, 7.600], ["M9", 181.240, 43.600], ["M9", 181.240, 50.800], ["M9", 181.240, 86.800], ["M9", 181.240, 94.000], ["M9", 181.240, 130.000], ["M9", 181.240, 137.200], ["M9", 212.440, 7.600], ["M9", 212.440, 43.600], ["M9", 212.440, 50.800], ["M9", 212.440, 86.800], ["M9", 212.440, 94.000], ["M9", 212.440, 130.000], ["M9", 212.440, 137.200], ["M9", 216.440, 7.600], ["M9", 216.440, 43.600], ["M9", 216.440, 50.800], ["M9", 216.440, 86.800], ["M9", 216.440, 94.000], ["M9", 216.440, 130.000], ["M9", 216.440, 137.200], ["M9", 220.440, 7.600], ["M9", 220.440, 43.600], ["M9", 220.440, 50.800], ["M9", 220.440, 86.800], ["M9", 220.440, 94.000], ["M9", 220.440, 130.000], ["M9", 220.440, 137.200], ["M9", 224.440, 7.600], ["M9", 224.440, 43.600], ["M9", 224.440, 50.800], ["M9", 224.440, 86.800], ["M9", 224.440, 94.000], ["M9", 224.440, 130.000], ["M9", 224.440, 137.200], ["M9", 255.640, 7.600], ["M9", 255.640, 43.600], ["M9", 255.640, 50.800], ["M9", 255.640, 86.800], ["M9", 255.640, 94.000], ["M9", 255.640, 130.000], ["M9", 255.640, 137.200], ["M9", 259.640, 7.600], ["M9", 259.640, 43.600], ["M9", 259.640, 50.800], ["M9", 259.640, 86.800], ["M9", 259.640, 94.000], ["M9", 259.640, 130.000], ["M9", 259.640, 137.200], ["M9", 263.640, 7.600], ["M9", 263.640, 43.600], ["M9", 263.640, 50.800], ["M9", 263.640, 86.800], ["M9", 263.640, 94.000], ["M9", 263.640, 130.000], ["M9", 263.640, 137.200], ["M9", 267.640, 7.600], ["M9", 267.640, 43.600], ["M9", 267.640, 50.800], ["M9", 267.640, 86.800], ["M9", 267.640, 94.000], ["M9", 267.640, 130.000], ["M9", 267.640, 137.200], ["M9", 298.840, 7.600], ["M9", 298.840, 43.600], ["M9", 298.840, 50.800], ["M9", 298.840, 86.800], ["M9", 298.840, 94.000], ["M9", 298.840, 130.000], ["M9", 298.840, 137.200], ["M9", 302.840, 7.600], ["M9", 302.840, 43.600], ["M9", 302.840, 50.800], ["M9", 302.840, 86.800], ["M9", 302.840, 94.000], ["M9", 302.840, 130.000], ["M9", 302.840, 137.200], ["M9", 306.840, 7.600], ["M9", 306.840, 43.600], ["M9", 306.840, 50.800], ["M9", 306.840, 86.800], ["M9", 306.840, 94.000], ["M9", 306.840, 130.000], ["M9", 306.840, 137.200], ["M9", 310.840, 7.600], ["M9", 310.840, 43.600], ["M9", 310.840, 50.800], ["M9", 310.840, 86.800], ["M9", 310.840, 94.000], ["M9", 310.840, 130.000], ["M9", 310.840, 137.200], ["M9", 342.040, 7.600], ["M9", 342.040, 43.600], ["M9", 342.040, 50.800], ["M9", 342.040, 86.800], ["M9", 342.040, 94.000], ["M9", 342.040, 130.000], ["M9", 342.040, 137.200], ["M9", 346.040, 7.600], ["M9", 346.040, 43.600], ["M9", 346.040, 50.800], ["M9", 346.040, 86.800], ["M9", 346.040, 94.000], ["M9", 346.040, 130.000], ["M9", 346.040, 137.200], ["M9", 350.040, 7.600], ["M9", 350.040, 43.600], ["M9", 350.040, 50.800], ["M9", 350.040, 86.800], ["M9", 350.040, 94.000], ["M9", 350.040, 130.000], ["M9", 350.040, 137.200], ["M9", 354.040, 7.600], ["M9", 354.040, 43.600], ["M9", 354.040, 50.800], ["M9", 354.040, 86.800], ["M9", 354.040, 94.000], ["M9", 354.040, 130.000], ["M9", 354.040, 137.200], ["M9", 385.240, 7.600], ["M9", 385.240, 43.600], ["M9", 385.240, 50.800], ["M9", 385.240, 86.800], ["M9", 385.240, 94.000], ["M9", 385.240, 130.000], ["M9", 385.240, 137.200], ["M9", 389.240, 7.600], ["M9", 389.240, 43.600], ["M9", 389.240, 50.800], ["M9", 389.240, 86.800], ["M9", 389.240, 94.000], ["M9", 389.240, 130.000], ["M9", 389.240, 137.200], ["M9", 393.240, 7.600], ["M9", 393.240, 43.600], ["M9", 393.240, 50.800], ["M9", 393.240, 86.800], ["M9", 393.240, 94.000], ["M9", 393.240, 130.000], ["M9", 393.240, 137.200], ["M9", 397.240, 7.600], ["M9", 397.240, 43.600], ["M9", 397.240, 50.800], ["M9", 397.240, 86.800], ["M9", 397.240, 94.000], ["M9", 397.240, 130.000], ["M9", 397.240, 137.200], ["M9", 428.440, 7.600], ["M9", 428.440, 43.600], ["M9", 428.440, 50.800], ["M9", 428.440, 86.800], ["M9", 428.440, 94.000], ["M9", 428.440, 130.000], ["M9", 428.440, 137.200], ["M9", 432.440, 7.600], ["M9", 432.440, 43.600], ["M9", 432.440, 50.800], ["M9", 432.440, 86.800], ["M9", 432.440, 94.000], ["M9", 432.440, 130.000], ["M9", 432.440, 137.200], ["M9", 436.440, 7.600], ["M9", 436.440, 43.600], ["M9", 436.440, 50.800], ["M9", 436.440, 86.800], ["M9", 436.440, 94.000], ["M9", 436.440, 130.000], ["M9", 436.440, 137.200], ["M9", 440.440, 7.600], ["M9", 440.440, 43.600], ["M9", 440.440, 50.800], ["M9", 440.440, 86.800], ["M9", 440.440, 94.000], ["M9", 440.440, 130.000], ["M9", 440.440, 137.200], ["M9", 471.640, 7.600], ["M9", 471.640, 43.600], ["M9", 471.640, 50.800], ["M9", 471.640, 86.800], ["M9", 471.640, 94.000], ["M9", 471.640, 130.000], ["M9", 471.640, 137.200], ["M9", 475.640, 7.600], ["M9", 475.640, 43.600], ["M9", 475.640, 50.800], ["M9", 475.640, 86.800], ["M9", 475.640, 94.000], ["M9", 475.640, 130.000], ["M9", 475.640, 137.200], ["M9", 479.640, 7.600], ["M9", 479.640, 43.600], ["M9", 479.640, 50.800], ["M9", 479.640, 86.800], ["M9", 479.640, 94.000], ["M9", 479.640, 130.000], ["M9", 479.640, 137.200], ["M9", 483.640, 7.600], ["M9", 483.640, 43.600], ["M9", 483.640, 50.800], ["M9", 483.640, 86.800], ["M9", 483.640, 94.000], ["M9", 483.640, 130.000], ["M9", 483.640, 137.200], ["M9", 514.840, 7.600], ["M9", 514.840, 43.600], ["M9", 514.840, 50.800], ["M9", 514.840, 86.800], ["M9", 514.840, 94.000], ["M9", 514.840, 130.000], ["M9", 514.840, 137.200], ["M9", 518.840, 7.600], ["M9", 518.840, 43.600], ["M9", 518.840, 50.800], ["M9", 518.840, 86.800], ["M9", 518.840, 94.000], ["M9", 518.840, 130.000], ["M9", 518.840, 137.200], ["M9", 522.840, 7.600], ["M9", 522.840, 43.600], ["M9", 522.840, 50.800], ["M9", 522.840, 86.800], ["M9", 522.840, 94.000], ["M9", 522.840, 130.000], ["M9", 522.840, 137.200], ["M9", 526.840, 7.600], ["M9", 526.840, 43.600], ["M9", 526.840, 50.800], ["M9", 526.840, 86.800], ["M9", 526.840, 94.000], ["M9", 526.840, 130.000], ["M9", 526.840, 137.200], ["M9", 558.040, 7.600], ["M9", 558.040, 43.600], ["M9", 558.040, 50.800], ["M9", 558.040, 86.800], ["M9", 558.040, 94.000], ["M9", 558.040, 130.000], ["M9", 558.040, 137.200], ["M9", 562.040, 7.600], ["M9", 562.040, 43.600], ["M9", 562.040, 50.800], ["M9", 562.040, 86.800], ["M9", 562.040, 94.000], ["M9", 562.040, 130.000], ["M9", 562.040, 137.200], ["M9", 566.040, 7.600], ["M9", 566.040, 43.600], ["M9", 566.040, 50.800], ["M9", 566.040, 86.800], ["M9", 566.040, 94.000], ["M9", 566.040, 130.000], ["M9", 566.040, 137.200], ["M9", 570.040, 7.600], ["M9", 570.040, 43.600], ["M9", 570.040, 50.800], ["M9", 570.040, 86.800], ["M9", 570.040, 94.000], ["M9", 570.040, 130.000], ["M9", 570.040, 137.200], ["M9", 601.240, 7.600], ["M9", 601.240, 43.600], ["M9", 601.240, 50.800], ["M9", 601.240, 86.800], ["M9", 601.240, 94.000], ["M9", 601.240, 130.000], ["M9", 601.240, 137.200], ["M9", 605.240, 7.600], ["M9", 605.240, 43.600], ["M9", 605.240, 50.800], ["M9", 605.240, 86.800], ["M9", 605.240, 94.000], ["M9", 605.240, 130.000], ["M9", 605.240, 137.200], ["M9", 609.240, 7.600], ["M9", 609.240, 43.600], ["M9", 609.240, 50.800], ["M9", 609.240, 86.800], ["M9", 609.240, 94.000], ["M9", 609.240, 130.000], ["M9", 609.240, 137.200], ["M9", 613.240, 7.600], ["M9", 613.240, 43.600], ["M9", 613.240, 50.800], ["M9", 613.240, 86.800], ["M9", 613.240, 94.000], ["M9", 613.240, 130.000], ["M9", 613.240, 137.200], ["M9", 644.440, 7.600], ["M9", 644.440, 43.600], ["M9", 644.440, 50.800], ["M9", 644.440, 86.800], ["M9", 644.440, 94.000], ["M9", 644.440, 130.000], ["M9", 644.440, 137.200], ["M9", 648.440, 7.600], ["M9", 648.440, 43.600], ["M9", 648.440, 50.800], ["M9", 648.440, 86.800], ["M9", 648.440, 94.000], ["M9", 648.440, 130.000], ["M9", 648.440, 137.200], ["M9", 652.440, 7.600], ["M9", 652.440, 43.600], ["M9", 652.440, 50.800], ["M9", 652.440, 86.800], ["M9", 652.440, 94.000], ["M9", 652.440, 130.000], ["M9", 652.440, 137.200], ["M9", 656.440, 7.600], ["M9", 656.440, 43.600], ["M9", 656.440, 50.800], ["M9", 656.440, 86.800], ["M9", 656.440, 94.000], ["M9", 656.440, 130.000], ["M9", 656.440, 137.200], ["M9", 687.640, 7.600], ["M9", 687.640, 43.600], ["M9", 687.640, 50.800], ["M9", 687.640, 86.800], ["M9", 687.640, 94.000], ["M9", 687.640, 130.000], ["M9", 687.640, 137.200], ["M9", 691.640, 7.600], ["M9", 691.640, 43.600], ["M9", 691.640, 50.800], ["M9", 691.640, 86.800], ["M9", 691.640, 94.000], ["M9", 691.640, 130.000], ["M9", 691.640, 137.200], ["M9", 695.640, 7.600], ["M9", 695.640, 43.600], ["M9", 695.640, 50.800], ["M9", 695.640, 86.800], ["M9", 695.640, 94.000], ["M9", 695.640, 130.000], ["M9", 695.640, 137.200], ["M9", 699.640, 7.600], ["M9", 699.640, 43.600], ["M9", 699.640, 50.800], ["M9", 699.640, 86.800], ["M9", 699.640, 94.000], ["M9", 699.640, 130.000], ["M9", 699.640, 137.200], ["M9", 730.840, 7.600], ["M9", 730.840, 43.600], ["M9", 730.840, 50.800], ["M9", 730.840, 86.800], ["M9", 730.840, 94.000], ["M9", 730.840, 130.000], ["M9", 730.840, 137.200], ["M9", 734.840, 7.600], ["M9", 734.840, 43.600], ["M9", 734.840, 50.800], ["M9", 734.840, 86.800], ["M9", 734.840, 94.000], ["M9", 734.840, 130.000], ["M9", 734.840, 137.200], ["M9", 738.840, 7.600], ["M9", 738.840, 43.600], ["M9", 738.840, 50.800], ["M9", 738.840, 86.800], ["M9", 738.840, 94.000], ["M9", 738.840, 130.000], ["M9", 738.840, 137.200], ["M9", 742.840, 7.600], ["M9", 742.840, 43.600], ["M9", 742.840, 50.800], ["M9", 742.840, 86.800], ["M9", 742.840, 94.000], ["M9", 742.840, 130.000], ["M9", 742.840, 137.200], ["M9", 774.040, 7.600], ["M9", 774.040, 43.600], ["M9", 774.040, 50.800], ["M9", 774.040, 86.800], ["M9", 774.040, 94.000], ["M9", 774.040, 130.000], ["M9", 774.040, 137.200], ["M9", 778.040, 7.600], ["M9", 778.040, 43.600], ["M9", 778.040, 50.800], ["M9", 778.040, 86.800], ["M9", 778.040, 94.000], ["M9", 778.040, 130.000], ["M9", 778.040, 137.200], ["M9", 782.040, 7.600], ["M9", 782.040, 43.600], ["M9", 782.040, 50.800], ["M9", 782.040, 86.800], ["M9", 782.040, 94.000], ["M9", 782.040, 130.000], ["M9", 782.040, 137.200], ["M9", 786.040, 7.600], ["M9", 786.040, 43.600], ["M9", 786.040, 50.800], ["M9", 786.040, 86.800], ["M9", 786.040, 94.000], ["M9", 786.040, 130.000], ["M9", 786.040, 137.200], ["M9", 817.240, 7.600], ["M9", 817.240, 43.600], ["M9", 817.240, 50.800], ["M9", 817.240, 86.800], ["M9", 817.240, 94.000], ["M9", 817.240, 130.000], ["M9", 817.240, 137.200], ["M9", 821.240, 7.600], ["M9", 821.240, 43.600], ["M9", 821.240, 50.800], ["M9", 821.240, 86.800], ["M9", 821.240, 94.000], ["M9", 821.240, 130.000], ["M9", 821.240, 137.200], ["M9", 825.240, 7.600], ["M9", 825.240, 43.600], ["M9", 825.240, 50.800], ["M9", 825.240, 86.800], ["M9", 825.240, 94.000], ["M9", 825.240, 130.000], ["M9", 825.240, 137.200], ["M9", 829.240, 7.600], ["M9", 829.240, 43.600], ["M9", 829.240, 50.800], ["M9", 829.240, 86.800], ["M9", 829.240, 94.000], ["M9", 829.240, 130.000], ["M9", 829.240, 137.200], ["M9", 860.440, 7.600], ["M9", 860.440, 43.600], ["M9", 860.440, 50.800], ["M9", 860.440, 86.800], ["M9", 860.440, 94.000], ["M9", 860.440, 130.000], ["M9", 860.440, 137.200], ["M9", 864.440, 7.600], ["M9", 864.440, 43.600], ["M9", 864.440, 50.800], ["M9", 864.440, 86.800], ["M9", 864.440, 94.000], ["M9", 864.440, 130.000], ["M9", 864.440, 137.200], ["M9", 868.440, 7.600], ["M9", 868.440, 43.600], ["M9", 868.440, 50.800], ["M9", 868.440, 86.800], ["M9", 868.440, 94.000], ["M9", 868.440, 130.000], ["M9", 868.440, 137.200], ["M9", 872.440, 7.600], ["M9", 872.440, 43.600], ["M9", 872.440, 50.800], ["M9", 872.440, 86.800], ["M9", 872.440, 94.000], ["M9", 872.440, 130.000], ["M9", 872.440, 137.200], ["M9", 903.640, 7.600], ["M9", 903.640, 43.600], ["M9", 903.640, 50.800], ["M9", 903.640, 86.800], ["M9", 903.640, 94.000], ["M9", 903.640, 130.000], ["M9", 903.640, 137.200], ["M9", 907.640, 7.600], ["M9", 907.640, 43.600], ["M9", 907.640, 50.800], ["M9", 907.640, 86.800], ["M9", 907.640, 94.000], ["M9", 907.640, 130.000], ["M9", 907.640, 137.200], ["M9", 911.640, 7.600], ["M9", 911.640, 43.600], ["M9", 911.640, 50.800], ["M9", 911.640, 86.800], ["M9", 911.640, 94.000], ["M9", 911.640, 130.000], ["M9", 911.640, 137.200], ["M9", 915.640, 7.600], ["M9", 915.640, 43.600], ["M9", 915.640, 50.800], ["M9", 915.640, 86.800], ["M9", 915.640, 94.000], ["M9", 915.640, 130.000], ["M9", 915.640, 137.200], ["M9", 946.840, 7.600], ["M9", 946.840, 43.600], ["M9", 946.840, 50.800], ["M9", 946.840, 86.800], ["M9", 946.840, 94.000], ["M9", 946.840, 130.000], ["M9", 946.840, 137.200], ["M9", 950.840, 7.600], ["M9", 950.840, 43.600], ["M9", 950.840, 50.800], ["M9", 950.840, 86.800], ["M9", 950.840, 94.000], ["M9", 950.840, 130.000], ["M9", 950.840, 137.200], ["M9", 954.840, 7.600], ["M9", 954.840, 43.600], ["M9", 954.840, 50.800], ["M9", 954.840, 86.800], ["M9", 954.840, 94.000], ["M9", 954.840, 130.000], ["M9", 954.840, 137.200], ["M9", 958.840, 7.600], ["M9", 958.840, 43.600], ["M9", 958.840, 50.800], ["M9", 958.840, 86.800], ["M9", 958.840, 94.000], ["M9", 958.840, 130.000], ["M9", 958.840, 137.200]]
sources.VSS = [["M9", 18.040, 25.600], ["M9", 18.040, 32.800], ["M9", 18.040, 68.800], ["M9", 18.040, 76.000], ["M9", 18.040, 112.000], ["M9", 18.040, 119.200], ["M9", 18.040, 155.200], ["M9", 22.040, 25.600], ["M9", 22.040, 32.800], ["M9", 22.040, 68.800], ["M9", 22.040, 76.000], ["M9", 22.040, 112.000], ["M9", 22.040, 119.200], ["M9", 22.040, 155.200], ["M9", 26.040, 25.600], ["M9", 26.040, 32.800], ["M9", 26.040, 68.800], ["M9", 26.040, 76.000], ["M9", 26.040, 112.000], ["M9", 26.040, 119.200], ["M9", 26.040, 155.200], ["M9", 30.040, 25.600], ["M9", 30.040, 32.800], ["M9", 30.040, 68.800], ["M9", 30.040, 76.000], ["M9", 30.040, 112.000], ["M9", 30.040, 119.200], ["M9", 30.040, 155.200], ["M9", 61.240, 25.600], ["M9", 61.240, 32.800], ["M9", 61.240, 68.800], ["M9", 61.240, 76.000], ["M9", 61.240, 112.000], ["M9", 61.240, 119.200], ["M9", 61.240, 155.200], ["M9", 65.240, 25.600], ["M9", 65.240, 32.800], ["M9", 65.240, 68.800], ["M9", 65.240, 76.000], ["M9", 65.240, 112.000], ["M9", 65.240, 119.200], ["M9", 65.240, 155.200], ["M9", 69.240, 25.600], ["M9", 69.240, 32.800], ["M9", 69.240, 68.800], ["M9", 69.240, 76.000], ["M9", 69.240, 112.000], ["M9", 69.240, 119.200], ["M9", 69.240, 155.200], ["M9", 73.240, 25.600], ["M9", 73.240, 32.800], ["M9", 73.240, 68.800], ["M9", 73.240, 76.000], ["M9", 73.240, 112.000], ["M9", 73.240, 119.200], ["M9", 73.240, 155.200], ["M9", 104.440, 25.600], ["M9", 104.440, 32.800], ["M9", 104.440, 68.800], ["M9", 104.440, 76.000], ["M9", 104.440, 112.000], ["M9", 104.440, 119.200], ["M9", 104.440, 155.200], ["M9", 108.440, 25.600], ["M9", 108.440, 32.800], ["M9", 108.440, 68.800], ["M9", 108.440, 76.000], ["M9", 108.440, 112.000], ["M9", 108.440, 119.200], ["M9", 108.440, 155.200], ["M9", 112.440, 25.600], ["M9", 112.440, 32.800], ["M9", 112.440, 68.800], ["M9", 112.440, 76.000], ["M9", 112.440, 112.000], ["M9", 112.440, 119.200], ["M9", 112.440, 155.200], ["M9", 116.440, 25.600], ["M9", 116.440, 32.800], ["M9", 116.440, 68.800], ["M9", 116.440, 76.000], ["M9", 116.440, 112.000], ["M9", 116.440, 119.200], ["M9", 116.440, 155.200], ["M9", 147.640, 25.600], ["M9", 147.640, 32.800], ["M9", 147.640, 68.800], ["M9", 147.640, 76.000], ["M9", 147.640, 112.000], ["M9", 147.640, 119.200], ["M9", 147.640, 155.200], ["M9", 151.640, 25.600], ["M9", 151.640, 32.800], ["M9", 151.640, 68.800], ["M9", 151.640, 76.000], ["M9", 151.640, 112.000], ["M9", 151.640, 119.200], ["M9", 151.640, 155.200], ["M9", 155.640, 25.600], ["M9", 155.640, 32.800], ["M9", 155.640, 68.800], ["M9", 155.640, 76.000], ["M9", 155.640, 112.000], ["M9", 155.640, 119.200], ["M9", 155.640, 155.200], ["M9", 159.640, 25.600], ["M9", 159.640, 32.800], ["M9", 159.640, 68.800], ["M9", 159.640, 76.000], ["M9", 159.640, 112.000], ["M9", 159.640, 119.200], ["M9", 159.640, 155.200], ["M9", 190.840, 25.600], ["M9", 190.840, 32.800], ["M9", 190.840, 68.800], ["M9", 190.840, 76.000], ["M9", 190.840, 112.000], ["M9", 190.840, 119.200], ["M9", 190.840, 155.200], ["M9", 194.840, 25.600], ["M9", 194.840, 32.800], ["M9", 194.840, 68.800], ["M9", 194.840, 76.000], ["M9", 194.840, 112.000], ["M9", 194.840, 119.200], ["M9", 194.840, 155.200], ["M9", 198.840, 25.600], ["M9", 198.840, 32.800], ["M9", 198.840, 68.800], ["M9", 198.840, 76.000], ["M9", 198.840, 112.000], ["M9", 198.840, 119.200], ["M9", 198.840, 155.200], ["M9", 202.840, 25.600], ["M9", 202.840, 32.800], ["M9", 202.840, 68.800], ["M9", 202.840, 76.000], ["M9", 202.840, 112.000], ["M9", 202.840, 119.200], ["M9", 202.840, 155.200], ["M9", 234.040, 25.600], ["M9", 234.040, 32.800], ["M9", 234.040, 68.800], ["M9", 234.040, 76.000], ["M9", 234.040, 112.000], ["M9", 234.040, 119.200], ["M9", 234.040, 155.200], ["M9", 238.040, 25.600], ["M9", 238.040, 32.800], ["M9", 238.040, 68.800], ["M9", 238.040, 76.000], ["M9", 238.040, 112.000], ["M9", 238.040, 119.200], ["M9", 238.040, 155.200], ["M9", 242.040, 25.600], ["M9", 242.040, 32.800], ["M9", 242.040, 68.800], ["M9", 242.040, 76.000], ["M9", 242.040, 112.000], ["M9", 242.040, 119.200], ["M9", 242.040, 155.200], ["M9", 246.040, 25.600], ["M9", 246.040, 32.800], ["M9", 246.040, 68.800], ["M9", 246.040, 76.000], ["M9", 246.040, 112.000], ["M9", 246.040, 119.200], ["M9", 246.040, 155.200], ["M9", 277.240, 25.600], ["M9", 277.240, 32.800], ["M9", 277.240, 68.800], ["M9", 277.240, 76.000], ["M9", 277.240, 112.000], ["M9", 277.240, 119.200], ["M9", 277.240, 155.200], ["M9", 281.240, 25.600], ["M9", 281.240, 32.800], ["M9", 281.240, 68.800], ["M9", 281.240, 76.000], ["M9", 281.240, 112.000], ["M9", 281.240, 119.200], ["M9", 281.240, 155.200], ["M9", 285.240, 25.600], ["M9", 285.240, 32.800], ["M9", 285.240, 68.800], ["M9", 285.240, 76.000], ["M9", 285.240, 112.000], ["M9", 285.240, 119.200], ["M9", 285.240, 155.200], ["M9", 289.240, 25.600], ["M9", 289.240, 32.800], ["M9", 289.240, 68.800], ["M9", 289.240, 76.000], ["M9", 289.240, 112.000], ["M9", 289.240, 119.200], ["M9", 289.240, 155.200], ["M9", 320.440, 25.600], ["M9", 320.440, 32.800], ["M9", 320.440, 68.800], ["M9", 320.440, 76.000], ["M9", 320.440, 112.000], ["M9", 320.440, 119.200], ["M9", 320.440, 155.200], ["M9", 324.440, 25.600], ["M9", 324.440, 32.800], ["M9", 324.440, 68.800], ["M9", 324.440, 76.000], ["M9", 324.440, 112.000], ["M9", 324.440, 119.200], ["M9", 324.440, 155.200], ["M9", 328.440, 25.600], ["M9", 328.440, 32.800], ["M9", 328.440, 68.800], ["M9", 328.440, 76.000], ["M9", 328.440, 112.000], ["M9", 328.440, 119.200], ["M9", 328.440, 155.200], ["M9", 332.440, 25.600], ["M9", 332.440, 32.800], ["M9", 332.440, 68.800], ["M9", 332.440, 76.000], ["M9", 332.440, 112.000], ["M9", 332.440, 119.200], ["M9", 332.440, 155.200], ["M9", 363.640, 25.600], ["M9", 363.640, 32.800], ["M9", 363.640, 68.800], ["M9", 363.640, 76.000], ["M9", 363.640, 112.000], ["M9", 363.640, 119.200], ["M9", 363.640, 155.200], ["M9", 367.640, 25.600], ["M9", 367.640, 32.800], ["M9", 367.640, 68.800], ["M9", 367.640, 76.000], ["M9", 367.640, 112.000], ["M9", 367.640, 119.200], ["M9", 367.640, 155.200], ["M9", 371.640, 25.600], ["M9", 371.640, 32.800], ["M9", 371.640, 68.800], ["M9", 371.640, 76.000], ["M9", 371.640, 112.000], ["M9", 371.640, 119.200], ["M9", 371.640, 155.200], ["M9", 375.640, 25.600], ["M9", 375.640, 32.800], ["M9", 375.640, 68.800], ["M9", 375.640, 76.000], ["M9", 375.640, 112.000], ["M9", 375.640, 119.200], ["M9", 375.640, 155.200], ["M9", 406.840, 25.600], ["M9", 406.840, 32.800], ["M9", 406.840, 68.800], ["M9", 406.840, 76.000], ["M9", 406.840, 112.000], ["M9", 406.840, 119.200], ["M9", 406.840, 155.200], ["M9", 410.840, 25.600], ["M9", 410.840, 32.800], ["M9", 410.840, 68.800], ["M9", 410.840, 76.000], ["M9", 410.840, 112.000], ["M9", 410.840, 119.200], ["M9", 410.840, 155.200], ["M9", 414.840, 25.600], ["M9", 414.840, 32.800], ["M9", 414.840, 68.800], ["M9", 414.840, 76.000], ["M9", 414.840, 112.000], ["M9", 414.840, 119.200], ["M9", 414.840, 155.200], ["M9", 418.840, 25.600], ["M9", 418.840, 32.800], ["M9", 418.840, 68.800], ["M9", 418.840, 76.000], ["M9", 418.840, 112.000], ["M9", 418.840, 119.200], ["M9", 418.840, 155.200], ["M9", 450.040, 25.600], ["M9", 450.040, 32.800], ["M9", 450.040, 68.800], ["M9", 450.040, 76.000], ["M9", 450.040, 112.000], ["M9", 450.040, 119.200], ["M9", 450.040, 155.200], ["M9", 454.040, 25.600], ["M9", 454.040, 32.800], ["M9", 454.040, 68.800], ["M9", 454.040, 76.000], ["M9", 454.040, 112.000], ["M9", 454.040, 119.200], ["M9", 454.040, 155.200], ["M9", 458.040, 25.600], ["M9", 458.040, 32.800], ["M9", 458.040, 68.800], ["M9", 458.040, 76.000], ["M9", 458.040, 112.000], ["M9", 458.040, 119.200], ["M9", 458.040, 155.200], ["M9", 462.040, 25.600], ["M9", 462.040, 32.800], ["M9", 462.040, 68.800], ["M9", 462.040, 76.000], ["M9", 462.040, 112.000], ["M9", 462.040, 119.200], ["M9", 462.040, 155.200], ["M9", 493.240, 25.600], ["M9", 493.240, 32.800], ["M9", 493.240, 68.800], ["M9", 493.240, 76.000], ["M9", 493.240, 112.000], ["M9", 493.240, 119.200], ["M9", 493.240, 155.200], ["M9", 497.240, 25.600], ["M9", 497.240, 32.800], ["M9", 497.240, 68.800], ["M9", 497.240, 76.000], ["M9", 497.240, 112.000], ["M9", 497.240, 119.200], ["M9", 497.240, 155.200], ["M9", 501.240, 25.600], ["M9", 501.240, 32.800], ["M9", 501.240, 68.800], ["M9", 501.240, 76.000], ["M9", 501.240, 112.000], ["M9", 501.240, 119.200], ["M9", 501.240, 155.200], ["M9", 505.240, 25.600], ["M9", 505.240, 32.800], ["M9", 505.240, 68.800], ["M9", 505.240, 76.000], ["M9", 505.240, 112.000], ["M9", 505.240, 119.200], ["M9", 505.240, 155.200], ["M9", 536.440, 25.600], ["M9", 536.440, 32.800], ["M9", 536.440, 68.800], ["M9", 536.440, 76.000], ["M9", 536.440, 112.000], ["M9", 536.440, 119.200], ["M9", 536.440, 155.200], ["M9", 540.440, 25.600], ["M9", 540.440, 32.800], ["M9", 540.440, 68.800], ["M9", 540.440, 76.000], ["M9", 540.440, 112.000], ["M9", 540.440, 119.200], ["M9", 540.440, 155.200], ["M9", 544.440, 25.600], ["M9", 544.440, 32.800], ["M9", 544.440, 68.800], ["M9", 544.440, 76.000], ["M9", 544.440, 112.000], ["M9", 544.440, 119.200], ["M9", 544.440, 155.200], ["M9", 548.440, 25.600], ["M9", 548.440, 32.800], ["M9", 548.440, 68.800], ["M9", 548.440, 76.000], ["M9", 548.440, 112.000], ["M9", 548.440, 119.200], ["M9", 548.440, 155.200], ["M9", 579.640, 25.600], ["M9", 579.640, 32.800], ["M9", 579.640, 68.800], ["M9", 579.640, 76.000], ["M9", 579.640, 112.000], ["M9", 579.640, 119.200], ["M9", 579.640, 155.200], ["M9", 583.640, 25.600], ["M9", 583.640, 32.800], ["M9", 583.640, 68.800], ["M9", 583.640, 76.000], ["M9", 583.640, 112.000], ["M9", 583.640, 119.200], ["M9", 583.640, 155.200], ["M9", 587.640, 25.600], ["M9", 587.640, 32.800], ["M9", 587.640, 68.800], ["M9", 587.640, 76.000], ["M9", 587.640, 112.000], ["M9", 587.640, 119.200], ["M9", 587.640, 155.200], ["M9", 591.640, 25.600], ["M9", 591.640, 32.800], ["M9", 591.640, 68.800], ["M9", 591.640, 76.000], ["M9", 591.640, 112.000], ["M9", 591.640, 119.200], ["M9", 591.640, 155.200], ["M9", 622.840, 25.600], ["M9", 622.840, 32.800], ["M9", 622.840, 68.800], ["M9", 622.840, 76.000], ["M9", 622.840, 112.000], ["M9", 622.840, 119.200], ["M9", 622.840, 155.200], ["M9", 626.840, 25.600], ["M9", 626.840, 32.800], ["M9", 626.840, 68.800], ["M9", 626.840, 76.000], ["M9", 626.840, 112.000], ["M9", 626.840, 119.200], ["M9", 626.840, 155.200], ["M9", 630.840, 25.600], ["M9", 630.840, 32.800], ["M9", 630.840, 68.800], ["M9", 630.840, 76.000], ["M9", 630.840, 112.000], ["M9", 630.840, 119.200], ["M9", 630.840, 155.200], ["M9", 634.840, 25.600], ["M9", 634.840, 32.800], ["M9", 634.840, 68.800], ["M9", 634.840, 76.000], ["M9", 634.840, 112.000], ["M9", 634.840, 119.200], ["M9", 634.840, 155.200], ["M9", 666.040, 25.600], ["M9", 666.040, 32.800], ["M9", 666.040, 68.800], ["M9", 666.040, 76.000], ["M9", 666.040, 112.000], ["M9", 666.040, 119.200], ["M9", 666.040, 155.200], ["M9", 670.040, 25.600], ["M9", 670.040, 32.800], ["M9", 670.040, 68.800], ["M9", 670.040, 76.000], ["M9", 670.040, 112.000], ["M9", 670.040, 119.200], ["M9", 670.040, 155.200], ["M9", 674.040, 25.600], ["M9", 674.040, 32.800], ["M9", 674.040, 68.800], ["M9", 674.040, 76.000], ["M9", 674.040, 112.000], ["M9", 674.040, 119.200], ["M9", 674.040, 155.200], ["M9", 678.040, 25.600], ["M9", 678.040, 32.800], ["M9", 678.040, 68.800], ["M9", 678.040, 76.000], ["M9", 678.040, 112.000], ["M9", 678.040, 119.200], ["M9", 678.040, 155.200], ["M9", 709.240, 25.600], ["M9", 709.240, 32.800], ["M9", 709.240, 68.800], ["M9", 709.240, 76.000], ["M9", 709.240, 112.000], ["M9", 709.240, 119.200], ["M9", 709.240, 155.200], ["M9", 713.240, 25.600], ["M9", 713.240, 32.800], ["M9", 713.240, 68.800], ["M9", 713.240, 76.000], ["M9", 713.240, 112.000], ["M9", 713.240, 119.200], ["M9", 713.240, 155.200], ["M9", 717.240, 25.600], ["M9", 717.240, 32.800], ["M9", 717.240, 68.800], ["M9", 717.240, 76.000], ["M9", 717.240, 112.000], ["M9", 717.240, 119.200], ["M9", 717.240, 155.200], ["M9", 721.240, 25.600], ["M9", 721.240, 32.800], ["M9", 721.240, 68.800], ["M9", 721.240, 76.000], ["M9", 721.240, 112.000], ["M9", 721.240, 119.200], ["M9", 721.240, 155.200], ["M9", 752.440, 25.600], ["M9", 752.440, 32.800], ["M9", 752.440, 68.800], ["M9", 752.440, 76.000], ["M9", 752.440, 112.000], ["M9", 752.440, 119.200], ["M9", 752.440, 155.200], ["M9", 756.440, 25.600], ["M9", 756.440, 32.800], ["M9", 756.440, 68.800], ["M9", 756.440, 76.000], ["M9", 756.440, 112.000], ["M9", 756.440, 119.200], ["M9", 756.440, 155.200], ["M9", 760.440, 25.600], ["M9", 760.440, 32.800], ["M9", 760.440, 68.800], ["M9", 760.440, 76.000], ["M9", 760.440, 112.000], ["M9", 760.440, 119.200], ["M9", 760.440, 155.200], ["M9", 764.440, 25.600], ["M9", 764.440, 32.800], ["M9", 764.440, 68.800], ["M9", 764.440, 76.000], ["M9", 764.440, 112.000], ["M9", 764.440, 119.200], ["M9", 764.440, 155.200], ["M9", 795.640, 25.600], ["M9", 795.640, 32.800], ["M9", 795.640, 68.800], ["M9", 795.640, 76.000], ["M9", 795.640, 112.000], ["M9", 795.640, 119.200], ["M9", 795.640, 155.200], ["M9", 799.640, 25.600], ["M9", 799.640, 32.800], ["M9", 799.640, 68.800], ["M9", 799.640, 76.000], ["M9", 799.640, 112.000], ["M9", 799.640, 119.200], ["M9", 799.640, 155.200], ["M9", 803.640, 25.600], ["M9", 803.640, 32.800], ["M9", 803.640, 68.800], ["M9", 803.640, 76.000], ["M9", 803.640, 112.000], ["M9", 803.640, 119.200], ["M9", 803.640, 155.200], ["M9", 807.640, 25.600], ["M9", 807.640, 32.800], ["M9", 807.640, 68.800], ["M9", 807.640, 76.000], ["M9", 807.640, 112.000], ["M9", 807.640, 119.200], ["M9", 807.640, 155.200], ["M9", 838.840, 25.600], ["M9", 838.840, 32.800], ["M9", 838.840, 68.800], ["M9", 838.840, 76.000], ["M9", 838.840, 112.000], ["M9", 838.840, 119.200], ["M9", 838.840, 155.200], ["M9", 842.840, 25.600], ["M9", 842.840, 32.800], ["M9", 842.840, 68.800], ["M9", 842.840, 76.000], ["M9", 842.840, 112.000], ["M9", 842.840, 119.200], ["M9", 842.840, 155.200], ["M9", 846.840, 25.600], ["M9", 846.840, 32.800], ["M9", 846.840, 68.800], ["M9", 846.840, 76.000], ["M9", 846.840, 112.000], ["M9", 846.840, 119.200], ["M9", 846.840, 155.200], ["M9", 850.840, 25.600], ["M9", 850.840, 32.800], ["M9", 850.840, 68.800], ["M9", 850.840, 76.000], ["M9", 850.840, 112.000], ["M9", 850.840, 119.200], ["M9", 850.840, 155.200], ["M9", 882.040, 25.600], ["M9", 882.040, 32.800], ["M9", 882.040, 68.800], ["M9", 882.040, 76.000], ["M9", 882.040, 112.000], ["M9", 882.040, 119.200], ["M9", 882.040, 155.200], ["M9", 886.040, 25.600], ["M9", 886.040, 32.800], ["M9", 886.040, 68.800], ["M9", 886.040, 76.000], ["M9", 886.040, 112.000], ["M9", 886.040, 119.200], ["M9", 886.040, 155.200], ["M9", 890.040, 25.600], ["M9", 890.040, 32.800], ["M9", 890.040, 68.800], ["M9", 890.040, 76.000], ["M9", 890.040, 112.000], ["M9", 890.040, 119.200], ["M9", 890.040, 155.200], ["M9", 894.040, 25.600], ["M9", 894.040, 32.800], ["M9", 894.040, 68.800], ["M9", 894.040, 76.000], ["M9", 894.040, 112.000], ["M9", 894.040, 119.200], ["M9", 894.040, 155.200], ["M9", 925.240, 25.600], ["M9", 925.240, 32.800], ["M9", 925.240, 68.800], ["M9", 925.240, 76.000], ["M9", 925.240, 112.000], ["M9", 925.240, 119.200], ["M9", 925.240, 155.200], ["M9", 929.240, 25.600], ["M9", 929.240, 32.800], ["M9", 929.240, 68.800], ["M9", 929.240, 76.000], ["M9", 929.240, 112.000], ["M9", 929.240, 119.200], ["M9", 929.240, 155.200], ["M9", 933.240, 25.600], ["M9", 933.240, 32.800], ["M9", 933.240, 68.800], ["M9", 933.240, 76.000], ["M9", 933.240, 112.000], ["M9", 933.240, 119.200], ["M9", 933.240, 155.200], ["M9", 937.240, 25.600], ["M9", 937.240, 32.800], ["M9", 937.240, 68.800], ["M9", 937.240, 76.000], ["M9", 937.240, 112.000], ["M9", 937.240, 119.200], ["M9", 937.240, 155.200], ["M9", 968.440, 25.600], ["M9", 968.440, 32.800], ["M9", 968.440, 68.800], ["M9", 968.440, 76.000], ["M9", 968.440, 112.000], ["M9", 968.440, 119.200], ["M9", 968.440, 155.200], ["M9", 972.440, 25.600], ["M9", 972.440, 32.800], ["M9", 972.440, 68.800], ["M9", 972.440, 76.000], ["M9", 972.440, 112.000], ["M9", 972.440, 119.200], ["M9", 972.440, 155.200], ["M9", 976.440, 25.600], ["M9", 976.440, 32.800], ["M9", 976.440, 68.800], ["M9", 976.440, 76.000], ["M9", 976.440, 112.000], ["M9", 976.440, 119.200], ["M9", 976.440, 155.200]]
