hhd_top runs 24 to 28: chains across a partition, and output hold in flat timing
==================================================================================

Run 23 failed sign-off's electrical check on one pin, 60.56 ps against the
60 ps slew limit, at the end of a 151 um M7 crossing over ``u_part0``. The
crossing was half of a detour. Three cells of ``u_channel0``'s
``part_rpt_credit`` logic (two buffers and an inverter) stood in the north
channel, while the buffer that drives them and the buffer that they drive
stood in the south channel, so the signal crossed the partition twice.
Two more chains of the same kind took the other four nets that spanned a
partition.

The routed ECO (``flow/hhd_top/eco.tcl``) now finds each run of a repeater
chain, or a single cell, that lies a partition's height (140 um) or more
away from the cells on both of its sides, and spreads it on the line
between them before the placer legalizes it. The ECO also starts each
time from a copy of the routed database kept before its first run, so that
a changed script never works on its own earlier result.

Run 24 is the layout of ``ac30b0b`` on partition run 22. The ECO moved
these cells, each from the north channel (y about 159.5 um) to the south
one:

===========================================  ============================
chain                                        moved to (um)
===========================================  ============================
``rebuffer51935``, ``_074443_``,             (171.6, 11.1) to
``rebuffer14731``                            (171.3, 11.3)
``load_slew40437``, ``_078024_``,            (157.1, 11.1) to
``rebuffer43902``                            (152.3, 11.3)
``load_slew39540``, ``_072397_``,            (186.8, 9.2) to
``load_slew40694``                           (187.1, 10.7)
===========================================  ============================

No net spans a partition after the move (six before), so the wide M7 rule
found nothing to widen. Sign-off's electrical check passed. The verdict was
SIGNOFF FAIL only because ``signoff/pending`` still listed the two slew
rows, which sign-off then reports as stale, and they were taken out
(``91e7810``). Setup (+23.4 ps) and hold (+3.5 ps) were as in run 23.

Output hold in flat timing
--------------------------

Flat timing on run 24, with sign-off's parasitics of both levels, met
setup in both modes (+13.4 ps at SS) and missed hold at FF by 0.51 ps on
``scan_out[32]``, from ``u_reg_hub.req_wdata[20]`` through two hold
buffers. Flat timing counts the port budgets from a register near the
mean clock arrival of every register in the block, the partitions'
included. At FF that mean was 372.7 ps, 20 ps after the mean of the top's
own registers (352.5 ps in sign-off), and the reference register stands
in ``u_part3``, so it shares less of the tree with the launching registers
than the top's own reference does. The layout repairs output hold with
40 ps to spare (``constraints/hhd_top.sdc``, layout mode), and the routed
ECO had left this port 8.9 ps above that, which flat timing read 9.4 ps
lower.

============================================  ===============================
try                                           result
============================================  ===============================
run 25: output hold margin of 55 ps in the    the layout's timer read
layout constraints                            -41.5 ps of functional setup at
                                              SS on the routed ECO's
                                              database (-49.0 ps in layout
                                              mode), in the report merge's
                                              clock gate enables and head
                                              registers, beside which the
                                              extra hold buffers stood;
                                              reverted, not signed off
run 26: the routed ECO puts a BUFx2 ahead of  28 outputs padded; flat timing
the buffer that drives each output under      on the routed stage met hold,
15 ps of hold at FF in the layout             +1.47 ps at FF on
constraints, where setup at SS has 60 ps      ``rpt_data[69]``, which had
                                              16.05 ps in the layout
                                              constraints
run 27: the same with a floor of 22 ps        54 outputs padded; flat timing
                                              on the routed stage: setup
                                              +18.3 ps, hold +2.5 ps at SS
                                              (inside ``u_part1``) and
                                              +5.4 ps at FF
============================================  ===============================

The offset between the layout's reference and flat timing's is not the
same for every port, 9 ps on ``scan_out[32]`` and 15 ps on
``rpt_data[69]``, because each launching register shares a different part
of the tree with flat timing's reference register in ``u_part3``. Each
padded output had 120 ps or more of setup at SS. Runs 26 and 27 were
timed flat on ``make levels-top-stage`` (the routed stage's own netlist
and extraction) and were not signed off.

The release build
-----------------

Run 28 and partition run 23 were built, signed off and checked by
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``c5d477f`` with an empty build folder. The partition came out as in runs
21 and 22, and the top's layout as in run 27. Partition run 22 was the
same build on a new machine from ``b695e56``, and carried top runs 24
to 27.

================================  ===================  ===================
figure                            run 23               run 28
================================  ===================  ===================
sign-off verdict                  FAIL (slew)          OPEN (IR tool rows,
                                                       levels, area goal)
setup, functional mode, SS        +23.2 ps             +23.4 ps
hold, SS / FF                     +3.5 / +4.5 ps       +3.5 / +4.5 ps
setup, shift mode, SS             +251.7 ps            +251.2 ps
worst data slew                   60.56 ps (limit 60)  within the limit
nets across a partition           6                    0
flat timing, setup at SS          not recorded         +14.7 ps
flat timing, hold at SS / FF      -2.62 / -0.13 ps     +2.5 / +4.2 ps
block skew, SS / FF (flat)        45.1 / 52.2 ps       44.9 / 52.1 ps
mutants, all / control            27 of 30, 16 of 20   28 of 30, 19 of 20
cell area                         15,929 um2           15,933 um2
power                             595.2 mW             595.2 mW
================================  ===================  ===================

Flat timing's worst hold at SS is inside ``u_part1``
(``hold_negative[3]`` of way 5), the partition's own worst, and at FF on
``rpt_data[82]``. Sign-off's IR figure at its partition terminals (2.62%
and 2.58%) did not change, and the IR split fails on it as before, while
the flat analysis passes (top's own cells 0.87% and 1.12%, landings 1.04%
and 1.17%, partition cells 1.50% and 1.67%). The mutant counts rose with
the bench runs that catch the walk's three control survivors and the
refused partition CTRL start.

Not done: the padded outputs' hold was not compared between sign-off and
flat timing port by port, and the floor of 22 ps rests on the two ports
above, not on a bound.

After the release build, one more bench task (``walk_behind_update`` in
``report_walk``, ``2f479bf``) makes a walk step read a bucket while an
update of it is two stages ahead, in way 5 of ``u_part1`` and way 2 of
``u_part3``. Sign-off's function checks (lock, design, bench, mutants and
coverage) at that commit give the partition 28 of 30 and 18 of 20 (26 and
17 in partition run 23) and leave the top at 28 of 30 and 19 of 20. The
layouts do not read the bench, and the whole sign-off was not repeated.
