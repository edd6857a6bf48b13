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

The figures below come from the layouts of ``hhd_part`` run 17 and
``hhd_top`` run 16, built at the RTL freeze ``a1e7835`` with the layout
scripts of ``8993815``, unless a row names another run. Slack and clock
figures at SS include the end-of-life derate and 5% OCV. Figures that depend
on the SRAM rest on its typical-only view and are estimates. The block is not
signed off, because its IR drop is over the limit (see Open items).


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Value
     - Source
   * - Die of ``hhd_top``
     - 978.480 x 163.080 um (159,570.5 um2, 6.00:1), core equal to the die
     - sign-off, ``hhd_top`` run 16
   * - Area goal of the block
     - at most 159,600 um2
     - block limits
   * - Partition ``hhd_part``
     - 208.656 x 143.100 um (29,858.7 um2), goal at most 29,860 um2
     - sign-off, ``hhd_part`` run 17
   * - Partitions in the block, lower left corners (um)
     - ``u_part0`` (6.480, 11.880) and ``u_part1`` (215.136, 11.880) in R0,
       ``u_part2`` (559.032, 11.880) and ``u_part3`` (767.688, 11.880)
       mirrored (MY)
     - routed DEF, ``hhd_top`` run 16
   * - Signal layers
     - M1 to M7
     - layout settings
   * - Supply layers
     - M8 and M9
     - layout settings

The block is a 6:1 strip meant to lie between the pipe's last match-action
stage on the north and the telemetry export engine on the south. It was laid
out and signed off in R0 with its north edge toward the pipe, and no other
orientation has been checked.

The block uses every metal layer. Its signals are routed on M1 to M7 and its
grid takes M8 and M9, so none of your wires can cross it. Your grid can
continue the block's M8 straps, which run east to west and end at the west
and east edges, and its M9 straps, which run north to south and end at the
north and south edges. The IR figures in Power assume supply at the bumps
alone.

The rows and the M1 and M2 rails run to the die edge. Keep a halo of 2.16 um
beside the block and one row (0.27 um) above and below it. This is the halo
that the block keeps around its own partitions, whose obstructions also
cover their edges.


Pins
====

Every signal pin lies on the die edge and reaches 0.084 um into the block,
on M5 on the north and south edges and on M4 on the west edge. The east edge
has no signal pin. The spans are pin centers from the die's lower left
corner, read from the routed DEF of ``hhd_top`` run 16.

North edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``upd0_valid``, ``upd0_key[63:0]``
     - 65
     - 13.836 to 28.620
   * - ``upd1_valid``, ``upd1_key[63:0]``
     - 65
     - 222.540 to 237.324
   * - ``upd2_valid``, ``upd2_key[63:0]``
     - 65
     - 745.452 to 760.236
   * - ``upd3_valid``, ``upd3_key[63:0]``
     - 65
     - 954.156 to 968.940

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
     - 156.684 to 159.564
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (``u_part1``)
     - 16
     - 365.388 to 368.268
   * - ``scan_in[33:32]``
     - 2
     - 423.852 to 423.948
   * - ``rst_n``
     - 1
     - 428.460
   * - ``test_mode``, ``scan_en``
     - 2
     - 447.372 and 447.468
   * - ``scan_out[42:32]``
     - 11
     - 464.172 to 470.892
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[95:0]``
     - 98
     - 468.780 to 487.404
   * - ``clk``
     - 1
     - 490.956
   * - ``scan_in[42:34]``
     - 9
     - 558.156 to 559.020
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (``u_part2``)
     - 16
     - 614.508 to 617.388
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (``u_part3``)
     - 16
     - 823.212 to 826.092

West edge, M4:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - y (um)
   * - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite ports in use
     - 112
     - 0.780 to 11.436 (``axi_clk`` at 7.308)
   * - ``s_axi_wstrb[3:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - 8
     - 158.700 to 162.252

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
     - south edge, x = 490.956 um
     - 714 ps (1.40 GHz)
     - 10 ns
     - 20 ps setup, 8 ps hold
   * - ``axi_clk``
     - west edge, y = 7.308 um
     - 1,428 ps (700 MHz)
     - 10 ns
     - 20 ps setup, 8 ps hold, and 50 ps setup and 38 ps hold on paths
       to or from ``clk``

Inside the block, each clock reaches its registers through the block's own
tree. The top balances the partitions' registers and the AXI registers
against its own core registers, so one insertion delay describes each clock.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Source
   * - ``clk``, port to the mean arrival at the registers
     - 588.9
     - 422.9
     - 339.8
     - sign-off, ``hhd_top`` run 16
   * - ``axi_clk``, port to the mean arrival at the registers
     - 592.8
     - 424.6
     - 338.7
     - sign-off, ``hhd_top`` run 16
   * - Skew across the block, both clocks (limit 120)
     - 55.8
     -
     - 44.3
     - ``make levels-skew``, runs 17 and 16
   * - Skew in each partition (limit 60)
     - 25.1
     -
     - 16.5
     - ``make levels-skew``, runs 17 and 16
   * - Port register skew, ``clk`` and ``axi_clk``
     - 9.6, 20.0
     - 8.6, 22.5
     - 8.4, 23.4
     - sign-off, ``hhd_top`` run 16
   * - Partition, its ``clk`` pin to the mean arrival at its registers
     - 339.2
     -
     -
     - partition views, ``hhd_part`` run 17

The port budgets count from the mean arrival at the block's registers (Port
budgets), so your registers that exchange data with the block must see each
clock at that time. Deliver ``clk`` and ``axi_clk`` to the block's ports
earlier than to those registers by the block's insertion delay, 588.9 ps
(``clk``) and 592.8 ps (``axi_clk``) at SS. The partition's own insertion
delay is what the block's top balances its tree against. It matters to you
only if you place the partition from its own views.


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
about 4,100 ``clk`` cycles for an entry read. The full behaviour, including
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

Every port path met its budget in sign-off (``hhd_top`` run 16) and in flat
timing across the levels in both modes at SS and FF (``make
levels-flat-timing`` on runs 17 and 16, worst setup +4.99 ps at SS and worst
hold +3.45 ps at FF). The outputs kept +102.3 ps of setup at SS
(``rpt_data[69]``) and +59.6 ps of hold at FF (``s_axi_wready``) in sign-off.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS and
0.70 V at TT. You feed it through bumps on its M9 straps. Each supply's M9
straps stand in groups of four (1.6 um wide at a 4.0 um pitch), one group every
43.2 um, and the M8 straps (2.0 um) run east to west with one of each supply
every 7.2 um. The grid step writes the bump positions below, and the top's
sign-off takes them as its supply points.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Supply
     - Bumps
     - Columns, x of the group's center (um)
     - Rows, y (um)
   * - ``VDD``
     - 88
     - 22, from 45.64 to 952.84, every 43.2
     - 5.94, 49.14, 92.34, 135.54
   * - ``VSS``
     - 92
     - 23, from 24.04 to 974.44, every 43.2
     - 27.54, 70.74, 113.94, 157.14

Sign-off feeds each bump at the points where its group's straps cross the
same supply's M8 straps under a 16 um pad (616 points on ``VDD`` and 637 on
``VSS``). The outer rows lie 5.94 um inside the south and north edges, so
their pads reach 2.06 um past the die. The east ``VSS`` column has three
straps, because a fourth would lie outside the die, and its pad reaches
3.96 um past the east edge. Your bump map must allow for this. If your bumps
stand anywhere else, the IR analysis must be run again with your positions.

The current below is the power of the testbench's full-load workload (four
updates a cycle) at TT, divided by 0.70 V. Sign-off counts each SRAM at its
Liberty power plus the 1.8 mW of the limits, so the figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Power at TT
     - Current a rail
     - Source
   * - Each of the four partitions
     - 178.3 mW
     - 254.7 mA
     - ``hhd_part`` run 17
   * - The top's 16 light-bank SRAMs
     - 52.7 mW
     - 75.3 mA
     - ``hhd_top`` run 16
   * - The top's own cells
     - 33.6 mW
     - 48.0 mA
     - ``hhd_top`` run 16
   * - Block
     - 799.4 mW
     - 1,142 mA, on average 13.0 mA a ``VDD`` bump and 12.4 mA a ``VSS``
       bump
     - ``hhd_top`` run 16

The specification allows the block 2.5% of static IR drop on each rail and
shares it between the levels, 1.0% in the partition and 1.5% at the top,
because their drops add. Both levels are analyzed with ideal supplies at the
bumps, so none of the 2.5% is left to you. The drop in your package, bumps
and any grid ahead of them comes on top of it.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 16 20

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Source
   * - Partition
     - 1.0%
     - 0.74% (5.2 mV)
     - 0.72% (5.0 mV)
     - sign-off, ``hhd_part`` run 17
   * - Top, with the partitions' current
     - 1.5%
     - 3.93% (27.5 mV)
     - 3.98% (27.9 mV)
     - sign-off, ``hhd_top`` run 16
   * - Both levels
     - 2.5%
     - 4.68%
     - 4.70%
     - ``make levels-ir``, runs 17 and 16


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
     - 1,436
     - none
   * - 32 to 41
     - top
     - ``clk``
     - 1,404
     - none
   * - 42
     - top
     - ``clk``
     - 1,395
     - inverted
   * - 43
     - top, the AXI bridge
     - ``axi_clk``
     - 97
     - inverted

The lengths are those of the chain lists of ``hhd_part`` run 17 and
``hhd_top`` run 16, 61,484 flops in all. The scan shift simulation (``make
scan-shift``) measured every chain as listed, with the inversions above, on
the layout of ``hhd_top`` run 15, which run 16 rebuilt unchanged.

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
of the longest chain takes 1,436 cycles, or 14.36 us. Capture cycles were
neither timed as a mode of their own nor simulated (scan shift 01).


Open items
==========

Each open item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Figure
     - Source
   * - IR drop at the top, ``VDD``
     - 3.93% (27.5 mV at ``u_part0``, (110.8, 83.3) um) against 1.5%
     - sign-off, ``hhd_top`` run 16
   * - IR drop at the top, ``VSS``
     - 3.98% (27.9 mV at ``u_part2``, (663.4, 83.3) um) against 1.5%
     - sign-off, ``hhd_top`` run 16
   * - IR drop of both levels
     - 4.68% (``VDD``) and 4.70% (``VSS``) against 2.5%
     - ``make levels-ir``, runs 17 and 16

Sign-off takes each partition's whole current into the top's grid at one
node at the partition's center, and counts 799.4 mW for the block against
the 330 mW that the plan estimated. The top's own cells see 1.88% (``VDD``)
and 1.83% (``VSS``) at worst. Three grids were tried, with 7.7%, 5.7% and
3.9% at the top (``hhd_top`` runs 08, 09, 11 and 14).

The testbench cannot show the following, and each stands in the open list
with its reason:

- Votes are never driven to their saturation at 16,777,215, so the 24-bit
  saturation and the 27-bit eviction compare at the top of their range are
  not checked by simulation.
- A report that is deferred and whose entry is not updated again is lost in
  its interval (wukari-hhd interface guide, Reports). No bench run shows the
  loss.
- The order of reports between the ways of one partition is not checked.
- A light request exactly two cycles behind a sweep write is not shown to
  have occurred.
- Around an interval start under traffic, ``LREQS`` and ``REPORT_DEFERRED``
  are checked within a range.
- Eight kinds of surviving mutant are listed, each with the reason that no
  port shows it.

Sign-off's slack check times the capture edge of a port budget at the
reference register's late clock arrival, where flat timing takes the early
arrival with reconvergence credit. On ``scan_out[30]`` of ``hhd_top`` run 14
sign-off read +77.4 ps and flat timing -35.0 ps. Port paths are therefore
judged by flat timing as well, which passes on runs 17 and 16.


Sign-off faults and their stand-in checks
=========================================

No row of ``signoff/pending`` is marked as a fault of the sign-off command at
``hhd_top`` run 16, so no check of the project stands in for one of its
checks.
