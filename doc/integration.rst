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
layouts and sign-off runs of ``hhd_part`` run 30 and ``hhd_top`` run 44,
which were built at ``9ff0be9`` from the RTL frozen at ``dca838d``, the top
laid out again with the grid and routed ECO of ``822ffb1``, unless a row
names another run. The analyses across the levels (flat timing, skew and flat
IR drop) were run on the same layouts. The top's placement holds its center with the halos and anchors of
the wukari-hhd specification (Floorplan).
Slack and clock figures at SS include the end-of-life derate and 5% OCV.
Figures that depend on the SRAM rest on its typical-only view and are
estimates. The top's sign-off (``hhd_top`` run 44) meets setup, hold, the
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
     - 1,062.720 x 177.120 um (188,229 um2, 6.00:1), core equal to the die
     - routed DEF, ``hhd_top`` run 43
   * - Area goal of the block
     - at most 159,600 um2, missed (see Open items)
     - block limits
   * - Partition ``hhd_part``
     - 217.728 x 157.140 um (34,214 um2), goal at most 29,860 um2, missed
     - partition LEF, ``hhd_part`` run 30
   * - Partitions in the block, lower left corners (um)
     - ``u_part0`` (6.480, 11.904) and ``u_part1`` (232.848, 11.904) in R0,
       ``u_part2`` (616.488, 11.904) and ``u_part3`` (842.856, 11.904)
       mirrored (MY)
     - routed DEF, ``hhd_top`` run 43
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
corner, read from the routed DEF of ``hhd_top`` run 43.

North edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``upd0_valid``, ``upd0_key[63:0]``
     - 65
     - 15.276 to 29.484
   * - ``upd1_valid``, ``upd1_key[63:0]``
     - 65
     - 241.644 to 255.948
   * - ``upd2_valid``, ``upd2_key[63:0]``
     - 65
     - 811.116 to 825.324
   * - ``upd3_valid``, ``upd3_key[63:0]``
     - 65
     - 1,037.484 to 1,051.692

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
     - 223.596 to 225.036
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (``u_part1``)
     - 16
     - 449.676 to 451.404
   * - ``scan_in[37:32]``
     - 6
     - 451.500 to 451.980
   * - ``test_mode``, ``scan_en``
     - 2
     - 498.540 and 498.636
   * - ``rst_n``
     - 1
     - 499.020
   * - ``scan_out[42:32]``
     - 11
     - 513.228 to 541.356
   * - ``clk``
     - 1
     - 533.100
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[95:0]``
     - 98
     - 548.844 to 575.820
   * - ``scan_in[42:38]``
     - 5
     - 615.372 to 615.756
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (``u_part2``)
     - 16
     - 615.852 to 617.292
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (``u_part3``)
     - 16
     - 842.220 to 843.660

``clk`` stands among the top's scan outputs, between ``scan_out[34]`` and
``scan_out[42]``. The scan ports of each partition stand below the edge that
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
     - 0.780 to 11.436 (``axi_clk`` at 4.620)
   * - ``s_axi_wstrb[3:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - 8
     - 175.404 to 176.268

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
     - 628.1
     - 451.6
     - 362.8
     - sign-off, ``hhd_top`` run 44
   * - ``axi_clk``, port to the reference register
     - 633.7
     - 449.6
     - 355.3
     - sign-off, ``hhd_top`` run 44
   * - Partition, its ``clk`` pin to the mean arrival at its registers
     - 352.0
     -
     -
     - partition views, ``hhd_part`` run 30
   * - Partition alone, its ``clk`` port to the mean arrival
     - 356.1
     - 261.5
     - 214.4
     - sign-off, ``hhd_part`` run 30

The port budgets count from the reference register's arrival (Port budgets),
so your registers that exchange data with the block must see each clock at
that time. Deliver ``clk`` and ``axi_clk`` to the block's ports earlier than
to those registers by the block's insertion delay, 628.1 ps (``clk``) and
633.7 ps (``axi_clk``) at SS. Note that the two figures differ by 5.6 ps,
so delivering each clock that early uses 5.6 ps of the 30 ps allowed
between the ports. The partition's own insertion delay is what the block's
top balances its tree against. It matters to you only if you place the
partition from its own views. The partition's sign-off reads 4.1 ps
more, because it drives ``clk`` from a BUFx4 and extracts with its own via
resistances.

The skew across the block (limit 120 ps) and in each partition (limit 60 ps),
measured flat by ``make levels-skew`` on ``hhd_part`` run 30 and ``hhd_top``
run 44, is 41.6 ps across the block and 22.5 ps in each partition at SS, and
59.7 ps across the block and 18.4 ps in each partition at FF.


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

In sign-off (``hhd_top`` run 44) the top meets setup in functional mode with
+10.6 ps at SS and in shift mode with +408.5 ps. It meets hold with +4.6 ps
at SS and +0.5 ps at FF, in functional and shift mode.

Flat timing across the levels (``make levels-flat-timing``) on ``hhd_part``
run 30 and ``hhd_top`` run 44 meets setup and hold in both modes: setup
+1.52 ps at SS in functional mode (``rpt_ready`` into the report merge) and
+71.3 ps in shift mode, hold +4.6 ps at SS and +4.1 ps at FF. Flat timing
reads output hold lower than the top's own analysis where an output's
reference register lies in a partition, so the routed ECO puts a hold buffer
ahead of each output that would fall short, and takes one off the outputs
that it leaves short of setup (``runs/hhd_top-24-crossings.rst`` and
``runs/hhd_part-placement-11.rst``).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS and
0.70 V at TT. You feed it through bumps on its M9 straps. Each supply's M9
straps stand in groups of four (1.6 um wide at a 4.0 um pitch), one group
every 42.40 um across the die, and the M8 straps (2.0 um) run east to west
with one of each supply every 6.0 um. The bump rows stand 43.2 um apart.
Below them, the top's own cells are fed by M5 strap pairs every 5.4 um, as in
the partitions. The grid step writes the bump positions below (``hhd_top``
run 44), and the top's sign-off takes its supply points from a copy of them
in its configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Supply
     - Bumps
     - Columns, x of the group's center (um)
     - Rows, y (um)
   * - ``VDD``
     - 100
     - 25, from 32.36 to 1,049.96, every 42.40
     - 12.96, 56.16, 99.36, 142.56
   * - ``VSS``
     - 100
     - 25, from 11.16 to 1,028.76, every 42.40
     - 34.56, 77.76, 120.96, 164.16

Each bump is written as the points where its group's straps cross the same
supply's M8 straps under a 16 um pad (1,000 points on ``VDD`` and 1,100 on
``VSS``), and sign-off feeds it at those points. The outer rows lie 12.96 um
inside the south and north edges, so their pads stay inside the die. The
pads of the end columns stay inside the west and east edges as well, 3.16 um
from the west edge (``VSS``) and 4.76 um from the east edge (``VDD``). If your bumps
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
     - 140.9 mW
     - 201.3 mA
     - sign-off, ``hhd_part`` run 30
   * - The top's 16 light-bank SRAMs
     - 23.4 mW
     - 33.4 mA
     - sign-off, ``hhd_top`` run 44
   * - The top's own cells
     - 35.9 mW
     - 51.3 mA
     - sign-off, ``hhd_top`` run 44
   * - Block
     - 622.8 mW
     - 890 mA, on average 8.9 mA a bump on each supply
     - sign-off, ``hhd_top`` run 44, and ``make levels-ir-flat``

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
     - 0.54% (3.81 mV)
     - 0.62% (4.34 mV)
     - sign-off, ``hhd_part`` run 30
   * - Top, its own cells
     - 1.5%
     - 1.13% (7.94 mV)
     - 0.94% (6.56 mV)
     - flat analysis, ``hhd_part`` run 30 and ``hhd_top`` run 44
   * - Top, at sign-off's partition terminals
     - 1.5%
     - 2.73% (19.1 mV)
     - 2.55% (17.8 mV)
     - sign-off's IR check of ``hhd_top`` run 44
   * - Top, at its landings on the partitions
     - 1.5%
     - 1.16% (8.14 mV)
     - 1.05% (7.37 mV)
     - flat analysis, ``hhd_part`` run 30 and ``hhd_top`` run 44
   * - Both levels, sum of the sign-off figures
     - 2.5%
     - 3.28%
     - 3.17%
     - ``make levels-ir``, ``hhd_part`` run 30 and ``hhd_top`` run 44
   * - Both levels, at the partition cells
     - 2.5%
     - 1.62% (11.32 mV)
     - 1.49% (10.41 mV)
     - flat analysis, ``hhd_part`` run 30 and ``hhd_top`` run 44

Every figure of the flat analysis is within its share. The worst ``VDD``
points lie at the north-west corner of ``u_part0``, the farthest from a bump.
The figures at sign-off's partition terminals are over the top's share, and
so are the sums, but they measure sign-off's model of the partitions and not
the grid (Sign-off faults and their stand-in checks).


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
``hhd_part`` run 30 and ``hhd_top`` run 44, 71,513 flops in all. Every scan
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
     - 2.73% (``VDD``, 19.1 mV at ``u_part0``, (115.3, 90.5) um) and 2.55%
       (``VSS``, 17.8 mV at ``u_part3``, (951.7, 90.4) um) against 1.5%.
       The flat analysis stands in. At the landings it reads 1.16% on
       ``VDD`` and 1.05% on ``VSS``, within the share.
     - sign-off's IR check of ``hhd_top`` run 44, and ``make
       levels-ir-flat``
   * - IR drop of both levels, a fault of sign-off's model
     - 3.28% (``VDD``) and 3.17% (``VSS``) against 2.5%, as the sum of the
       sign-off figures. The flat analysis stands in, with 1.62% and 1.49%
       at the partition cells.
     - ``make levels-ir``, ``hhd_part`` run 30 and ``hhd_top`` run 44
   * - Die area of the partition
     - 34,214 um2 against 29,860 um2
     - sign-off, ``hhd_part`` run 30
   * - Die area of the block
     - 188,229 um2 against 159,600 um2
     - sign-off, ``hhd_top`` run 44

The area goals were measured at the RTL freeze before the report walk. The
outline step sizes the partition so that the placed design stays within the
specification's 62% utilization by the plan's 3 points. The carried vectors
of the RTL frozen at ``dca838d`` raised the partition's synthesized cells
from 51,628 to 67,287, and the placed partition holds about 14,300 um2 of
cells and taps beside 7,865 um2 of SRAMs, so its core must be at least about
33,700 um2 at 65%. The block's die follows the partitions' outline and keeps
the 6:1 strip, with four 8.64 um channels at the partitions' east-edge pins.
``runs/hhd_part-placement-11.rst`` records the attempts at smaller outlines.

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
arrival with reconvergence credit, and the two can differ by over 100 ps on
one port path. Port paths are therefore judged by flat timing as well (Port
budgets).


Sign-off faults and their stand-in checks
=========================================

Sign-off's IR figure for the top at the partitions measures its own model of
them. Its voltage file holds each partition as one terminal, tied to one node
of each of the partition's M6 supply pins, the node nearest the partition's
center, so each partition's 140.9 mW (``hhd_part`` run 30) is drawn along its
center line. The project's flat analysis (``make levels-ir-flat``) stands in
for that part of the check, and the open list gives sign-off's figures as tool
rows. In the flat analysis every partition cell draws its own current through
the partition's grid. On ``hhd_part`` run 30 and ``hhd_top`` run 44 the sum
of both levels at the partition cells meets its 2.5% (1.62% on ``VDD``,
1.49% on ``VSS``), and the top's part at its landings on the partitions meets
its 1.5% (1.16% and 1.05%).

The top's own cells need no stand-in. In the flat analysis they meet their
1.5% with 1.13% and 0.94%. Sign-off reports only its worst point,
at the partition terminals, so it gives no figure of its own for them.
