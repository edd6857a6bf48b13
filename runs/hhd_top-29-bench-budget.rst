Partition run 24 and top run 29: the bench within its time budget
=================================================================

Sign-off's function checks at ``2f479bf`` passed, with a note that the
bench runs took 46 s in all (top) against the 40 s that it allows before
gate-level simulation and mutants slow down. The ``workload`` run alone took
19.6 s, and 616,000 of its 713,000 cycles went into reading every entry of
every partition (7,168 entries, four AXI reads each, about 21.5 cycles a
read) after the traffic.

Change (``b168254``)
--------------------

* ``workload`` reads each entry with a chance of one in four, drawn from the
  bench's own random sequence (about 460 entries a partition). The probe
  runs (``make probes``) pass ``+all_entries`` and still read all of them.
* With that alone, sign-off's top mutant check lost one catch: survivor 28,
  ``u_part0.g_way[3].u_way.w4_evicted`` stuck at 0 in
  ``w2_bypass[1] & w4_evicted``. An update that hits a bucket two stages
  behind the eviction that wrote it then clears the entry's evicted flag,
  which only an entry read shows, and only the full read had found such an
  entry. Top mutants were 27 of 30.
* ``way_paths`` now evicts an entry in every way of every partition and hits
  it again one, two and three cycles behind the eviction, through each of
  the three bypass registers, and reads the entries back at the end. The
  hand-made case ``tests/cases/probe_way_evicted_bypass_way3.mutant`` shows
  the run failing on that mutant in way 3 (the check fails on all four
  partitions' entries).

Function checks at ``b168254`` (``make function-hhd_part function-hhd_top``)
-----------------------------------------------------------------------------

============  ==============  ==============  ===================
level         runs in all     mutants         survivors
============  ==============  ==============  ===================
hhd_part      22.8 s          28/30, 18/20    13, 24, 95, 97
hhd_top       20.8 s          28/30, 19/20    6, 11, 98
============  ==============  ==============  ===================

The survivors are the ones listed before (``signoff/pending``). No time
note was given.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``b168254`` with an empty build folder gave partition run 24 and top run
29. The layouts do not read the bench, and both came out the same as runs
23 and 28, figure for figure, so ``runs/signoff.csv`` did not change:

* ``hhd_part`` run 24: SIGNOFF OPEN, 27 passed, open: the area goal. Setup
  +2.8 ps, hold +2.4 ps, 134.1 mW, IR 0.56% and 0.72%. Bench runs 26.2 s in
  sign-off's own timing of that run (a loaded machine).
* ``hhd_top`` run 29: SIGNOFF OPEN, 26 passed, open: IR (the tool rows),
  levels and the area goal. Setup +23.4 ps, hold +3.5 ps at SS and +4.5 ps
  at FF, 595.2 mW. Bench runs 18.0 s.
* Sign-off 1.6d, tried again for the ``tool:`` rows: its voltage files still
  hold each partition as one terminal
  (``u_part0,VDD,M1,113.8320,85.3000,0.681626`` and
  ``u_part0,VSS,M1,113.8320,85.2530,0.017483``), and read 2.62% and 2.58%
  there.
* Project checks in the same run: flat timing met (func SS setup +14.71 ps,
  hold +2.52 ps; func FF hold +4.23 ps), block skew 44.90 ps at SS and
  52.12 ps at FF, flat IR passes (both levels at partition cells 1.67% VSS
  at worst), scan shift, four-state, SLVT share (11.7%, 11.6%), M4 spacing,
  probes, the way bench and 23 of 23 probe cases pass. The IR split fails on
  sign-off's terminal figures (the ``ir_split`` tool row), so ``make
  signoff`` ended with Error 2 after every other check.

Sign-off's verdict lines of the two runs (excerpt of the run's output):

.. code-block:: text

   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN hhd_part (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1242 s
           fail drop/VDD: 2.6249 % (at most 1.5), 18.4 mV at u_part0 (113.832, 85.3)
           fail drop/VSS: 2.5764 % (at most 1.5), 18 mV at u_part2 (676.944, 85.253)
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN hhd_top (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

CI's test command (``.ci/run``, 32 steps) passed 32 of 32 at ``b168254`` in
a fresh clone with an empty build folder and an empty HOME, run beside the
release build.
