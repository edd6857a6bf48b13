============================
wukari-hhd integration notes
============================

wukari-hhd (``hhd_top``) is a hard block on ASAP7 that counts the flows of one
ingress pipe at 1.40 GHz. It contains four instances of the heavy partition
``hhd_part``, the two light rows, the report merge and the AXI4-Lite bridge,
with 128 two-port SRAMs in all, and runs from one supply pair. It takes four
updates a cycle on its north edge, sends reports from the middle of its south
edge and is programmed over AXI4-Lite at its west end. What the ports and
registers do is given in the wukari-hhd interface guide.

The floorplan, grid, clock, power and timing figures below come from the
layouts and sign-off runs of ``hhd_part`` run 29 and ``hhd_top`` run 42,
which were built at ``f32997e`` with the floorplan of ``a0f1197`` from the
RTL frozen at ``dca838d``, the top's routed ECO redone at ``a440b01``,
unless a row names another run. Run 42 differs from run 41 only in 14
repeaters swapped to SLVT on the partitions' scan outputs, so figures that
name run 41 hold for run 42 too. The analyses across the levels (flat
timing, skew and flat IR drop) were run on the same layouts. The top's placement holds its center with the halos and anchors of
the wukari-hhd specification (Floorplan).
Slack and clock figures at SS include the end-of-life derate and 5% OCV.
Figures that depend on the SRAM rest on its typical-only view and are
estimates. The top's sign-off (``hhd_top`` run 42) meets setup, hold, the
maximum transition on data and clock nets and its mutant score, and flat
timing across the levels meets setup and hold. The block is still not
signed off, because both outlines are over their area goals (see Open
items).
Sign-off's IR figure for the top at the partitions is over its share, but it
measures sign-off's own model. The flat analysis that stands in for it meets
both rails at the partition landings.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Value
     - Source
   * - Die of ``hhd_top``
     - 1,082.160 x 180.360 um (195,178.4 um2, 6.00:1), core equal to the die
     - routed DEF, ``hhd_top`` run 41
   * - Area goal of the block
     - at most 159,600 um2, missed (see Open items)
     - block limits
   * - Partition ``hhd_part``
     - 223.776 x 160.380 um (35,889.2 um2), goal at most 29,860 um2, missed
     - partition LEF, ``hhd_part`` run 29
   * - Partitions in the block, lower left corners (um)
     - ``u_part0`` (6.480, 11.904) and ``u_part1`` (238.896, 11.904) in R0,
       ``u_part2`` (623.832, 11.904) and ``u_part3`` (856.248, 11.904)
       mirrored (MY)
     - routed DEF, ``hhd_top`` run 41
   * - Signal layers
     - M1 to M7
     - layout settings
   * - Supply layers
     - M8 and M9
     - layout settings

The block is a 6:1 strip meant to lie between the pipe's last match-action
stage on the north and the telemetry export engine on the south. It was laid
out and analyzed in R0 with its north edge toward the pipe, and no other
orientation has been checked.

The block uses every metal layer. Its signals are routed on M1 to M7 and its
grid takes M8 and M9, so none of your wires can cross it. Your grid can
continue the block's M8 straps, which run east to west and end at the west
and east edges, and its M9 straps, which run north to south and end at the
north and south edges. The IR figures in Power assume supply at the bumps
alone.

The rows and the M1 and M2 rails run to the die edge. Keep a halo of 2.16 um
beside the block and one row (0.27 um) above and below it. This is the halo
that the block keeps around its own partitions and light banks.


Pins
====

Every signal pin lies on the die edge and reaches 0.084 um into the block,
on M5 on the north and south edges and on M4 on the west edge. The east edge
has no signal pin. The spans are pin centers from the die's lower left
corner, read from the routed DEF of ``hhd_top`` run 41.

North edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``upd0_valid``, ``upd0_key[63:0]``
     - 65
     - 15.372 to 29.580
   * - ``upd1_valid``, ``upd1_key[63:0]``
     - 65
     - 247.788 to 261.996
   * - ``upd2_valid``, ``upd2_key[63:0]``
     - 65
     - 824.460 to 838.668
   * - ``upd3_valid``, ``upd3_key[63:0]``
     - 65
     - 1,056.876 to 1,070.988

Each lane lies within 2 um of its partition's update pins, in lane order from
west to east. The lanes of ``u_part2`` and ``u_part3`` are mirrored, with
``upd<N>_valid`` at their east end.

South edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``scan_in[43]``
     - 1
     - 6.540
   * - ``scan_out[43]``
     - 1
     - 86.412
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (``u_part0``)
     - 16
     - 229.452 to 230.892
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (``u_part1``)
     - 16
     - 461.868 to 463.308
   * - ``scan_in[34:32]``
     - 3
     - 463.404 to 463.596
   * - ``rst_n``
     - 1
     - 469.644
   * - ``test_mode``, ``scan_en``
     - 2
     - 515.148 and 515.244
   * - ``scan_out[42:32]``
     - 11
     - 520.140 to 547.116
   * - ``clk``
     - 1
     - 542.796
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[95:0]``
     - 98
     - 557.964 to 586.956
   * - ``scan_in[42:35]``
     - 8
     - 619.596 to 622.764
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (``u_part2``)
     - 16
     - 623.148 to 624.588
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (``u_part3``)
     - 16
     - 855.564 to 857.004

``clk`` stands among the top's scan outputs, between ``scan_out[35]`` and
``scan_out[33]``. The scan ports of each partition stand below the edge that
holds its own scan pins.

West edge, M4:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - y (um)
   * - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite ports in use
     - 112
     - 0.780 to 11.436 (``axi_clk`` at 6.828)
   * - ``s_axi_wstrb[3:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - 8
     - 178.284 to 179.532

The eight inputs at the north end of the west edge are not read (the
interface guide ignores the write strobes and address bits [1:0]), so you
can tie them.


Clocks
======

``axi_clk`` is divided by two from the source of ``clk``. Both rise together
at time zero, and each rising edge of ``axi_clk`` coincides with every second
rising edge of ``clk``. The two clocks are therefore synchronous, and every
path between them is timed, with no synchronizer. You must deliver them within
30 ps of each other at the block's ports, in either direction (wukari-hhd
interface guide, Integration notes). The constraints add those 30 ps to the
uncertainty of every path between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Uncertainty
   * - ``clk``
     - south edge, x = 542.796 um
     - 714 ps (1.40 GHz)
     - 10 ns
     - 20 ps setup, 8 ps hold
   * - ``axi_clk``
     - west edge, y = 6.828 um
     - 1,428 ps (700 MHz)
     - 10 ns
     - 20 ps setup, 8 ps hold, and 50 ps setup and 38 ps hold on paths
       to or from ``clk``

Inside the block, each clock reaches its registers through the block's own
tree. The top balances the partitions' registers and the AXI registers
against its own core registers, so one insertion delay describes each clock.
Sign-off takes it at the register nearest the mean arrival of each clock,
which is also the reference register of the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, port to the reference register
     - 615.9
     - 441.6
     - 353.7
     - sign-off, ``hhd_top`` run 41
   * - ``axi_clk``, port to the reference register
     - 591.2
     - 430.4
     - 348.8
     - sign-off, ``hhd_top`` run 41
   * - Partition, its ``clk`` pin to the mean arrival at its registers
     - 338.1
     -
     -
     - partition views, ``hhd_part`` run 29
   * - Partition alone, its ``clk`` port to the mean arrival
     - 343.1
     - 252.7
     - 207.7
     - sign-off, ``hhd_part`` run 29

The port budgets count from the reference register's arrival (Port budgets),
so your registers that exchange data with the block must see each clock at
that time. Deliver ``clk`` and ``axi_clk`` to the block's ports earlier than
to those registers by the block's insertion delay, 615.9 ps (``clk``) and
591.2 ps (``axi_clk``) at SS. Note that the two figures differ by 24.7 ps,
so delivering each clock that early uses 24.7 ps of the 30 ps allowed
between the ports. The partition's own insertion delay is what the block's
top balances its tree against. It matters to you only if you place the
partition from its own views. The partition's sign-off reads 5.0 ps
more, because it drives ``clk`` from a BUFx4 and extracts with its own via
resistances.

The skew across the block (limit 120 ps) and in each partition (limit 60 ps),
measured flat by ``make levels-skew`` on ``hhd_part`` run 29 and ``hhd_top``
run 42, is 60.0 ps across the block and 26.2 ps in each partition at SS, and
56.5 ps across the block and 16.3 ps in each partition at FF.


Resets
======

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in each level, so you need no synchronizer of
your own. Hold each reset low for at least four ``clk`` cycles, with both
clocks running. The resets are asynchronous to each other, and neither needs
the other first.

``rst_n`` alone resets everything on ``clk``. Updates are ignored, work in
flight is lost, and the bridge answers a transaction in progress with SLVERR.
The first update taken is the one sampled at the third rising edge of ``clk``
after ``rst_n`` rises. ``axi_rst_n`` alone resets only the bridge. The core
keeps counting, and after the reset the bridge holds ``s_axi_awready`` and
``s_axi_arready`` low until the core has finished the abandoned transaction, which takes up to
4,118 ``clk`` cycles for an entry read. The full behaviour, including
which transactions take effect, is in the wukari-hhd interface guide
(Resets).


Port budgets
============

Each budget counts from the edge of its clock as it reaches the block's
registers, taken at the register nearest their mean arrival, and not from the
edge at the port. An input delay of 290 ps thus leaves your launching
register's clock-to-output and wire 290 ps after that edge. Every minimum
delay is 0 ps, so your inputs must hold until the reference edge, and the
block's outputs hold until it as well.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``upd<N>_valid``, ``upd<N>_key``
     - ``clk``
     - 290 ps
     -
   * - ``rpt_valid``, ``rpt_data``
     - ``clk``
     -
     - 320 ps
   * - ``rpt_ready``
     - ``clk``
     - 320 ps
     -
   * - ``s_axi_*``
     - ``axi_clk``
     - 700 ps
     - 700 ps
   * - ``scan_in[42:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 290 ps
     -
   * - ``scan_out[42:0]``
     - ``clk``
     -
     - 320 ps
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``axi_clk``
     - 290 ps
     - 320 ps
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     -

In scan shift every port delay is 4 ns. The budgets assume that each input,
the clock ports included, is driven by a ``BUFx4_ASAP7_75t_L`` and that each
output drives 5 fF, so place your port registers or buffers close to the
pins.

In sign-off (``hhd_top`` run 42) the top meets setup in functional mode with
+5.3 ps at SS, from ``rpt_ready`` into the report merge, and in shift mode
with +406.6 ps. It meets hold with +2.3 ps at SS and +3.2 ps at FF, in
functional and shift mode.

Flat timing across the levels (``make levels-flat-timing``) on ``hhd_part``
run 29 and ``hhd_top`` run 42 meets setup and hold in both modes: setup
+0.41 ps at SS in functional mode (``rpt_ready`` into the report merge) and
+86.0 ps in shift mode, hold +4.5 ps at SS and +0.33 ps at FF. On run 41 it
missed by 1.27 ps from the last flop of chain 9 (in ``u_part1``) to
``scan_out[9]``, a path that the top's sign-off times through the
partition's view with over 100 ps in hand. Run 42 swaps the 14 repeaters on
the partitions' scan-output paths to SLVT, which leaves that path +11.0 ps. In ``hhd_top`` run 24 flat timing read output hold 9 to 15 ps
lower than the top's own analysis, because its reference register lies in a
partition, so the routed ECO puts a hold buffer ahead of each output that
would fall short (``runs/hhd_top-24-crossings.rst``).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS and
0.70 V at TT. You feed it through bumps on its M9 straps. Each supply's M9
straps stand in groups of four (1.6 um wide at a 4.0 um pitch), one group every
43.2 um, and the M8 straps (2.0 um) run east to west with one of each supply
every 6.0 um. Below them, the top's own cells are fed by M5 strap pairs every
5.4 um, as in the partitions. The grid step writes the bump positions below
(``hhd_top`` run 41), and the top's sign-off takes its supply points from a
copy of them in its configuration, which holds the positions of run 41.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Supply
     - Bumps
     - Columns, x of the group's center (um)
     - Rows, y (um)
   * - ``VDD``
     - 100
     - 25, from 32.68 to 1,069.48, every 43.2
     - 14.58, 57.78, 100.98, 144.18
   * - ``VSS``
     - 100
     - 25, from 11.08 to 1,047.88, every 43.2
     - 36.18, 79.38, 122.58, 165.78

Each bump is written as the points where its group's straps cross the same
supply's M8 straps under a 16 um pad (1,000 points on each supply), and
sign-off feeds it at those points. The outer rows lie 14.58 um inside the
south and north edges, so their pads stay inside the die. The pads of the
end columns stay inside the west and east edges as well, 3.08 um from the
west edge (``VSS``) and 4.68 um from the east edge (``VDD``). If your bumps
stand anywhere else, the IR analysis must be run again with your positions.

The current below is the power of the testbench's full-load workload (four
updates a cycle) at TT, divided by 0.70 V. Sign-off counts each SRAM at the
power of its Liberty view alone, about 2.7 mW for a way SRAM in this
workload, which is above the 1.8 mW of the specification's estimate, so the
figures are estimates on the safe side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Power at TT
     - Current a rail
     - Source
   * - Each of the four partitions
     - 137.2 mW
     - 196.0 mA
     - sign-off, ``hhd_part`` run 29
   * - The top's 16 light-bank SRAMs
     - 23.4 mW
     - 33.4 mA
     - sign-off, ``hhd_top`` run 41
   * - The top's own cells
     - 35.9 mW
     - 51.3 mA
     - sign-off, ``hhd_top`` run 41
   * - Block
     - 608.2 mW
     - 869 mA, on average 8.7 mA a bump on each supply
     - sign-off, ``hhd_top`` run 41, and ``make levels-ir-flat``

The specification allows the block 2.5% of static IR drop on each rail and
shares it between the levels, 1.0% in the partition and 1.5% at the top,
because their drops add. Both levels are analyzed with ideal supplies at the
bumps, so none of the 2.5% is left to you. The drop in your package, bumps
and any grid ahead of them comes on top of it.

Two analyses give the top's figures. Sign-off analyzes each level on its own
and draws each partition's current at one terminal (Sign-off faults and their
stand-in checks). The flat analysis (``make levels-ir-flat``) copies every
partition cell and the partition's grid into the top at each instance's place
and gives each cell the power of its level's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 16 20

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Source
   * - Partition, its own cells from its pins
     - 1.0%
     - 0.74% (5.19 mV)
     - 0.79% (5.54 mV)
     - sign-off, ``hhd_part`` run 29
   * - Top, its own cells
     - 1.5%
     - 0.98% (6.9 mV)
     - 1.17% (8.2 mV)
     - sign-off, ``hhd_top`` run 18, not measured on run 41
   * - Top, its own cells
     - 1.5%
     - 0.77% (5.39 mV)
     - 0.96% (6.73 mV)
     - flat analysis, ``hhd_part`` run 29 and ``hhd_top`` run 41
   * - Top, at sign-off's partition terminals
     - 1.5%
     - 1.79% (12.5 mV)
     - 1.58% (11.1 mV)
     - sign-off's IR check of ``hhd_top`` run 41
   * - Top, at its landings on the partitions
     - 1.5%
     - 0.92% (6.42 mV)
     - 1.05% (7.38 mV)
     - flat analysis, ``hhd_part`` run 29 and ``hhd_top`` run 41
   * - Both levels, sum of the sign-off figures
     - 2.5%
     - 2.53%
     - 2.37%
     - ``make levels-ir``, ``hhd_part`` run 29 and ``hhd_top`` run 41
   * - Both levels, at the partition cells
     - 2.5%
     - 1.70% (11.89 mV)
     - 1.48% (10.37 mV)
     - flat analysis, ``hhd_part`` run 29 and ``hhd_top`` run 41

On run 41 every figure of the flat analysis is within its share. On run 18
the top's own cells met their share in both analyses. In run 17, with M5 straps every 10.8 um, they
read 1.76% and 1.59% in sign-off, about two thirds of it in the rails and via
stacks below M5 beside the light banks, which feed the rails from one side.
The figures at sign-off's partition terminals are over the top's share, and
so is the sum on ``VDD``, but they measure sign-off's model of the
partitions and not the grid (Sign-off faults and their stand-in checks).


Scan
====

Every flop is a scan flop except those of the reset synchronizers. The block
has 44 chains on ``scan_in[43:0]`` and ``scan_out[43:0]``, and each chain
stays within one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 18 20

   * - Chains
     - Level
     - Clock
     - Flops a chain
     - Inversion
   * - 8p to 8p+7
     - ``u_part<p>``, p = 0 to 3
     - ``clk``
     - 1,749
     - inverted
   * - 32 to 41
     - top
     - ``clk``
     - 1,405
     - inverted
   * - 42
     - top
     - ``clk``
     - 1,397
     - inverted
   * - 43
     - top, the AXI bridge
     - ``axi_clk``
     - 98
     - not inverted

The lengths are those of the chain lists that the layout flow wrote for
``hhd_part`` run 29 and ``hhd_top`` run 41, 71,513 flops in all. Every scan
flop has only an inverting output, so a chain with an odd number of flops
returns its data inverted at ``scan_out``. The scan shift simulation (``make
scan-shift``) shifted every chain of the routed netlists of these runs and
measured each length and inversion as listed. The chain trace of ``make
handoff-scan`` was not run on these runs.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 28 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Port delays
   * - Functional
     - 0
     - 0
     - 714 ps and 1,428 ps
     - as in Port budgets
   * - Scan shift
     - 1
     - 1
     - both 10 ns (100 MHz)
     - 4 ns in and out

With ``test_mode`` high the synchronized resets are held inactive, and
``scan_en`` opens every clock gate through its test enable. Both clocks
shift at 100 MHz and must still reach the ports within 30 ps of each other. A load
of the longest chain takes 1,749 cycles, or 17.49 us. Capture cycles were
neither timed as a mode of their own nor simulated (scan shift 01).


Open items
==========

Each open item stands in ``signoff/pending`` or in the run records with its
figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Figure
     - Source
   * - IR drop of the top at the partitions, a fault of sign-off's model
     - 1.79% (``VDD``, 12.5 mV at ``u_part3``, (968.1, 92.2) um) and 1.58%
       (``VSS``, 11.1 mV at ``u_part0``, (118.4, 92.2) um) against 1.5%.
       The flat analysis stands in. At the landings it reads 0.92% on
       ``VDD`` and 1.05% on ``VSS``, within the share.
     - sign-off's IR check of ``hhd_top`` run 42, and ``make
       levels-ir-flat``
   * - IR drop of both levels, a fault of sign-off's model
     - 2.53% (``VDD``) against 2.5%, and 2.37% (``VSS``), as the sum of the
       sign-off figures. The flat analysis stands in, with 1.70% and 1.48%
       at the partition cells.
     - ``make levels-ir``, ``hhd_part`` run 29 and ``hhd_top`` run 41
   * - Die area of the partition
     - 35,889 um2 against 29,860 um2
     - sign-off, ``hhd_part`` run 29
   * - Die area of the block
     - 195,178 um2 against 159,600 um2
     - sign-off, ``hhd_top`` run 42

The area goals were measured at the RTL freeze before the report walk. The
outline step sizes the partition for the specification's 62% utilization from
its synthesized cells, the walk added 4.7% to them, and the block's outline
follows the partitions'. The RTL frozen at ``dca838d``, whose walk takes no
update slot and carries the entries of a waiting half over an interval start,
raised the partition's synthesized cells from 51,628 to 67,287, so its
outline grew to 229.824 x 157.140 um in ``hhd_part`` run 28. In run 29 the
partition's strip equation also counts the four channels at its east-edge
pins (190.56 um of the top's own width in place of 156 um), which gives
223.776 x 160.380 um. On the RTL before the freeze, in ``hhd_part`` placement
10 the partition fits the goal's outline (64.4% placed, slack met), but the
top at the die that follows (978.480 x 163.080 um), with the center-bound
pins still on the south edge, leaves 91 router violations in the south
channel at ``u_part1``'s center-facing pins and in the center, so that
change was reverted. The east-edge pins have not been tried at that
outline. Three earlier grids gave 7.7%, 5.7% and 3.9% at the
partition terminals (``hhd_top`` runs 08, 09 and 11 to 16, the last while
the locked limits counted each SRAM twice). Run 17 kept M5 at 10.8 um,
because M5 straps every 5.4 um had raised global routing's overflow from
1,544 to 3,947 and broken setup, and that left the top's own cells at 1.76%.
Run 18 puts M5 back at 5.4 um with the same overflow of 3,947 (3,072 at
10.8 um on the same netlist), and its routed ECO also repairs hold between
registers. The top's own cells then meet their share, and the setup miss
halves to 23.3 ps. Up to run 40 the south channel below ``u_part1``'s
center-facing corner carried about 570 nets, global routing left 4,215
tracks over capacity there, and setup missed by 205.9 ps. With the
center-bound pins on the partitions' east edges, run 41 leaves an overflow
of 28 and meets setup.

The testbench cannot show the following, and each stands in the open list
with its reason:

- Votes are never driven to their saturation at 16,777,215, so the 24-bit
  saturation and the 27-bit eviction compare at the top of their range are
  not checked by simulation.
- The order of reports between the ways of one partition is not checked,
  because the walk makes a deferred report after the reports of younger
  crossings of its way.
- ``REPORT_DEFERRED`` is checked within a range, because a report that the
  walk made looks at the ports like one that the entry's last test made.
- A light request exactly two cycles behind a sweep write is not shown to
  have occurred.
- Around an interval start under traffic, ``LREQS`` and ``REPORT_DEFERRED``
  are checked within a range.
- Ten kinds of surviving mutant are listed, each with the reason that no
  port shows it or that the bench does not reach it.

A report walk reads a deep half only in cycles in which the update there
leaves the read free. One flow at line rate, or two or three in turn, leave
it free in every cycle, because each of their updates takes its bucket from
the bypass. Four or more flows in turn in their own buckets of one half hold
that half's walk, and a deferred report of an idle entry there waits for as
long as that traffic lasts. An interval start waits for running walks for at
most 4,096 settled cycles and then carries the entries of such a half over
the start, and their reports are made afterwards (wukari-hhd interface guide,
Reports and Intervals). Every update is counted in the ways that it reaches.

Sign-off's slack check times the capture edge of a port budget at the
reference register's late clock arrival, where flat timing takes the early
arrival with reconvergence credit. On ``scan_out[9]`` of ``hhd_top`` run 41
sign-off read +115.8 ps and flat timing -1.27 ps. Port paths are therefore
judged by flat timing as well (Port budgets).


Sign-off faults and their stand-in checks
=========================================

Sign-off's IR figure for the top at the partitions measures its own model of
them. Its voltage file holds each partition as one terminal, tied to one node
of each of the partition's M6 supply pins, the node nearest the partition's
center, so each partition's 137.2 mW (``hhd_part`` run 29) is drawn along its
center line. The project's flat analysis (``make levels-ir-flat``) stands in
for that part of the check, and the open list gives sign-off's figures as tool
rows. In the
flat analysis every partition cell draws its own current through the
partition's grid. On ``hhd_part`` run 29 and ``hhd_top`` run 41 the sum of
both levels at the partition cells meets its 2.5% (1.70% on ``VDD``, 1.48% on
``VSS``), and the top's part at its landings on the partitions meets its 1.5%
(0.92% and 1.05%).

The top's own cells need no stand-in. In the flat analysis of run 41 they
meet their 1.5% with 0.77% and 0.96%. Sign-off reports only its worst point,
at the partition terminals, so it gives no figure of its own for them.
