hhd_part placement 10: the partition in the outline of its die area goal
=========================================================================

The partition's die area goal is 29,860 um2, the outline of 208.656 x
143.100 um (29,859 um2) measured before the report walk. At the frozen RTL
the outline step gave 214.704 x 146.880 um (31,536 um2, ``hhd_part`` runs 18
to 24), because it sizes the core for 62% utilization from the synthesized
cells, which the walk grew by 4.7%, counted with a placement growth of 1.35.
Kept at the smaller outline with the same settings, the placed partition sat
at 65.8%, over the plan's 62% +- 3 points. These trials looked for the cause
in the placed cells and removed it.

All trials start from the synthesized netlist of the release build of
``b168254`` (7,588 um2 of cells, 883 um2 of scan swap, 7,865 um2 of macros)
and set the outline step's growth to 1.23, which gives 208.656 x 143.100 um.
They ran in scratch checkouts of ``4724361`` with the flow's settings given
on make's command line, four to six threads each, two or three side by side.
Utilization is the floorplan check's figure on the placed partition where it
was run, else the detailed placer's (cells, taps and macros over the core);
the column global rt. is the detailed placer's after the repairs on the
global routes, with the clock tree and hold buffers in.
Slack is sign-off's own slack and electrical checks (``--only
slack,electrical``) on the routed trial layout.

Where the area went
-------------------

In the release layout of ``b168254`` (``hhd_part`` run 24), 12,347 um2 of
movable cells after the clock tree stood against 8,471 um2 in the scan
netlist:

* Timing-driven global placement kept the buffers of its repair passes:
  2,470 um2 (+28.8%), 28,516 cells named ``rebuffer*``, most of them one or
  two on each of about 10,000 nets. The placer notes that they serve the
  limits of slew, load and fanout.
* With the target density at 0.52, near the lowest that the cells allow
  (0.39 at that outline), the cells spread over the whole core and the nets
  grow long for the 60 ps transition limit. On a1's global placement, taking
  out all 15,109 buffers and running repair_design alone found 6,362 slew
  violations and put in 12,667 buffers, 540 um2 less than placement had kept.
* Hold buffers: 6,228 cells and 507 um2 in the routed partition, of which
  2,859 on scan inputs (230 um2) and 1,686 on SRAM write data (137 um2).

Trials
------

========  ============================================  ==========  ===========  ============  =========================
trial     settings beyond the outline                   placed      global rt.   slack (ps)    verdict
========  ============================================  ==========  ===========  ============  =========================
a1        none                                          65.8%       not routed   not run       over 65%
a2        area price 0.6 and slack spent on area        66.0%       not routed   -11.7 at CTS  no gain
a3        slack spent on area                           66.0%       not routed   not run       no gain
b2        target density 0.66                           65.3%       67.3%        +2.5 / +9.4   over 65% by 0.3 points
c2        density 0.67, placement not timing-driven     64.2%       67.3%        -4.9 / +6.9   one port path misses
c3        density 0.73, placement not timing-driven     64.1%       67.0%        +1.6 / -2.8   one port path misses
d1        density 0.66, timing-driven, no kept buffers  64.1%       66.6%        +6.6 / +4.4   passes
d2        density 0.60, timing-driven, no kept buffers  64.4%       66.8%        +10.2 / +7.2  passes, taken
========  ============================================  ==========  ===========  ============  =========================

Slack is setup / hold, the worst of all modes and corners. a2 and a3 set
the layout tool's own prices of area against slack; they moved the area by less than
0.2 points and were dropped. In c2 the miss is ``cfg_req_addr[4]`` to
``request_address[4]``, through the input buffer and five hold buffers that
the fast corner's hold repair put on the port path; in c3 it is hold on
``cfg_req_addr[12]``. Placement that is not timing-driven leaves the port
registers' places to wire length alone, so the short port paths fall between
the port budgets.

d2 keeps the timing weights of global placement and drops the buffers of its
repair passes (``GPL_KEEP_OVERFLOW = 0``, the placer's
``-keep_resize_below_overflow 0``); repair_design after placement buffers
only the nets that break a limit (13,871 buffers on 6,667 nets for 7,083
slew violations in d2). The target density of 0.60
(``PLACE_DENSITY_LB_ADDON = 0.30``) keeps nets shorter than at 0.52. The
routed trial had no router DRC, and the floorplan check passed in full.

Decision and the block
----------------------

The partition flow took d2's settings and the growth of 1.23 at
``c3f9213``, and ``make signoff SIGNOFF_FLAGS=--record`` started from a
clean checkout of it. The partition came out as in d2 (208.656 x 143.100
um). The top's outline follows the partitions', so its die came out at
978.480 x 163.080 um (159,571 um2, within its goal of 159,600 um2), with a
center of 135.22 um and the same channels. The top did not route:

==============================  ====================  ====================
figure                          ``b168254`` (run 29)  ``c3f9213``
==============================  ====================  ====================
die (um)                        1,001.160 x 166.860   978.480 x 163.080
placed utilization (top)        87.3%                 87.4%
global route overflow           1,399                 4,552
overflow, south channel at      1,347                 3,926 (and 545 at
x 400 to 450 um                                       x 350 to 400 um)
router violations, last round   0                     91, and unrouted nets
==============================  ====================  ====================

The global router's congestion report puts almost all of the overflow in
the south channel where ``u_part1``'s center-facing pins (``lreq_*``,
``rpt_*``, ``cfg_*`` and ``clk``) meet it, which was already the block's
worst place at the larger die. Of the 91 violations, 40 lie at x 415 to 425
um, y 4 to 12 um, on M2, M4 and M6 beside the supply straps and that
partition's clock; the rest are spread over the center's logic gaps. The
release build and CI both stopped at the top's detailed routing.

``8e7e71c`` reverts ``c3f9213``, so ``make`` again builds the layouts that
``hhd_part`` run 24 and ``hhd_top`` run 29 signed off, and the area goals
stay open in ``signoff/pending``. The partition alone meets its goal with
these settings; what limits the block is the south channel at the
center-facing end of ``u_part1`` (and by symmetry ``u_part2``), whose
tracks the narrower partition and the shorter die leave too few. One trial on that layout (t1, in a scratch checkout of ``c3f9213``) also
dropped the buffers that the top's timing-driven placement kept (3,123 um2,
+29.7%). It made things worse: setup -94.1 ps after the clock tree, by the
flow's estimate, and a global route overflow of 7,477, 5,719 of it in the
same stretch of the south channel. The top keeps its placement settings.
Spreading the center-facing pins over a longer stretch of the partition's
south edge, or giving that stretch of the channel more tracks, is the next
step, judged at global route.
