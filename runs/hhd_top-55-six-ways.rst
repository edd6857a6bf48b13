hhd_top runs 55 to 64: six heavy ways and flat timing across the levels
========================================================================

These runs lay out the top on the six-way partition (partition runs 31 to
33, ``runs/hhd_part-31-six-ways.rst``). Top run 54, on partition run 30,
met sign-off's timing of the top alone, but flat timing across the levels
(``make levels-flat-timing``) missed at SS: setup -14.84 ps from
``scan_in[5]`` into ``u_part0``'s report queue and hold -2.89 ps from
``upd2_valid`` into ``u_part2``. The project's new check ``make
levels-flat-timing-layout``, which runs the same sessions on the flow's own
last layouts and extraction, read run 54 the same way::

  FAIL flat_timing func SS: setup -10.48 ps, hold -5.99 ps
  PASS flat_timing func FF: setup 188.36 ps, hold 3.54 ps
  FAIL flat_timing shift SS: hold -5.99 ps
  PASS flat_timing shift FF: setup 369.16 ps, hold 3.54 ps

Figures are in ps at SS under the functional constraints unless a row says
otherwise. "Flat" is ``make levels-flat-timing-layout``; "flow gate" is
``make flow-gate-hhd_top``, timed in OpenSTA on its own extraction, which
read the same slack as sign-off on run 48.

Cause
-----

The port budgets count from a register at the clock's mean arrival. Timed
alone, the top takes that register from its own tree, which shares most of
its clock path with the top's port registers, and models each partition by
its timing view. Timed flat, the register lies in a partition, on a branch
of its own from the clock root, so on a port path the early and late
derates of almost the whole clock path count against each other. On run 55
the two views read the same output (``rpt_data[52]``) at setup -38.69 ps
flat and about +60 ps alone. No step of the routed ECO timed the flat view.

The top's own registers also came out later than the partitions' once
routed: at SS the partitions' registers averaged 610.3 ps and the top's
about 625 ps (midpoints of early and late), because the tree step balances
them on placement estimates. The flat view's reference register is then
earlier than the top alone's, and the two views disagree by that gap on
every port path. Block skew on run 55 read 106.0 ps at SS (limit 120 ps),
the top's AXI reset synchronizer latest.

Fixes
-----

- A last step of the routed ECO (``flow/hhd_top/eco_flat.tcl``) measures
  every port and every end in the top (register data pins and partition
  input pins) in both views, both modes, at SS and FF. It takes hold
  buffers off port chains and off the worst paths to ends under a 3 ps
  setup aim where hold keeps 3 ps at SS and FF in both views, pads ends
  under the hold margin where setup allows (or where the shortest path
  leaves the longest), thins out the repeaters of a port still short of
  setup, and swaps the top's LVT cells on failing paths to SLVT. It repeats
  measure and edit until nothing changes, at most five passes.
- The routed ECO's first step balances the top's registers against the
  partitions' again on the routed, extracted wires, by resizing the tree
  step's delay buffers or adding one (run 57: -9.6 ps, after 0.3 ps).
- The named hold pads and unpads that earlier sign-off readings asked for
  left the build (``flow/hhd_top/eco_named_pads.tcl``).
- The partition's port hold step aims its inputs' setup at 40 ps, for the
  west end partition's scan inputs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - 55
     - First six-way top, on partition run 31, routed ECO as in run 54
     - Flow gate: setup -22.6 ps (``rpt_ready`` to the report merge's
       ``spare_valid`` behind ten hold buffers), hold +1.7 ps. Flat: setup
       -38.69 ps (``rpt_data[52]``), hold -4.18 ps (``scan_in[40]``).
       Block skew 106.0 ps at SS
   * - 56
     - Partition run 32; the flat step, the routed balance and the marker
       route added in trials on this layout
     - The flow's route left three end-of-line markers on M5 at two
       read-data pins of a light bank's SRAM, which the routed ECO's first
       step then stopped on; a second route of their two nets cleared them.
       Top alone: ``scan_out[4]`` missed setup by 9.0 ps through six
       repeaters 21 um apart; taking out three gave +53.7 ps. Final trial:
       flat setup +9.92 ps and hold +3.16 ps, flow gate setup +2.5 ps and
       hold +3.5 ps
   * - 57
     - Partition run 33 (trunk row off the straps)
     - The balance step found the top 9.6 ps early and no size of the
       chain's buffers slower than its own. Flat hold -5.09 ps on
       ``spare_valid`` at SS, left by the flat step's third pass
   * - 58
     - One delay buffer added ahead of the spine when the top is over 5 ps
       early; the spine driver's output as the balance's probe
     - The last setup repair stopped on a path object whose hold buffer a
       trade had taken out; it now reads every path before any trade
   * - 59
     - 58 with the repair mended
     - Flat passes (setup +13.25 ps, hold +0.93 ps at SS; hold +3.90 ps at
       FF). Flow gate: setup -0.5 ps on ``spare_valid``, hold +3.5 ps
   * - 60
     - 59 with the top alone's setup counted 6 ps short and pads for the
       end that limits a buffer's hold
     - Top alone at SS: setup -6.96 ps on ``spare_valid``; withdrawn
   * - 61
     - 59 built again as the candidate of record
     - Flat passes as in run 59. Sign-off: setup -0.52 ps on
       ``spare_valid`` (2 endpoints), hold -0.61 ps at FF on a link stage
       register of the AXI bridge (``u_link_stage0.hub_wdata[3]``), where
       this step's own timing of the top alone read +3.22 ps and +3.59 ps
   * - 62
     - 61 with the top alone's hold counted 4.5 ps short
     - 110 pads in the first pass; flat setup -1.99 ps and hold -1.79 ps,
       top alone setup -2.45 ps; withdrawn
   * - 63
     - 62 with the shortfall at FF alone
     - 98 pads; the same misses as run 62; withdrawn
   * - 64
     - 61 with the end that limits a buffer's hold taken from the worst
       hold path through it, in the timer's common commands
     - The same edits and figures as run 61. Sign-off: SIGNOFF FAIL on
       slack (setup -0.52 ps, hold -0.61 ps at FF) and clocks (port skew
       of ``axi_clk`` 73.4 ps against 71.4 ps), open on IR and goals.
       ``make levels-flat-timing`` on sign-off's outputs: setup -3.01 ps at
       SS, hold -4.43 ps at FF (``rpt_data[13]``). ``make levels-skew``:
       120.25 ps at SS

Sign-off of run 64 (``signoff run signoff/hhd_top.toml --record``)::

  FAIL  slack        39 of 42 items passed
        fail setup/func/SS: -0.000522 ns (at least 0), rpt_ready to u_report_merge.spare_valid$_DFFE_PP_/D
        fail hold/func/FF: -0.000609 ns (at least 0), u_axi_bridge.link_wdata[3]$_DFFE_PP_/QN to u_link_stage0.hub_wdata[3]$_DFF_P_/D
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/axi_clk: 0.073432 ns (at most 0.0714), u_axi_reset_sync.stage2_n$_DFF_PN0_/CLK at 0.7038, mean 0.6304
  SIGNOFF FAIL hhd_top (not signed off): 25 passed; failed: slack, clocks; open: ir, goals

The IR check stopped on bump positions of the seven-way die that
``signoff/hhd_top.toml`` still held (``power.sources: ['M9', 68.76, 7.0]
lies on no wire of VDD``). ``scripts/power_sources.py`` copied the new
ones in after the run. A second whole run, with those positions and the
misses listed in ``signoff/pending``, ended SIGNOFF OPEN; its IR check read 1.74% and
1.64% at the partition terminals (``tool:`` rows).

What is left
------------

The flat step measures the flat view on the flow's own extraction, which
read ``spare_valid`` 16 ps and ``rpt_data[13]``'s hold 8 ps kinder than
sign-off's extraction of the same layouts, so it met its aims where
sign-off's flat timing misses. Measuring it on sign-off's extraction, and
timing the top alone in the timer that sign-off's matched, are the next
changes; neither was tried.
