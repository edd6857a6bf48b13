hhd_top run 17: the report walk, a new grid and a longer routed ECO
===================================================================

The top rebuilt by make from the RTL frozen at ``b75a529`` on the views of
``hhd_part`` run 18, whose outline grew to 214.704 x 146.880 um, so the die
is 1,001.160 x 166.860 um (978.480 x 163.080 um before). Synthesis gave
64,077 cells of the top's own. This run took four layouts, each decided by
the one before.

Grid. With M5 pairs every 5.4 um in place of 10.8 um, an in-memory rebuild of
the grid on run 16 had read the top's own cells at 1.34% (VDD) in place of
1.76%. On the routed top global routing's overflow was 3,947 (1,544 in run
16), and setup missed at SS, so M5 went back to 10.8 um for the layout of
this sign-off. That layout still had an overflow of 3,072 on the same
netlist, so most of the rise came with the new netlist and die, and its
setup miss after the ECO (-46.9 ps) was larger than the 5.4 um layout's
(-25.2 ps, with an earlier form of the ECO). The M8 straps went from 2.0 um every 7.2 um to their widest, 2.0 um
every 6.0 um (2.6 um was refused, PDN-0107), which took the flat analysis's
drop at the west-edge landings of ``u_part0`` from 1.52% to 1.03%.

Routed ECO. The first layout missed setup by 61 ps on ``cfg_req_addr[12]``
into ``u_part0``: timing-driven placement had pulled a chain of 20 repeaters
from the channel stage's register at x = 248.6 um to an inverter at 416.4 um
and back to the pin at 215.5 um, 380 um of path for a 44 um connection. The
ECO now straightens such chains into partition inputs (2 to 4 a layout),
then, after the port hold step, repairs setup and slew at SS on its own
extraction. A hold repair in that step added buffers on ``rpt_ready`` and cost
it 48 ps of setup at sign-off, so hold is no longer repaired there.

The sign-off run::

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   PASS  electrical   13 of 13 items passed, 618 s
   FAIL  slack        41 of 42 items passed, 624 s
           fail setup/func/SS: -0.046856 ns (at least 0), u_report_merge.head_valid[2]$_DFFE_PP_/QN to clockgate$_955/ENA; 66 of 34119 endpoints miss, by 1.135 ns in all
   PASS  lvs          7 of 7 items passed, 1023 s
   PASS  power        4 of 4 items passed, 1846 s
   PASS  gatesim      22 of 22 items passed, 1963 s
   OPEN  ir           0 of 2 items passed, 2061 s
           fail drop/VDD: 2.5539 % (at most 1.5), 17.9 mV at u_part0 (113.832, 85.3)
           fail drop/VSS: 2.5089 % (at most 1.5), 17.6 mV at u_part2 (676.944, 85.253)
   PASS  mutants      2 of 2 items passed, 3453 s
   PASS  drc          3 of 3 items passed, 4083 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hhd_part: build/signoff/hhd_part/report.json says FAIL
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.6705e+05 (at most 1.596e+05)
   SIGNOFF FAIL hhd_top (not signed off): 25 passed; failed: slack, levels; open: ir, goals

==============================  ==============  ==============
sign-off                        run 16          run 17
==============================  ==============  ==============
setup at SS, hold (ps)          +5.3 / +3.4     -46.9 / +3.2
power at TT (mW)                799.4           579.5
IR drop VDD / VSS (%)           3.93 / 3.98     2.55 / 2.51
top's own cells VDD / VSS (%)   1.88 / 1.83     1.76 / 1.59
die area (um2)                  159,571         167,054
mutants, all / control          27/30, 18/20    27/30, 16/20
DRC, LVS                        clean           clean
==============================  ==============  ==============

The setup miss is in the report merge. Its worst paths end at the clock gate
enables of the merge's queue for partition 2, whose store registers and
clock gates were placed at the east end of the strip (``clockgate$_955`` at
x = 991.6 um), 450 um from the queue's control at the center (x = 538 um),
so each enable crosses the strip through 17 repeaters in one cycle.
``rpt_ready`` into the merge's spare register misses by 46.3 ps. Holding the
merge's queues at the center by a placement region was not tried in this
run.

The flat IR analysis (``make levels-ir-flat``) on this top and partition run
18: top's own cells 1.721% and 1.583% (over 1.5%), top's part at the
partition landings 1.034% and 1.214%, both levels at partition cells 1.493%
and 1.734% (within 2.5%). Flat timing and block skew were not run on this
layout before the partition's sign-off was run again.
