hhd_part run 15: rebuilt from the committed files, whole sign-off
=================================================================

The build folder began empty, and the partition was built again by make from
the committed files at 8 threads (``make synth-hhd_part part-place part-cts
part-route part-final part-views``), on the RTL frozen at ``04b582c``.
Synthesis gave 45,479 cells (11,490 registers, 6.4% SLVT). The router ended
with 0 violations and the antenna check with 0 net and 0 pin violations; the
flow's last clock slack estimate was +6.5 ps. The views were written one
corner a session, and the measured clock latency is 339.2 ps, as in run 13.

A whole sign-off run with figures recorded:

   signoff run signoff/hhd_part.toml --out build/signoff/hhd_part --record

   PASS  slack        42 of 42 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  routing      6 of 6 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  gatesim      18 of 18 items passed, 1059 s
   PASS  power        3 of 3 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1209 s
   SIGNOFF PASS hhd_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals run 14's (setup +14.9 ps, hold +9.1 ps, 178.28
mW, 51,052 timed endpoints), so ``runs/signoff.csv`` did not change: the
rebuild repeats the layout exactly at the pinned thread count.

The project's own checks on this layout:

   PASS check_floorplan hhd_part      (utilization 62.5%, target 62% +-3 points)
   PASS slvt_share: 11.2% SLVT (9185 of 81752 cells), limit 35%
   clock trunks: M5 1592.8 um, M6 1712.3 um; every trunk stays on M5 and above
   flow-gate: PASS (two listed hold rows, flow-hhd_part-func-hold and -shift-hold)
