hhd_part placement 11: the smallest outline that the utilization target allows
==============================================================================

``hhd_part`` run 29 and ``hhd_top`` run 42 came out at 35,889 um2 and
195,178 um2, past the figures at which the area goals had been listed as
missed before the report walk was mended (31,536 um2 and 167,054 um2). These
trials looked for the partition's smallest outline on the RTL frozen at
``dca838d``. The block's die follows the partition, because the top keeps the
6:1 strip: it needs a partition at most 146.88 um tall, and with the top's
190.56 um of own width at most 202.65 um wide (29,762 um2), to reach
167,054 um2.

All trials start from the synthesized netlist of ``1e6fb68`` (9,599 um2 of
cells, 1,020 um2 of scan swap, 7,865 um2 of macros) in scratch checkouts,
with the settings given on make's command line, four to six threads each,
three side by side. Utilization is the placement report's figure after the
timing repair of placement, which the floorplan check holds to 62% +- 3
points. Slack is the flow's estimate at that stage.

Trials
------

======  ==============================================  ==================  ========  ==========
trial   settings                                        outline (um)        placed    slack (ps)
======  ==============================================  ==================  ========  ==========
p1      growth 1.10, the flow's placement               208.656 x 151.200   70.7%     not read
p2      growth 1.10, no kept buffers, density 0.60      208.656 x 151.200   69.5%     +22.9
p3      p2 at density 0.70                              208.656 x 151.200   69.9%     not read
p4      p2, then all spare slack given to area          208.656 x 151.200   69.4%     +18.2
p5      p3, slack spent on area, then as p4             208.656 x 151.200   69.3%     +16.9
p6      p2, power priced at 0 against area              208.656 x 151.200   69.5%     +37.5
p7      p3, as p6 and area priced at 0.5 per period     208.656 x 151.200   69.4%     +44.1
p8      growth 1.25, as p2                              217.728 x 156.600   64.9%     +20.1
======  ==============================================  ==================  ========  ==========

The growth is the outline step's ``HHD_CELL_GROWTH``; 1.10 gives the outline
nearest 31,536 um2 (31,549 um2). "No kept buffers" is ``GPL_KEEP_OVERFLOW =
0`` and density 0.60 is ``PLACE_DENSITY_LB_ADDON = 0.30`` (placement 10,
trial d2). p4 and p5 ran ``repair_timing -recover_power 100`` after the
repair, and p5 also ``set_opt_config -spend_slack 1`` before it; p6 and p7
set ``-area_per_power 0`` (p7 also ``-area_per_period 0.5``). None of them
moved the area by more than 0.2 points: p4 took the placed design from
21,882 to 21,881 um2. Synthesis at high effort with the goal of area gave
17,292 um2 in place of 17,304 um2 (0.07% less), so it was not laid out.

Where the area goes
-------------------

In ``hhd_part`` run 29 the cells after placement's timing repair held
2,513 um2 of buffers and 1,858 um2 of inverters, where the synthesized
netlist has 117 um2 and 676 um2. Of the 43,602 cells that the repairs added,
about 2,500 um2 stand behind flop outputs and their inverters, and 1,161 form
the tree of one input. Timing repair on p2's placement started at -508.9 ps
after repair_design had buffered 7,062 slew violations, and sized 45,091
cells up. The flops, 13,992 of them, take 5,140 um2 with their scan swap.

With p2's settings the placed design holds about 14,100 um2 of cells and
taps beside 7,865 um2 of macros at either outline, so at 65% the core must
be at least 33,700 um2. The outline of 31,536 um2 would place at 69.5%, and
the goal's 29,860 um2 at over 73%.

Run 30's cells by kind
----------------------

``make cell-area-hhd_part`` (``scripts/cell_area.tcl``) reads the routed
partition's DEF and sorts its standard cells by kind and by the step that
named them. On run 30's DEF (release build of ``9ff0be9``), in um2:

======================================  =======  =========
cells                                   count    area
======================================  =======  =========
scan flops                              13,992   5,677.0
of them, the carried vectors'           1,792    774.9
of them, the epoch vectors'             1,792    797.8
other logic                             38,329   4,834.7
buffers of the slew and load repair     14,288   1,699.4
buffers and inverters of timing repair  12,462   1,024.0
inverters of synthesis                  14,600   714.3
buffers of hold repair                  5,780    458.6
clock tree buffers                      1,291    224.6
taps, ties, gates and other buffers     7,714    380.0
======================================  =======  =========

All standard cells take 15,012.7 um2 (sign-off's cell area, 14,850 um2,
leaves out the taps), beside 7,865.1 um2 of SRAMs. The last row holds the
clock gates, the reset synchronizers' two flops, and the port buffers and
those of the project's hooks. Hold repair and the clock
tree come after placement, so the placed design holds about 14,300 um2, as
above. At 65% the outline nearest the listed 31,536 um2 (31,549 um2, trial
p2) leaves 12,642 um2 for the placed cells and taps, 1,458 um2 (10.3%) less
than the partition needs. That is more than half of what the slew and load
repair and the timing repair add together (2,723 um2). A reading of the
repeater trees in run 30's database, not kept as a script, traced about
10,000 of the slew repair's buffers to flop outputs, directly or through the
flop's inverter: the 60 ps transition limit binds there at the slow corner,
where by the kit's Liberty an SDFHx1 output reaches 60 ps at about 4 fF. The
timing repair's cells are what meets 1.40 GHz. The carried vectors' own scan
flops, with no logic, take 774.9 um2.

Decision
--------

The partition flow takes p8's settings at a growth of 1.255 (``9ff0be9``),
one row pair taller than p8, because p8 placed at 64.96%, too near the
limit to hold. Its outline is 217.728 x 157.140 um (34,214 um2), and it
places at 64.2%.

Without the kept buffers, the slew repair fed the write-mask pins of six
SRAMs through chains of 14 to 20 buffers. In the first build of these
settings (growth 1.25) sign-off's slack check read setup -10.9 ps on one of
them, 22 endpoints in all::

  fail setup/func/SS: -0.010947 ns (at least 0), g_way[1].u_way.walk4_write0$_SDFF_PP0_/QN
    to g_way[1].u_way.u_mem_d0_hi.u_macro/wmask_in[48]; 22 of 31084 endpoints miss

The timing repair of placement cannot undo a chain, so a hook before it
(``flow/hhd_part/mask_trees.tcl``) removes such chains, 391 buffers, and
gives each row of mask pins a tree of BUFx6f, one buffer for every eight
pins and one ahead of them (16 trees).

Release build
-------------

The release build was made from an empty build folder in a checkout of
``9ff0be9`` (``hhd_part`` run 30), with the top's routed ECO of
``552d596`` (``hhd_top`` run 43). The partition was signed off there with
``--record``::

  SIGNOFF OPEN hhd_part (not signed off): 27 passed; open: goals
  fail die_area_um2: 34214 (at most 29860)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - Outline
     - 223.776 x 160.380 um (35,889 um2)
     - 217.728 x 157.140 um (34,214 um2)
   * - Placed utilization
     - 62.6%
     - 64.2%
   * - Standard-cell area at sign-off
     - 15,220 um2
     - 14,850 um2
   * - Setup at SS, hold (worst corner)
     - +9.8 ps, +3.4 ps
     - +1.5 ps, +7.5 ps
   * - Power at TT, IR drop VDD and VSS
     - 137.2 mW, 0.74% and 0.79%
     - 140.9 mW, 0.54% and 0.62%
   * - Mutants, control mutants
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20
   * - SLVT share
     - 16.4%
     - 11.2%

The die is 4.7% smaller than run 29's and still 8.5% over the 31,536 um2
listed before the mend. Both area goals stay open in ``signoff/pending``
with three attempts recorded here: the carried vectors at the listed outline
(p2, 69.5%), area recovery and prices after the repair (p4 to p7), and
synthesis for area.

The top
-------

The top's die follows the partition: 1,062.720 x 177.120 um (188,229 um2),
3.6% smaller than run 42's and still 12.7% over the 167,054 um2 listed
before the mend. Its center widened from 161.14 to 165.89 um, and global
routing overflowed 14 times (28 in run 41).

``hhd_top`` run 43, the first top on these views, failed sign-off's slack
check on hold at two kinds of pin::

  fail hold/func/SS: -0.017324 ns (at least 0), rpt_ready to u_report_merge.rpt_valid$_DFFE_PP_/D
  fail hold/func/FF: -0.001101 ns (at least 0), upd1_key[11] to u_part1/upd_key[11]

Sign-off launches ``rpt_ready`` at the early clock of its reference register
in the report merge, 134 ps ahead of ``rpt_valid``'s late leaf at SS, which
the flow's constraints in the ECO session do not model, and the port hold
step of the ECO had read 7 ps in hand at FF on the two update inputs. The
routed ECO now pads those four pins (``552d596``). Sign-off of run 43 then
read setup +9.8 ps and hold +0.4 ps, but two project checks across the
levels failed:

* Flat timing read setup -2.57 ps at SS on ``rpt_data[72]`` (-2.11 ps on
  ``[69]``), outputs whose reference register lies in a partition, with
  hold at FF 24 ps or more in hand on those and on ``[67]`` and ``[66]``.
* The flat IR analysis read 1.62% on ``VDD`` at ``u_part0``'s landings
  against the top's 1.5%. At the bump pitch of 43.2 um the M9 groups left
  17 um at each end of the narrower die, and the partition's north-west
  corner stood 38.6 um from its nearest ``VDD`` group. Sign-off's own
  terminal figures rose to 2.98% and 2.52%.

Run 44 (``822ffb1``) spreads the M9 groups across the die, 25 a supply every
42.40 um with the outer groups 5.16 um from the ends, and its routed ECO
takes one hold buffer off each of those four outputs. Below M8 the layout
before the ECO is that of run 43 (the ECO session read the same setup and
hold before its repair).

Run 44 was signed off with ``--record`` at ``822ffb1``::

  SIGNOFF OPEN hhd_top (not signed off): 26 passed; open: ir, levels, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 43
     - Run 44
   * - Die
     - 1,082.160 x 180.360 um (195,178 um2)
     - 1,062.720 x 177.120 um (188,229 um2)
     - the same
   * - Setup at SS, hold (worst corner)
     - +5.3 ps, +2.3 ps
     - +9.8 ps, +0.4 ps
     - +10.6 ps, +0.5 ps
   * - Flat timing, setup at SS and hold at FF
     - +0.41 ps, +0.33 ps
     - -2.57 ps, +4.25 ps
     - +1.52 ps, +4.11 ps
   * - Flat IR, VDD: top's own cells, landings, both levels
     - 0.77%, 0.92%, 1.70%
     - 1.49%, 1.62%, 2.03%
     - 1.13%, 1.16%, 1.62%
   * - Flat IR, VSS
     - 0.96%, 1.05%, 1.48%
     - 0.93%, 0.76%, 1.23%
     - 0.94%, 1.05%, 1.49%
   * - Sign-off's IR at the partition terminals (tool rows)
     - 1.79%, 1.58%
     - 2.98%, 2.52%
     - 2.73%, 2.55%
   * - Block skew at SS and FF
     - 60.0 ps, 56.5 ps
     - 41.5 ps, 59.7 ps
     - 41.6 ps, 59.7 ps
   * - Power at TT
     - 608.2 mW
     - 622.8 mW
     - 622.8 mW
   * - Mutants, control mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The figures of run 42 are those of ``hhd_top-41-east-pins.rst``.

A ``make all`` at ``c5617fc``, which sets the top's default thread count to
the eight of these runs, from an empty build folder gave the same DEF and
netlist as runs 30 and 44 at both levels.
