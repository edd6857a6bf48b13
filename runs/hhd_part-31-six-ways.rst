hhd_part runs 31 to 33: six heavy ways
======================================

These runs lay out the partition with ``HEAVY_WAYS`` at 6, the
specification's planned value, instead of 7. At seven ways the partition
(run 30) measured 217.728 x 157.140 um (34,214 um2) and the die of top run
54 1,062.720 x 177.120 um (188,229 um2). The locked goals are 29,860 and
159,600 um2, and the project had listed them as missed at 31,536 and
167,054 um2 before the report walk was mended. Each run was built by
``make all`` from the committed scripts of its row, at 8 threads.

Size
----

Synthesis of the six-way partition gives 58,299 cells (sign-off's count)
against 67,287 at seven ways, and the outline step reads::

  outline: cells 8357 um2, scan swap 896 um2, macros 6742 um2
  outline: 202.176 x 146.340 um, 6 slices of 33.696 um, middle band 79.1 um
  outline: utilization 54.1% after the scan swap, 61.9% expected after placement

At the cell growth of 1.255 that served seven ways the outline came to
204.768 x 146.340 um (29,966 um2, run 31), 0.35% past the goal. The growth
of 1.25 makes each slice one 0.432 um grid step narrower. The placed
partition then sits at 64.4%, within the plan's 62% +- 3 points::

  ok   utilization: 64.4% (12312 um2 of cells and taps, 6742 um2 of macros, core 29586 um2), target 62.0% +-3.0 points

Clock trunk
-----------

In run 32 the middle row of the partition, where the trunk runs from the
clock pin to the spine driver, lay under an M6 VSS strap (straps 0.288 um
wide on a 5.4 um pitch). The router took the spine driver's input 45 um
along M4, and the trunk check failed::

  clock trunks: below the trunk layers: clock_feed_west_clock 45.1 um below M5 with 2 pins

Routing that net again with it routed first still left 24.7 um on M4. The
trunk's row is now the one nearest the middle whose M6 track keeps 0.4 um
clear of every strap shape (``clock trunk: trunk row at y 73.845 um, clear
of 54 M6 strap shapes``), and the check passes in run 33.

Scan inputs
-----------

Flat timing of top run 55 across the levels read ``scan_in[1]`` into
``u_part0``'s report queue 16.2 ps short of setup at SS, through five of the
partition's hold buffers, while the partition alone read 15.4 ps in hand
and 21.9 ps of hold at FF. Its wire from the top's port runs a third of the
strip, and its reference register lies in another partition. The
partition's routed port hold step now aims the inputs' setup at 40 ps
(10 ps before), and takes one hold buffer off each scan input that the fast
corner allows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (7 ways)
     - Run 31
     - Run 32
     - Run 33
   * - Outline
     - 217.728 x 157.140 um
     - 204.768 x 146.340 um
     - 202.176 x 146.340 um
     - 202.176 x 146.340 um
   * - Die area
     - 34,214 um2
     - 29,966 um2
     - 29,586 um2
     - 29,586 um2
   * - Placed utilization
     - 64.2%
     - 63.5%
     - 64.4%
     - 64.4%
   * - Flow gate at SS, setup / hold
     - not recorded here
     - +6.3 / +9.9 ps
     - +12.5 / +10.5 ps
     - +9.9 / +4.4 ps
   * - Trunk check
     - pass
     - not run
     - fail (45.1 um on M4)
     - pass

Sign-off of run 33 (``signoff run signoff/hhd_part.toml --record``)::

  SIGNOFF PASS hhd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=29586 core_area_um2=29586 cell_area_um2=12866 ... power_mw=125.25
           period_ns=0.714 setup_slack_ns=0.009906 hold_slack_ns=0.004359 ...

The first sign-off of run 33 failed on the goals check alone, because the
pending list still held the area goal's row (``nothing fails under the
pending row hhd_part:goals:die_area_um2: remove the row``). With the row
removed the run above passed.
