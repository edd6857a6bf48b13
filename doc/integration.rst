============================
wukari-hhd integration notes
============================

wukari-hhd (``hhd_top``) is a hard block on ASAP7 that counts the flows of one
ingress pipe at 1.40 GHz. It contains four instances of the heavy partition
``hhd_part``, the two light rows, the report merge and the AXI4-Lite bridge,
with 112 two-port SRAMs in all (24 in each partition and 16 in the light
rows), and runs from one supply pair. It takes four updates a cycle on its
north edge, sends reports from the middle of its south edge and is
programmed over AXI4-Lite at its west end. What the ports and registers do
is given in the wukari-hhd interface guide.

The floorplan, grid, clock, power and timing figures below come from the
layouts of record, ``hhd_part`` run 33 and ``hhd_top`` run 64, and from
their sign-off runs, unless a row names another run. Both layouts were built
at the commit of record from the RTL frozen at six heavy ways (wukari-hhd
specification, RTL freeze). Flat timing across the levels was run on the
same layouts. The top's placement
holds its center with the halos and anchors of the wukari-hhd specification
(Floorplan). Slack and clock figures at SS include the end-of-life derate and
5% OCV. Figures that depend on the SRAM rest on its typical-only view and are
estimates.

The partition's sign-off (``hhd_part`` run 33) passes every check, its
die-area goal included. The top's sign-off (``hhd_top`` run 64) is open on
slack and on the port register skew of ``axi_clk``, each by less than
2.1 ps, on the IR figures at its partition terminals and on its die-area
goal (Open items). Flat timing across the levels on the flow's own layouts
meets setup and hold in both modes at SS and FF, and on sign-off's netlists
and extraction it misses by up to 4.43 ps. The skew across the block is
0.25 ps over its limit at SS. The flat IR analysis meets both rails. The
block is not signed off.


Outline and placement
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Value
     - Source
   * - Die of ``hhd_top``
     - 997.920 x 166.320 um (165,974 um2, 6.00:1), core equal to the die
     - routed DEF, ``hhd_top`` run 64
   * - Area goal of the block
     - at most 159,600 um2, missed (see Open items)
     - block limits
   * - Partition ``hhd_part``
     - 202.176 x 146.340 um (29,586 um2), goal at most 29,860 um2, met
     - partition LEF, ``hhd_part`` run 33
   * - Partitions in the block, lower left corners (um)
     - ``u_part0`` (6.480, 11.904) and ``u_part1`` (217.296, 11.904) in R0,
       ``u_part2`` (582.792, 11.904) and ``u_part3`` (793.608, 11.904)
       mirrored (MY)
     - routed DEF, ``hhd_top`` run 64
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
corner, read from the routed DEF of ``hhd_top`` run 64.

North edge, M5:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Ports
     - Count
     - x (um)
   * - ``upd0_valid``, ``upd0_key[63:0]``
     - 65
     - 15.852 to 29.868
   * - ``upd1_valid``, ``upd1_key[63:0]``
     - 65
     - 226.668 to 240.684
   * - ``upd2_valid``, ``upd2_key[63:0]``
     - 65
     - 761.580 to 775.596
   * - ``upd3_valid``, ``upd3_key[63:0]``
     - 65
     - 972.396 to 986.412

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
     - 207.852 to 209.292
   * - ``scan_in[15:8]``, ``scan_out[15:8]`` (``u_part1``)
     - 16
     - 418.668 to 420.108
   * - ``scan_in[42:32]``
     - 11
     - 420.204 to 421.164
   * - ``rst_n``
     - 1
     - 427.404
   * - ``test_mode``, ``scan_en``
     - 2
     - 469.548 and 469.644
   * - ``scan_out[42:32]``
     - 11
     - 484.236 to 512.940
   * - ``clk``
     - 1
     - 500.652
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data[95:0]``
     - 98
     - 517.740 to 551.820
   * - ``scan_in[23:16]``, ``scan_out[23:16]`` (``u_part2``)
     - 16
     - 582.156 to 583.596
   * - ``scan_in[31:24]``, ``scan_out[31:24]`` (``u_part3``)
     - 16
     - 792.972 to 794.412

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
     - 0.780 to 11.436 (``axi_clk`` at 4.524)
   * - ``s_axi_wstrb[3:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
     - 8
     - 164.652 to 165.516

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
     - south edge, x = 500.652 um
     - 714 ps (1.40 GHz)
     - 10 ns
     - 20 ps setup, 8 ps hold
   * - ``axi_clk``
     - west edge, y = 4.524 um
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
     - 633.6
     - 455.1
     - 365.6
     - sign-off, ``hhd_top`` run 64
   * - ``axi_clk``, port to the reference register
     - 630.4
     - 450.8
     - 359.4
     - sign-off, ``hhd_top`` run 64
   * - ``clk``, port to the mean arrival at the block's registers
     - 612.2
     - not run
     - 361.9
     - flat timing of the flow's layouts, ``hhd_top`` run 64
   * - ``axi_clk``, port to the mean arrival at the block's registers
     - 621.2
     - not run
     - 349.3
     - flat timing of the flow's layouts, ``hhd_top`` run 64
   * - Partition, its ``clk`` pin to the mean arrival at its registers
     - 336.3
     -
     -
     - partition views, ``hhd_part`` run 33
   * - Partition alone, its ``clk`` port to the mean arrival
     - 340.9
     - 249.4
     - 204.0
     - sign-off, ``hhd_part`` run 33

Sign-off times the top alone and takes the arrival at its reference
register. Flat timing of the flow's own layouts (``make
levels-flat-timing-layout``) times SS and FF only, and takes the mean over
the registers of both levels, from which flat timing counts the port
budgets.

The port budgets count from the mean register arrival (Port budgets), so
your registers that exchange data with the block must see each clock at that
time. Deliver ``clk`` and ``axi_clk`` to the block's ports earlier than to
those registers by the block's insertion delay, 612.2 ps (``clk``) and
621.2 ps (``axi_clk``) at SS. Note that the two figures differ by 9.0 ps, so
delivering each clock that early uses 9.0 ps of the 30 ps allowed between
the ports. The partition's own insertion delay is what the block's top
balances its tree against. It matters to you only if you place the partition
from its own views. The partition's sign-off reads 4.6 ps more, because it
drives ``clk`` from a BUFx4 and extracts with its own via resistances.

The partition's sign-off measures 36.4 ps of skew in the partition alone
(limit 60 ps). Measured flat by ``make levels-skew`` on sign-off's outputs,
the skew across the block is 120.25 ps at SS, 0.25 ps over its limit of
120 ps, from ``u_channel3.part_cfg_req_wdata[18]`` at 610.20 ps to
``u_link_stage0.bridge_rdata[10]`` at 730.45 ps, and 81.47 ps at FF. Each
partition instance reads 36.41 ps at SS.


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

In the top's sign-off (``hhd_top`` run 64) the slack check passed every
item but setup in functional mode at SS and hold at FF in both modes, which
miss by less than 1 ps (Open items). Setup in shift mode at SS has
+178.5 ps.

Flat timing across the levels on the flow's own layouts (``make
levels-flat-timing-layout``, which CI runs) meets setup and hold in both
modes at both corners:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Session
     - Worst setup slack
     - Worst hold slack
   * - Functional, SS
     - +13.25 ps (``rpt_ready`` into the report merge's spare valid flag)
     - +0.93 ps (``rpt_ready`` into a clock gate of the report merge)
   * - Functional, FF
     - +188.66 ps
     - +3.90 ps
   * - Scan shift, SS
     - +100.87 ps
     - +0.93 ps
   * - Scan shift, FF
     - +396.82 ps
     - +3.90 ps

Flat timing on sign-off's netlists and extraction (``make
levels-flat-timing``) misses on these layouts: setup -3.01 ps at SS from
``rpt_ready`` into the report merge's ``spare_valid`` and hold -4.43 ps at
FF on the output ``rpt_data[13]``. Shift mode at SS passes (setup
+84.99 ps, hold +3.51 ps). Timed alone, the top
counts its port budgets from a register of its own tree, and timed flat,
from the mean arrival over both levels, so the two can read one port path
differently. The last step of the top's routed ECO therefore times every
port and every end of the top in both views, in both modes at SS and FF,
and edits the top where both views allow (``runs/hhd_top-55-six-ways.rst``).


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS and
0.70 V at TT. You feed it through bumps on its M9 straps. Each supply's M9
straps stand in groups of four (1.6 um wide at a 4.0 um pitch), one group
every 41.44 um across the die, and the M8 straps (2.0 um) run east to west
with one of each supply every 6.0 um. The bump rows stand 43.2 um apart.
Below them, the top's own cells are fed by M5 strap pairs every 5.4 um, as in
the partitions. The grid step of ``hhd_top`` run 64 writes the bump
positions below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - Supply
     - Bumps
     - Columns, x of the group's center (um)
     - Rows, y (um)
   * - ``VDD``
     - 96
     - 24, from 31.96 to 985.08, every 41.44
     - 7.56, 50.76, 93.96, 137.16
   * - ``VSS``
     - 96
     - 24, from 11.24 to 964.36, every 41.44
     - 29.16, 72.36, 115.56, 158.76

Each bump is written as the points where its group's straps cross the same
supply's M8 straps under a 16 um pad (960 points on ``VDD`` and 864 on
``VSS``). The outer rows lie 7.56 um inside the south and north edges, so
the pads of those rows reach 0.44 um past the die edge. The pads of the end
columns stay inside the west and east edges, 3.24 um from the west edge
(``VSS``) and 4.84 um from the east edge (``VDD``). If your bumps stand
anywhere else, the IR analysis must be run again with your positions.

The current below is the power of the testbench's full-load workload (four
updates a cycle) at TT, divided by 0.70 V. Sign-off counts each SRAM at the
power of its Liberty view alone, about 2.8 mW for a way SRAM in this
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
     - 125.3 mW
     - 178.9 mA
     - sign-off, ``hhd_part`` run 33
   * - The top's 16 light-bank SRAMs and its own cells
     - 65.3 mW
     - 93.3 mA
     - sign-off, ``hhd_top`` run 64
   * - Block
     - 566.3 mW
     - 809 mA, on average 8.4 mA a bump on each supply
     - sign-off, ``hhd_top`` run 64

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
     - 0.94% (6.59 mV)
     - 0.71% (4.94 mV)
     - sign-off, ``hhd_part`` run 33
   * - Top, its own cells and at its landings on the partitions
     - 1.5%
     - 0.90% and 0.71%
     - 0.80% and 0.89%
     - ``make levels-ir-flat``
   * - Top, at sign-off's partition terminals
     - 1.5%
     - 1.74% (12.2 mV)
     - 1.64% (11.5 mV)
     - sign-off's power and IR checks of ``hhd_top`` run 64
   * - Both levels, at the partitions' cells
     - 2.5%
     - 1.80% (12.61 mV)
     - 1.28% (8.98 mV)
     - ``make levels-ir-flat``

The partition meets its share on both rails, and the flat analysis, in
which every partition cell draws its own current through the partition's
grid, meets every share. Sign-off's figure at its partition terminals
models each partition as one terminal at the node of each M6 supply pin
nearest the partition's center, so it draws the partition's whole power
along its center line. Its sum with the partition's share, 2.68% on
``VDD`` (``make levels-ir``), is over 2.5% for that reason. The figures of
the top come from a run of sign-off's power and IR checks alone, made
after the bump positions of the six-way die were copied into its
configuration.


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
   * - 8p to 8p+6
     - ``u_part<p>``, p = 0 to 3
     - ``clk``
     - 1,537
     - inverted
   * - 8p+7
     - ``u_part<p>``, p = 0 to 3
     - ``clk``
     - 1,532
     - not inverted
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
``hhd_part`` run 33 and ``hhd_top`` run 64, 64,709 flops in all. Every scan
flop has only an inverting output, so a chain with an odd number of flops
returns its data inverted at ``scan_out``. The scan shift simulation
(``make scan-shift``) shifted every chain of the routed netlists of
``hhd_part`` run 33 and ``hhd_top`` run 64 and measured each length and
inversion as listed. The chain trace of ``make handoff-scan`` was not run on
these runs.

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
of the longest chain takes 1,537 cycles, or 15.37 us. Capture cycles were
neither timed as a mode of their own nor simulated (scan shift 01).


Open items
==========

Each open item below gives its figure and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Figure
     - Source
   * - Setup of the top in functional mode at SS
     - -0.5 ps, on two paths from ``rpt_ready`` into the report merge's
       spare valid flag (-0.6 ps in all)
     - sign-off's slack check of ``hhd_top`` run 64
   * - Hold of the top at FF, both modes
     - -0.6 ps, the bridge's ``link_wdata[3]`` to the first register link
       stage
     - sign-off's slack check of ``hhd_top`` run 64
   * - Port register skew of ``axi_clk`` at SS
     - 73.4 ps against 71.4 ps, at the second flop of the AXI reset
       synchronizer
     - sign-off's clock check of ``hhd_top`` run 64
   * - IR drop of the top at sign-off's partition terminals
     - 1.74% and 1.64% against 1.5% (a model of sign-off's, Power)
     - sign-off's IR check of ``hhd_top`` run 64
   * - Flat timing on sign-off's netlists and extraction
     - setup -3.01 ps at SS (``rpt_ready`` into ``spare_valid``), hold
       -4.43 ps at FF (output ``rpt_data[13]``)
     - ``make levels-flat-timing``
   * - Skew across the block at SS
     - 120.25 ps against 120 ps
     - ``make levels-skew``
   * - The IR split
     - 2.68% on ``VDD`` against 2.5%, on sign-off's terminal figure; the
       flat analysis passes
     - ``make levels-ir levels-ir-flat``
   * - Die area of the block
     - 165,974 um2 against 159,600 um2
     - routed DEF, ``hhd_top`` run 64

At six heavy ways the partition meets its die-area goal. The block's die
follows the partitions' outline and keeps the specification's 6:1 strip,
with 20 um of channels over the partitions' height, so it is 6 x 166.32 =
997.92 um wide. A die of 159,600 um2 in that strip is at most 163.09 um
tall, which leaves partitions at most 143.09 um tall and 197.0 um wide
(28,190 um2). Their placed cells and SRAMs (19,054 um2 in ``hhd_part``
run 33) need about 29,300 um2 at the 65% upper end of the partition's
utilization target. ``signoff/pending`` lists the block's goal with this
cause.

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
center, so each partition's power is drawn along its center line. The
project's flat analysis (``make levels-ir-flat``) stands in for that part of
the check. In the flat analysis every partition cell draws its own current
through the partition's grid, and the top's own cells get a figure of their
own, which sign-off does not give. Neither gave a figure on these
layouts (Power).
