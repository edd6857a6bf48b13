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
layouts and sign-off runs of ``hhd_part`` run 28 and ``hhd_top`` run 40,
which make built at ``dca838d`` and ``db0fc9d`` from the RTL frozen at
``dca838d``, unless a row names another run. The figures of the analyses
across the levels (flat timing, skew and flat IR drop) come from the older
runs that they name. The top's placement holds its center with the halos and
anchors of the wukari-hhd specification (Floorplan).
Slack and clock figures at SS include the end-of-life derate and 5% OCV.
Figures that depend on the SRAM rest on its typical-only view and are
estimates. The block is not signed off, because both outlines are over
their area goals, and the top's sign-off (``hhd_top`` run 40) misses setup,
the maximum transition on data and clock nets and its mutant score (see Open
items). That sign-off's own IR check stopped, because its configuration still
held the bump positions of the older, smaller die, and its power, IR and
levels checks were run again with the new positions (see Power).
Sign-off's IR figure for the top at the partitions is over its share, but it
measures sign-off's own model. The flat analysis that stands in for it meets
VSS and misses VDD at the partition landings (see Open items).


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Value
     - Source
   * - Die of ``hhd_top``
     - 1,062.720 x 177.120 um (188,229.0 um2, 6.00:1), core equal to the die
     - routed DEF, ``hhd_top`` run 40
   * - Area goal of the block
     - at most 159,600 um2, missed (see Open items)
     - block limits
   * - Partition ``hhd_part``
     - 229.824 x 157.140 um (36,114.5 um2), goal at most 29,860 um2, missed
     - partition LEF, ``hhd_part`` run 28
   * - Partitions in the block, lower left corners (um)
     - ``u_part0`` (6.480, 11.880) and ``u_part1`` (236.304, 11.880) in R0,
       ``u_part2`` (600.936, 11.880) and ``u_part3`` (830.760, 11.880)
       mirrored (MY)
     - routed DEF, ``hhd_top`` run 40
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
that the block keeps around its own partitions, whose obstructions also
cover their edges.


Pins
====

Every signal pin lies on the die edge and reaches 0.084 um into the block,
on M5 on the north and south edges and on M4 on the west edge. The east edge
has no signal pin. The spans are pin centers from the die's lower left
corner, read from the routed DEF of ``hhd_top`` run 40.

North edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``upd0_valid``, ``upd0_key[63:0]``
     - 65
     - 15.372 to 29.388
   * - ``upd1_valid``, ``upd1_key[63:0]``
     - 65
     - 245.196 to 259.212
   * - ``upd2_valid``, ``upd2_key[63:0]``
     - 65
     - 807.756 to 821.772
   * - ``upd3_valid``, ``upd3_key[63:0]``
     - 65
     - 1,037.580 to 1,051.596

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
     - 178.284 to 181.164
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (``u_part1``)
     - 16
     - 408.108 to 410.988
   * - ``scan_in[40:32]``
     - 9
     - 466.188 to 467.244
   * - ``rst_n``
     - 1
     - 473.004
   * - ``test_mode``, ``scan_en``
     - 2
     - 492.204 and 492.300
   * - ``scan_out[42:32]``
     - 11
     - 517.356 to 519.948
   * - ``clk``
     - 1
     - 533.100
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[95:0]``
     - 98
     - 542.988 to 559.980
   * - ``scan_in[42:41]``
     - 2
     - 600.780 and 600.876
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (``u_part2``)
     - 16
     - 656.076 to 658.956
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (``u_part3``)
     - 16
     - 885.900 to 888.780

West edge, M4:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - y (um)
   * - ``axi_clk``, ``axi_rst_n`` and the AXI4-Lite ports in use
     - 112
     - 0.780 to 11.436 (``axi_clk`` at 3.948)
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
     - south edge, x = 533.100 um
     - 714 ps (1.40 GHz)
     - 10 ns
     - 20 ps setup, 8 ps hold
   * - ``axi_clk``
     - west edge, y = 3.948 um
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
     - 623.8
     - 447.3
     - 358.3
     - sign-off, ``hhd_top`` run 40
   * - ``axi_clk``, port to the reference register
     - 620.9
     - 446.2
     - 357.1
     - sign-off, ``hhd_top`` run 40
   * - Partition, its ``clk`` pin to the mean arrival at its registers
     - 363.9
     -
     -
     - partition views, ``hhd_part`` run 28
   * - Partition alone, its ``clk`` port to the mean arrival
     - 370.9
     - 272.8
     - 223.8
     - sign-off, ``hhd_part`` run 28

The port budgets count from the reference register's arrival (Port budgets),
so your registers that exchange data with the block must see each clock at
that time. Deliver ``clk`` and ``axi_clk`` to the block's ports earlier than
to those registers by the block's insertion delay, 623.8 ps (``clk``) and
620.9 ps (``axi_clk``) at SS. The partition's own insertion delay is what the
block's top balances its tree against. It matters to you only if you place
the partition from its own views. The partition's sign-off reads 7.0 ps
more, because it drives ``clk`` from a BUFx4 and extracts with its own via
resistances.

The skew across the block (limit 120 ps) and in each partition (limit 60 ps),
measured flat by ``make levels-skew`` in the release run (``hhd_part`` run 20
and ``hhd_top`` run 19), is 56.6 ps across the block and 26.9 ps in each
partition at SS, and 49.7 ps across the block at FF.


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

In sign-off (``hhd_top`` run 40) the top misses setup in functional mode by
205.9 ps at SS, on paths between ``u_part0``'s channel stage and the center
(Open items), and meets it in shift mode with +135.6 ps. It meets hold with
+3.1 ps at SS and +2.6 ps at FF, in functional and shift mode.

Flat timing across the levels (``make levels-flat-timing``) on
``hhd_part`` run 23 and ``hhd_top`` run 28 meets setup and hold in both
modes: setup +14.7 ps at SS on the update inputs, hold +2.5 ps at SS inside
a partition and +4.2 ps at FF on the report outputs. Flat timing reads
output hold 9 to 15 ps lower than the top's own analysis, because its
reference register lies in a partition, so the routed ECO puts a hold
buffer ahead of each output that would fall short
(``runs/hhd_top-24-crossings.rst``).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS and
0.70 V at TT. You feed it through bumps on its M9 straps. Each supply's M9
straps stand in groups of four (1.6 um wide at a 4.0 um pitch), one group every
43.2 um, and the M8 straps (2.0 um) run east to west with one of each supply
every 6.0 um. The ``VSS`` group at the east end has only three straps, because
a fourth would lie past the die. Below them, the top's own cells are fed by M5
strap pairs every 5.4 um, as in the partitions. The grid step writes the bump
positions below (``hhd_top`` run 40), and the top's sign-off takes its supply
points from a copy of them in its configuration. For run 40 that copy still
held the 828 points of each supply of the 1,001.160 um die of ``hhd_top``
run 18. The first point of each supply lies on no strap of that supply in
run 40, so sign-off's IR analysis of run 40 stopped there. The copy now holds
run 40's positions, and the power, IR and levels checks of run 40 were run
again with them (``--only power,ir,levels``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Supply
     - Bumps
     - Columns, x of the group's center (um)
     - Rows, y (um)
   * - ``VDD``
     - 96
     - 24, from 44.56 to 1,038.16, every 43.2
     - 12.96, 56.16, 99.36, 142.56
   * - ``VSS``
     - 100
     - 25, from 22.96 to 1,016.56, every 43.2, and a column of three straps
       at 1,057.76
     - 34.56, 77.76, 120.96, 164.16

Each bump is written as the points where its group's straps cross the same
supply's M8 straps under a 16 um pad (960 points on ``VDD`` and 1,089 on
``VSS``), and sign-off feeds it at those points. The outer rows lie 12.96 um
inside the south and north edges, so their pads stay inside the die. The pads
of the end columns stay inside the west and east edges, except those of the
three-strap ``VSS`` column at the east end, which reach 3.04 um past the east
edge (to x = 1,065.76 um). Your bump map must allow for this. If your bumps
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
     - 137.6 mW
     - 196.5 mA
     - sign-off, ``hhd_part`` run 28
   * - The top's 16 light-bank SRAMs
     - 23.4 mW
     - 33.4 mA
     - sign-off, ``hhd_top`` run 40
   * - The top's own cells
     - 34.6 mW
     - 49.4 mA
     - sign-off, ``hhd_top`` run 40
   * - Block
     - 608.2 mW
     - 869 mA, on average 9.1 mA a bump of ``VDD`` and 8.7 mA of ``VSS``
     - ``make levels-ir-flat``, ``hhd_part`` run 28 and ``hhd_top`` run 40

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
     - 0.73% (5.14 mV)
     - 0.82% (5.75 mV)
     - sign-off, ``hhd_part`` run 28
   * - Top, its own cells
     - 1.5%
     - 0.98% (6.9 mV)
     - 1.17% (8.2 mV)
     - sign-off, ``hhd_top`` run 18, not yet measured on run 40
   * - Top, its own cells
     - 1.5%
     - 1.39% (9.72 mV)
     - 0.78% (5.42 mV)
     - flat analysis, ``hhd_part`` run 28 and ``hhd_top`` run 40
   * - Top, at sign-off's partition terminals
     - 1.5%
     - 2.49% (17.5 mV)
     - 2.50% (17.5 mV)
     - sign-off's IR check of ``hhd_top`` run 40, run again
   * - Top, at its landings on the partitions
     - 1.5%
     - 1.60% (11.19 mV), missed
     - 0.72% (5.01 mV)
     - flat analysis, ``hhd_part`` run 28 and ``hhd_top`` run 40
   * - Both levels, sum of the sign-off figures
     - 2.5%
     - 3.23%
     - 3.32%
     - ``make levels-ir``, ``hhd_part`` run 28 and ``hhd_top`` run 40
   * - Both levels, at the partition cells
     - 2.5%
     - 2.31% (16.17 mV)
     - 1.47% (10.31 mV)
     - flat analysis, ``hhd_part`` run 28 and ``hhd_top`` run 40

On run 18 the top's own cells met their share in both analyses. In run 17,
with M5 straps every 10.8 um, they read 1.76% and 1.59% in sign-off, about two
thirds of it in the rails and via stacks below M5 beside the light banks,
which feed the rails from one side. The figures at sign-off's partition
terminals and their sums were over their shares, but they measure sign-off's
model of the partitions and not the grid (Sign-off faults and their stand-in
checks).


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
     - not yet traced on these runs
   * - 32 to 41
     - top
     - ``clk``
     - 1,405
     - not yet traced on these runs
   * - 42
     - top
     - ``clk``
     - 1,397
     - not yet traced on these runs
   * - 43
     - top, the AXI bridge
     - ``axi_clk``
     - 98
     - not yet traced on these runs

The lengths are those of the chain lists that the layout flow wrote for
``hhd_part`` run 28 and ``hhd_top`` run 40, 71,513 flops in all. Every scan
flop has only an inverting output, and the chain trace of ``make
handoff-scan`` counts every inversion from ``scan_in`` to ``scan_out`` in the
routed databases. On ``hhd_part`` run 28 the trace stops in chain 2 at a clock
inverter (``CKINVDCx16``) that the timing repair put into the chain, so the
inversions of these runs are not given yet. The scan shift simulation (``make scan-shift``) measured the
chains of ``hhd_top`` run 15 as they were listed then, and it has not been
run since.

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
     - 2.49% (``VDD``, 17.5 mV at ``u_part0``, (121.4, 90.5) um) and 2.50%
       (``VSS``, 17.5 mV at ``u_part0``, (121.4, 90.4) um) against 1.5%.
       The flat analysis stands in: at the landings it reads 1.60% on
       ``VDD``, over the share at ``u_part0``'s north-west corner, and 0.72%
       on ``VSS``.
     - sign-off's IR check of ``hhd_top`` run 40, run again, and ``make
       levels-ir-flat``
   * - IR drop of both levels, a fault of sign-off's model
     - 3.23% (``VDD``) and 3.32% (``VSS``) against 2.5%, as the sum of the
       sign-off figures. The flat analysis stands in, with 2.31% and 1.47%
       at the partition cells.
     - ``make levels-ir``, ``hhd_part`` run 28 and ``hhd_top`` run 40
   * - Die area of the partition
     - 36,115 um2 against 29,860 um2
     - sign-off, ``hhd_part`` run 28
   * - Die area of the block
     - 188,229 um2 against 159,600 um2
     - sign-off, ``hhd_top`` run 40
   * - Setup of the top
     - -205.9 ps at SS in functional mode, 21 of 34,124 endpoints (1.89 ns
       in all), from ``u_part0``'s channel stage into the report merge's
       queue 0 and from the register hub into that stage
     - sign-off, ``hhd_top`` run 40
   * - Maximum transition at the top
     - 44 pins over 60 ps at SS (up to 660.3 ps, ``rebuffer79986/A``), 20 at
       TT and 19 at FF, in both modes. On clock nets 53.2 ps against 35 ps
       at TT on 7 clock pins of the report merge's queue 0.
     - sign-off, ``hhd_top`` run 40
   * - Mutant score of the top
     - 24 of 30 mutants caught (80%) against 85%
     - sign-off, ``hhd_top`` run 40

The area goals were measured at the RTL freeze before the report walk. The
outline step sizes the partition for the specification's 62% utilization from
its synthesized cells, the walk added 4.7% to them, and the block's outline
follows the partitions'. The RTL frozen at ``dca838d``, whose walk takes no
update slot and carries the entries of a waiting half over an interval start,
raised the partition's synthesized cells from 51,628 to 67,287, so its
outline grew to 229.824 x 157.140 um in ``hhd_part`` run 28. On the RTL
before it, in ``hhd_part`` placement 10 the partition fits the goal's
outline (64.4% placed, slack met), but the top at the die that follows
(978.480 x 163.080 um) leaves 91 router violations in the south channel at
``u_part1``'s center-facing pins and in the center, so that change was
reverted. Three earlier grids gave 7.7%, 5.7% and 3.9% at the
partition terminals (``hhd_top`` runs 08, 09 and 11 to 16, the last while
the locked limits counted each SRAM twice). Run 17 kept M5 at 10.8 um,
because M5 straps every 5.4 um had raised global routing's overflow from
1,544 to 3,947 and broken setup, and that left the top's own cells at 1.76%.
Run 18 puts M5 back at 5.4 um with the same overflow of 3,947 (3,072 at
10.8 um on the same netlist), and its routed ECO also repairs hold between
registers. The top's own cells then meet their share, and the setup miss
halves to 23.3 ps.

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
- Nine kinds of surviving mutant are listed, each with the reason that no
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
arrival with reconvergence credit. On ``scan_out[30]`` of ``hhd_top`` run 14
sign-off read +77.4 ps and flat timing -35.0 ps. Port paths are therefore
judged by flat timing as well, which passes on ``hhd_part`` run 23 and
``hhd_top`` run 28 (Port budgets).


Sign-off faults and their stand-in checks
=========================================

Sign-off's IR figure for the top at the partitions measures its own model of
them. Its voltage file holds each partition as one terminal, tied to one node
of each of the partition's M6 supply pins, the node nearest the partition's
center, so each partition's 137.6 mW (``hhd_part`` run 28) is drawn along its
center line. The project's flat analysis (``make levels-ir-flat``) stands in
for that part of the check, and the open list gives sign-off's figures as tool
rows. In the
flat analysis every partition cell draws its own current through the
partition's grid. On ``hhd_part`` run 28 and ``hhd_top`` run 40 the sum of
both levels at the partition cells meets its 2.5% (2.31% on ``VDD``, 1.47% on
``VSS``), but the top's part at its landings on the partitions reads 1.60% on
``VDD``, over its 1.5%, at ``u_part0``'s north-west corner, and 0.72% on
``VSS``. That miss is open.

The top's own cells need no stand-in. In the flat analysis of run 40 they
meet their 1.5% with 1.39% and 0.78%. Sign-off reports only its worst point,
at the partition terminals, so it gives no figure of its own for them.
