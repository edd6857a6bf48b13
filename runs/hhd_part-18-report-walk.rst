hhd_part run 18: the report walk, laid out
===========================================

The partition rebuilt by make at ``4f6d711`` from the RTL frozen at
``b75a529``, which adds the report walk and the interval start's wait for
deferred reports. The lock of this run no longer adds 1.8 mW to each SRAM's
Liberty power, and it holds each level's die area to a goal.

Synthesis gave 51,470 cells (45,451 before) and 12,113 registers in the
placed partition (11,488 chained before). The eight chains hold 1,514 flops
each, so the plan's partition chain limit is now 1,600. The outline step
sizes the partition for 62% utilization from its cells and gave 214.704 x
146.880 um (208.656 x 143.100 um before). The sign-off run::

   signoff run signoff/hhd_part.toml --out build/signoff/hhd_part --record

   PASS  slack        42 of 42 items passed, 1069 s
   PASS  bench        14 of 14 items passed, 1447 s
   PASS  coverage     3 of 3 items passed, 1606 s
   PASS  power        3 of 3 items passed, 1706 s
   FAIL  gatesim      20 of 22 items passed, 2092 s
           fail synth/test=workload: fails from seed2: ... partitions flipped at different updates: p0 at 1385, p1 at 1386
   PASS  drc          3 of 3 items passed, 2116 s
   FAIL  mutants      1 of 2 items passed, 2490 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 31536 (at most 29860)

==============================  ==============  ==============
sign-off                        run 17          run 18
==============================  ==============  ==============
synthesized cells               45,451          51,470
setup at SS, hold at FF (ps)    +14.9 / +9.1    +6.8 / +8.5
power at TT (mW)                178.3           130.4
IR drop VDD / VSS (%)           0.74 / 0.72     0.69 / 0.62
placed utilization              62.5%           64.0%
die area (um2)                  29,859          31,536
mutants, all / control          28/30, 18/20    22/30, 15/20
==============================  ==============  ==============

The power fell because the lock no longer counts each SRAM twice. Timing
still passes at every corner and mode, with 8 ps less setup margin.

The gate-level workload run from the second random start failed on a check
of the bench, not of the design: a partition now flips in the first cycle in
which all its ways are quiet, and partition 0 flipped one update before
partition 1. The bench now replays each lane at its own flip (commit
``ee3f20a``), and the same gate-level run passes with the changed bench.

The surviving mutants are in the walk's new logic (the walk of deep half 1
switched off, a walk step's entry-read completion, its bypass and rewind,
the flag write of half 0) and two on vote bits 21 that no short run reaches.
The bench has since added deferred reports in both halves of every way of
two partitions. The area goal is listed in ``signoff/pending``.
