Runs
====

Every layout run that decided something has a record beside this file. The
table gives each run's stage reached and its figures at that stage. Slack is
at SS with the aging derate and 5% OCV. Placement and global-route figures are
the flow's estimates, and the routed rows are sign-off's figures where a
sign-off run is named. Figures on paths through an SRAM rest on its
typical-only view and are estimates. Area is standard-cell area (no macros),
or utilization where the record gives only that.

hhd_part
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area
   * - placement 01
     - placement, 6 ways
     - -349.4
     - -156,759
     - not timed
     - not routed
     - not routed
     - 71.6% utilization
   * - placement 02
     - placement, 6 ways
     - -354.1
     - -151,956
     - not timed
     - not routed
     - not routed
     - 71.5%
   * - placement 03
     - placement, 6 ways
     - -343.6
     - -188,599
     - not timed
     - not routed
     - not routed
     - 71.6%
   * - placement 04
     - placement, 7 ways
     - +51.3
     - 0
     - not timed
     - not routed
     - not routed
     - 73.0%
   * - placement 05
     - placement
     - +37.1
     - 0
     - not timed
     - not routed
     - not routed
     - 62.6%
   * - placement 06
     - placement
     - +27.2
     - 0
     - not timed
     - not routed
     - not routed
     - 62.5%
   * - placement 08
     - placement
     - +32.2
     - 0
     - not timed
     - not routed
     - not routed
     - 62.4%
   * - placement 09
     - placement
     - +35.3
     - 0
     - not timed
     - not routed
     - not routed
     - 62.2%
   * - 10 clock
     - clock tree
     - +5.1
     - 0
     - -3.1
     - not routed
     - not routed
     - not recorded
   * - 11 route
     - routed, sign-off timing and layout
     - +13.6
     - 0
     - +9.6
     - 3 gcell edges
     - 0
     - 11,840 um2, 66.3%
   * - 12 trunks and hold
     - routed, sign-off timing and layout
     - +5.4
     - 0
     - +11.4
     - not recorded
     - 0
     - 11,643 um2
   * - 13 sign-off
     - routed, sign-off without power and IR
     - +14.9
     - 0
     - +9.1
     - not recorded
     - 0
     - 11,229 um2, 64.5%
   * - 14 whole sign-off
     - SIGNOFF PASS, recorded
     - +14.9
     - 0
     - +9.1
     - not recorded
     - 0
     - 11,229 um2, 64.5%
   * - 15 rebuild, whole sign-off
     - SIGNOFF PASS, recorded
     - +14.9
     - 0
     - +9.1
     - not recorded
     - 0
     - 11,229 um2, 64.5%
   * - 16 strap trial, whole sign-off
     - SIGNOFF PASS, recorded (offset 2.7 um); the 1.6 um trial broke the top's routing
     - +14.9
     - 0
     - +9.1
     - not recorded
     - 0
     - 11,229 um2, 64.5%
   * - 17 supply vias, whole sign-off
     - SIGNOFF PASS, recorded; 30 supply vias off the SRAM pin wires
     - +14.9
     - 0
     - +9.1
     - not recorded
     - 0
     - 11,229 um2, 64.5%
   * - 18 report walk, whole sign-off
     - SIGNOFF FAIL, recorded (mutants 22/30, one gate-level run, area goal)
     - +6.8
     - 0
     - +8.5
     - 3 tracks
     - 0
     - 12,188 um2, 64.0% placed
   * - 19 the same layout, final bench, whole sign-off
     - SIGNOFF OPEN (area goal listed), recorded; mutants 26/30 and 17/20
     - +6.8
     - 0
     - +8.5
     - 3 tracks
     - 0
     - 12,188 um2, 64.0% placed
   * - 20 release run, rebuilt from a clean checkout, whole sign-off
     - SIGNOFF OPEN (area goal listed), recorded; the same layout as run 19
     - +6.8
     - 0
     - +8.5
     - 3 tracks
     - 0
     - 12,188 um2, 64.0% placed
   * - 21 RTL frozen at ``7315812`` (early report test), clean checkout,
       whole sign-off (``hhd_top-20-center.rst``)
     - SIGNOFF OPEN (area goal listed), recorded; rebuilt exactly for top
       runs 22 and 23
     - +2.8
     - 0
     - +2.4
     - not recorded
     - 0
     - 12,543 um2
   * - 22 rebuilt on a new machine from an empty build folder at
       ``b695e56``, whole sign-off (``hhd_top-24-crossings.rst``)
     - SIGNOFF OPEN (area goal listed); the same layout and figures as
       run 21
     - +2.8
     - 0
     - +2.4
     - not recorded
     - 0
     - 12,543 um2
   * - 23 ``make signoff`` from a clean checkout of ``c5d477f``
     - SIGNOFF OPEN (area goal listed), recorded; the same layout as run 21
     - +2.8
     - 0
     - +2.4
     - not recorded
     - 0
     - 12,543 um2
   * - 24 ``make signoff`` from a clean checkout of ``b168254``
     - SIGNOFF OPEN (area goal listed), recorded; the same layout and
       figures as run 23, bench runs 26.2 s
     - +2.8
     - 0
     - +2.4
     - not recorded
     - 0
     - 12,543 um2
   * - placement 10 trial d2, the outline of the die area goal
       (``hhd_part-placement-10.rst``)
     - GDS in a scratch checkout; sign-off's slack and electrical checks
       only
     - +10.2
     - 0
     - +7.2
     - 11
     - 0
     - 64.4%
   * - 25 ``make all`` from a clean checkout of ``2659959``, the walk's
       slot take and the bridge's held request (``hhd_top-32-walk-slot.rst``)
     - SIGNOFF FAIL on slack (the high-word write gate's enable and the
       update inputs); stopped in sign-off
     - -13.3
     - -256.5
     - +9.0
     - not recorded
     - 0
     - not recorded
   * - 26 layout of ``3529b48`` (own write enable register, port hold ECO),
       sign-off at ``68b0aa6``
     - SIGNOFF OPEN (area goal), recorded and withdrawn; outline 211.680 x
       147.420 um
     - +8.0
     - 0
     - +9.5
     - not recorded
     - 0
     - 12,341 um2
   * - 27 layout of ``8fd8c07`` (outline of runs 18 to 24), sign-off at
       ``30e4161``
     - SIGNOFF OPEN (area goal), recorded
     - +8.3
     - 0
     - +8.7
     - not recorded
     - 0
     - 12,263 um2
   * - trial of the first carried logic (``50381fa``, ``e93f571``)
     - routed; not signed off
     - +6.4 (flow's estimate)
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - 28 layout and sign-off of ``dca838d`` (RTL freeze), outline
       229.824 x 157.140 um
     - SIGNOFF OPEN (area goal), recorded
     - +9.9
     - 0
     - +2.9
     - not recorded
     - 0
     - 15,351 um2
   * - 29 center-bound pins on the east edge (``a0f1197``), outline
       223.776 x 160.380 um; release build of ``f32997e``, sign-off at
       ``27b4c89`` (``hhd_top-41-east-pins.rst``)
     - SIGNOFF OPEN (area goal), recorded
     - +9.8
     - 0
     - +3.4
     - not recorded
     - 0
     - 15,220 um2
   * - placement 11 trial p2, the outline listed before the mend
       (``hhd_part-placement-11.rst``)
     - placement, in a scratch checkout
     - +22.9 (flow's estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 69.5% utilization
   * - 30 smallest outline within the utilization target, write-mask
       trees (``9ff0be9``), 217.728 x 157.140 um; release build and
       sign-off there (``hhd_part-placement-11.rst``)
     - SIGNOFF OPEN (area goal), recorded
     - +1.5
     - 0
     - +7.5
     - 14
     - 0
     - 14,850 um2

   * - 31 six ways (``b296345``), cell growth 1.255, 204.768 x 146.340 um
       (``hhd_part-31-six-ways.rst``)
     - routed; flow gate only
     - +6.3
     - 0
     - +9.9
     - not recorded
     - 0
     - 63.5% utilization
   * - 32 cell growth 1.25, 202.176 x 146.340 um, inputs' setup target 40 ps
       (``hhd_part-31-six-ways.rst``)
     - routed; the trunk check failed (45.1 um of trunk on M4)
     - +12.5
     - 0
     - +10.5
     - not recorded
     - 0
     - 64.4% utilization
   * - 33 trunk row off the M6 straps (``1b61619``); sign-off with
       ``--record`` (``hhd_part-31-six-ways.rst``)
     - SIGNOFF PASS, recorded
     - +9.9
     - 0
     - +4.4
     - not recorded
     - 0
     - 12,866 um2

hhd_top
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area
   * - placement 01
     - placement, placeholder partition view
     - -743.4
     - -286,894
     - not timed
     - not routed
     - not routed
     - not recorded
   * - placement 02
     - placement, placeholder partition view
     - -410.1
     - -23,673
     - not timed
     - not routed
     - not routed
     - 106,417 um2 core, 79%
   * - placement 03 (run 14)
     - placement, released partition views
     - -16.4
     - -219.1
     - not timed
     - forecast routes, tightest 117%
     - not routed
     - 85% of the core with macros
   * - 04 scan and clock
     - clock tree, scan stitched
     - -4.5
     - -16.7
     - +1.4 (SS), +4.8 (FF)
     - not routed
     - not routed
     - 86% of the core with macros
   * - 05 route
     - routed, GDS, sign-off timing and layout groups
     - -14.1 (sign-off)
     - -22.2 (sign-off)
     - +6.2 (SS), +6.6 (FF)
     - 1,831 tracks over the adjusted capacity, none over the tracks
     - 0 (router), 1,201 at sign-off against the partition abstract
     - 14,089 um2, 86.6% of the core with macros
   * - 06 sign-off
     - routed, sign-off timing and layout
     - -17.5
     - -112.5
     - +6.5
     - not recorded
     - 0
     - not recorded
   * - 07 balance
     - routed, sign-off timing
     - -63.5
     - -968
     - +3.7
     - not recorded
     - 0
     - not recorded
   * - 11 rebuild, whole sign-off
     - SIGNOFF FAIL (slack, IR, DRC), recorded
     - -69.4
     - -829.5
     - +2.2
     - not recorded
     - 0
     - 15,836 um2
   * - placement 04 (queue anchors)
     - placement, stopped there
     - -295.5 (flow)
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
   * - 12 relay
     - routed, sign-off stopped in drc, nothing recorded
     - -33.0
     - -117
     - not read
     - not recorded
     - 0
     - not recorded
   * - 13 link anchors
     - routed, sign-off stopped in drc, nothing recorded
     - +5.3
     - 0
     - +3.4
     - not recorded
     - 0
     - not recorded
   * - 14 routed ECO, whole sign-off
     - SIGNOFF FAIL on a stale open row (slack), open: IR, DRC; recorded
     - +5.3
     - 0
     - +3.4
     - not recorded
     - 0 (router), 10 M4.S.2 at sign-off
     - 15,930 um2
   * - 15 port hold ECO, whole sign-off
     - SIGNOFF OPEN (IR, DRC listed); recorded; flat timing passes
     - +5.3
     - 0
     - +3.4
     - not recorded
     - 0 (router), 10 M4.S.2 at sign-off
     - 15,928 um2
   * - 16 with partition run 17, whole sign-off
     - SIGNOFF OPEN (IR listed); recorded; DRC passes
     - +5.3
     - 0
     - +3.4
     - not recorded
     - 0
     - 15,928 um2
   * - 17 report walk, M8 grid, longer routed ECO, whole sign-off
     - SIGNOFF FAIL, recorded (setup, levels; IR and area goal listed)
     - -46.9
     - -1,135
     - +3.2
     - 3,072 (1,544 in run 16); 3,947 with M5 at 5.4 um
     - 0
     - 16,032 um2
   * - 18 M5 every 5.4 um, hold repair between registers, whole sign-off
     - SIGNOFF OPEN (setup, IR tool rows, levels, area goal listed), recorded
     - -23.3
     - -377
     - +9.1
     - 3,947
     - 0
     - 16,303 um2
   * - queue tries (run 19 record)
     - four layouts against the merge's miss, none kept: GPL-0301, -307.8,
       GRT-0116, -98.2 ps (the routed ECO's timer)
     - see record
     - see record
     - see record
     - 1,205 tracks left (north channel 11.88 um)
     - not routed
     - not recorded
   * - 19 update and scan inputs' hold buffers out, release run, whole sign-off
     - SIGNOFF OPEN (setup, IR tool rows, levels, area goal listed), recorded
     - -23.2
     - -289
     - +9.1
     - 3,947
     - 0
     - 16,253 um2
   * - center trials (run 20 record)
     - eleven layouts: wider south channels, halos, the hub's response mux,
       a north channel of 11.88 um, a reshaped partition
     - see record
     - see record
     - see record
     - see record
     - see record
     - not recorded
   * - 20 center-side halo 2.16 um, hub response mux anchored, channel
       boxes at the pins, ``rpt_ready`` walked, whole sign-off
     - SIGNOFF FAIL on the stale setup rows (slack); IR tool rows, levels,
       area goal listed; project checks not run
     - +3.7
     - 0
     - +4.7
     - not recorded
     - 0
     - 16,019 um2
   * - 21 RTL frozen at ``7315812``, clean checkout, whole sign-off
     - SIGNOFF FAIL on one slew (60.47 ps); stopped, not recorded
     - met
     - 0
     - met
     - not recorded
     - 0
     - not recorded
   * - 22 slews repaired with 5% in hand in the routed ECO
     - the same slew (60.47 ps); stopped in sign-off, not recorded
     - met
     - 0
     - met
     - not recorded
     - 0
     - not recorded
   * - 23 crossings at three times the M7 width, whole sign-off
     - SIGNOFF FAIL (slew 60.56 ps; levels and power without the
       partition's report, run again with ``--only``), recorded
     - +23.2
     - 0
     - +3.5
     - not recorded
     - 0
     - 15,929 um2
   * - 24 chains across ``u_part0`` moved back in the routed ECO, whole
       sign-off (``hhd_top-24-crossings.rst``)
     - SIGNOFF FAIL on the stale slew rows alone (slew met); flat timing
       -0.51 ps hold at FF on ``scan_out[32]``
     - +23.4
     - 0
     - +3.5
     - not recorded
     - 0
     - 15,929 um2
   * - 25 output hold margin 55 ps in the layout constraints
     - routed ECO, -41.5 ps in the report merge in functional mode;
       reverted, not signed off
     - -41.5 (layout timer, functional mode)
     - not recorded
     - +4.1 (ECO timer)
     - not recorded
     - 0
     - not recorded
   * - 26 a hold buffer ahead of each output under 15 ps at FF
     - GDS; flat timing on the routed stage +1.47 ps hold at FF; not
       signed off
     - +10.1 (ECO timer)
     - not recorded
     - +3.2 (ECO timer)
     - not recorded
     - 0
     - not recorded
   * - 27 the same under 22 ps (54 outputs)
     - GDS; flat timing on the routed stage met; not signed off
     - +10.2 (ECO timer)
     - not recorded
     - +3.2 (ECO timer)
     - not recorded
     - 0
     - not recorded
   * - 28 ``make signoff`` from a clean checkout of ``c5d477f``
     - SIGNOFF OPEN (IR tool rows, levels, area goal), recorded; flat
       timing met
     - +23.4
     - 0
     - +3.5
     - not recorded
     - 0
     - 15,933 um2
   * - 29 ``make signoff`` from a clean checkout of ``b168254``
     - SIGNOFF OPEN (IR tool rows, levels, area goal), recorded; the same
       layout and figures as run 28; flat timing met
     - +23.4
     - 0
     - +3.5
     - not recorded
     - 0
     - 15,933 um2
   * - release build of ``c3f9213`` at the die of 978.480 x 163.080 um
       (``hhd_part-placement-10.rst``); not numbered, reverted at
       ``8e7e71c``
     - detailed routing stopped with unrouted nets
     - +2.8 (after the clock tree, flow's estimate)
     - not recorded
     - -0.2 (flow's estimate)
     - 4,552
     - 91
     - not recorded
   * - 30 top on the views of partition run 25 (``2659959``)
     - routed; stopped before sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - 31 top on partition run 26's views (``3529b48``), sign-off at
       ``42d2dbc``
     - SIGNOFF FAIL on slack (report merge) and port buffers
       (``rpt_ready``); stopped in sign-off
     - -30.7
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - 32 layout of ``8fd8c07`` on partition run 27's views, sign-off at
       ``30e4161``
     - SIGNOFF FAIL on slack and slew (both listed since), and levels (the
       partition's sign-off still ran; ``--only levels`` afterwards reads
       OPEN); IR passes; recorded
     - -28.5
     - -124.7
     - +4.9
     - not recorded
     - 0
     - 16,235 um2
   * - trial: the report merge held between the hub and the banks, on run
       32's floorplan
     - stopped after placement: light row 1's bank 6 sweep path -389 ps
     - -389 (flow's estimate)
     - not recorded
     - not timed
     - not routed
     - not routed
     - not recorded
   * - 33 on partition run 28's views, east-end blockage (``dca838d``)
     - stopped in detailed routing, 113 markers below ``u_part1``'s corner
     - not timed
     - not timed
     - not timed
     - 4,215 (adjusted capacity)
     - 113
     - not recorded
   * - 34 blockage at the inner corners (``0b28cf1``, not kept)
     - hard: stopped in detailed placement (DPL-0033); soft: stopped in
       detailed routing
     - not timed
     - not timed
     - not timed
     - 3,594 (soft)
     - 376 (soft)
     - not recorded
   * - 35 the router's finish step (``042c6df``)
     - routed; sign-off stopped after slack and electrical
     - -205.9
     - -1,890
     - not recorded
     - 4,215
     - 0
     - not recorded
   * - 36 to 39 register link in the north channel (``5d47b9e`` and edits,
       reverted at ``db0fc9d``)
     - 36 stopped in global routing (514 edges short); 37 routed; 38
       and 39 stopped at the clock tree and placement
     - 37: -219.8 (ECO timer); 38: -573.6 at the tree; 39: -781.0 at
       placement
     - not recorded
     - not recorded
     - 37: 252
     - 37: 0
     - not recorded
   * - 40 layout of ``db0fc9d`` on partition run 28's views, sign-off
       there
     - SIGNOFF FAIL on slack, slew, clock slew, mutants and IR sources
       (see the record); recorded
     - -205.9
     - -1,890
     - +3.1
     - 4,215
     - 0
     - 16,106 um2
   * - 41 partition run 29's views, channels beside the inner
       partitions (``a0f1197``); sign-off in the working build at
       ``0fc10e4``, the same layout as the release build of ``f32997e``
       (``hhd_top-41-east-pins.rst``)
     - signed off without a record; SIGNOFF FAIL on gate-level simulation
       (the bench's expectation, mended at ``f4b5c93``) and stale pending
       rows; IR terminals (tool), area goal and levels open
     - +4.9
     - 0
     - +1.9
     - 28
     - 0
     - 16,306 um2
   * - 42 run 41 with the routed ECO of ``a440b01`` (scan-output repeaters
       in SLVT), sign-off at ``172d0a5`` (``hhd_top-41-east-pins.rst``)
     - see the record; recorded
     - +5.3
     - 0
     - +2.3
     - 28
     - 0
     - 16,306 um2
   * - 43 partition run 30's views, die 1,062.720 x 177.120 um, hold pads
       in the routed ECO (``552d596``); release build of ``9ff0be9``,
       sign-off there (``hhd_part-placement-11.rst``)
     - signed off without a record; flat timing (-2.57 ps) and the flat IR
       analysis (1.62% at the landings) failed
     - +9.8
     - 0
     - +0.4
     - 14
     - 0
     - 16,241 um2
   * - 44 run 43 with M9 groups across the die and one hold buffer off four
       outputs (``822ffb1``); sign-off there with ``--record``
       (``hhd_part-placement-11.rst``)
     - SIGNOFF OPEN (IR terminals, levels, area goal), recorded
     - +10.6
     - 0
     - +0.5
     - 14
     - 0
     - 16,240 um2
   * - 55 to 63 six-way top on partition runs 31 to 33, the routed ECO's
       flat step, routed balance and marker route in trials
       (``hhd_top-55-six-ways.rst``)
     - see the record
     - see the record
     - see the record
     - see the record
     - not recorded
     - 0
     - not recorded
   * - 64 partition run 33, routed ECO of ``2c34cab``; sign-off there with
       ``--record`` (``hhd_top-55-six-ways.rst``)
     - SIGNOFF FAIL (slack, clocks; open: IR, area goal), then SIGNOFF OPEN with those misses listed, recorded
     - -0.5
     - -0.6
     - -0.6
     - not recorded
     - 0
     - 16,164 um2
