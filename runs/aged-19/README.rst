Aged timing, trunk and spine excerpts (release run)
===================================================

Short excerpts of the reports that ``make aged-reports`` and ``make
spine-report`` wrote in the release run, on the layouts of ``hhd_part`` run
20 and ``hhd_top`` run 19, with sign-off's netlists and parasitics. Each file
names its generator in its first line.

- ``aged_ss_aged.txt``: flat across the levels at SS with the end-of-life
  derate and 5% OCV, the three worst endpoints of each group (register to
  register on each clock, the crossings both ways, each port budget, the
  way's W2 read path), setup and hold. Setup misses by 25.12 ps in the report
  merge; the update inputs meet, and the W2 read path has +43.00 ps.
- ``aged_ss_unaged.txt`` and ``aged_ff.txt``: the same at SS without the
  aging derate (worst setup +40.90 ps) and at FF (worst hold +8.47 ps), for
  comparison.
- ``trunks.txt``: the clock trunk report of each level.
- ``spine.txt``: the partition's M5 and M6 use along the band between its
  macro rows (known risk 3), and the global router's usage table. The router
  left no congestion markers in this run (2 tracks of overflow on 2 edges).
