Aged timing, trunk and spine excerpts (partition run 19, top run 18)
====================================================================

Short excerpts of the reports that ``make aged-reports`` and ``make
spine-report`` wrote on the layouts of ``hhd_part`` run 18 (signed off as run
19) and ``hhd_top`` run 18, with sign-off's netlists and parasitics. Each file
names its generator in its first line.

- ``aged_ss_aged.txt``: flat across the levels at SS with the end-of-life
  derate and 5% OCV, the three worst endpoints of each group (register to
  register on each clock, the crossings both ways, each port budget, the
  way's W2 read path), setup and hold. Setup misses by 26.33 ps on the update
  inputs and by 25.28 ps in the report merge; the W2 read path has +43.00 ps.
- ``aged_ss_unaged.txt`` and ``aged_ff.txt``: the same at SS without the
  aging derate and at FF, for comparison.
- ``trunks.txt``: the clock trunk report of each level.
- ``spine.txt``: the partition's M5 and M6 use along the band between its
  macro rows (known risk 3), and the global router's usage table.
