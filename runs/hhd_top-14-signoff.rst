hhd_top run 14: routed ECO, whole sign-off
==========================================

The top of run 13 with the routed ECO stage (``flow/hhd_top/eco.tcl``), which
gives the six nets that cross ``u_part1`` twice the M7 width and spacing and
routes them again with no router violation. A second build by make from the
committed files in an empty work folder gave the same DEF and netlist, byte
for byte. The partition is that of run 16 (SIGNOFF PASS).

The whole sign-off, run alone with figures recorded:

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   PASS  electrical   13 of 13 items passed, 291 s
   FAIL  slack        42 of 43 items passed, 300 s
           fail pending/setup/func/SS: nothing fails under the pending row
           hhd_top:slack:setup/func/SS: remove the row
   PASS  power        4 of 4 items passed, 1259 s
   PASS  routing      6 of 6 items passed, 1286 s
   PASS  lvs          7 of 7 items passed, 1482 s
   OPEN  ir           0 of 2 items passed, 1541 s
           fail drop/VDD: 3.9346 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9791 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)
   PASS  gatesim      18 of 18 items passed, 1576 s
   OPEN  drc          3 of 4 items passed, 2703 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at
           (716.38, 121.42) in hhd_top, ... and 7 more
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL hhd_top (not signed off): 26 passed; failed: slack; open: ir, drc

Every slack item passed. The one failed item is the open row of the report
merge's old setup miss, which no path needs any more; the row was removed from
``signoff/pending`` and the whole sign-off was run again.

Second whole run, on a rebuild by make of the same commit in an empty build
folder (``hhd_part`` run 16 signed off again first, SIGNOFF PASS), run alone:

   PASS  slack        42 of 42 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 978 s
   PASS  power        4 of 4 items passed, 1001 s
   PASS  routing      6 of 6 items passed, 1108 s
   PASS  gatesim      18 of 18 items passed, 1182 s
   OPEN  ir           0 of 2 items passed, 1247 s
           fail drop/VDD: 3.9346 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9791 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)
   PASS  mutants      2 of 2 items passed, 1593 s
   OPEN  drc          3 of 4 items passed, 2106 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at
           (716.38, 121.42) in hhd_top, ... and 7 more
   SIGNOFF OPEN hhd_top (not signed off): 27 passed; open: ir, drc

The other 21 groups passed as in the first run. Mutants: 27 of 30 caught
(90%), control 18 of 20 (90%); coverage 99.8% of lines and 98.6% of branches.
The M4.S.2 row was tried again with the same sign-off version and gave the
same 10 markers.

Recorded figures: 64,179 synthesized cells, 799.43 mW with the partitions,
setup +5.3 ps at SS, hold +3.4 ps at FF, 68,549 timed endpoints, 5.60
updates/ns.

==============================  ==========  ==========  ==========
sign-off                        run 11      run 12      run 14
==============================  ==========  ==========  ==========
setup at SS (ps)                -69.4       -33.0       +5.3
hold, worst corner (ps)         +2.2        not read    +3.4
electrical                      pass        pass        pass
IR drop VDD / VSS (%)           3.93/3.98   void        3.93/3.98
DRC M4.S.2 markers              10          not run     10
==============================  ==========  ==========  ==========

The project's own checks on this layout:

   PASS check_floorplan hhd_top       (16 channels, each at most 12 um; 87.1% with the partitions as macros)
   PASS slvt_share: 11.8% SLVT (50509 of 426359 cells), limit 35%
   clock trunks: M5 136.4 um, M6 6633.8 um, M7 3944.7 um; every trunk on M6 and above but pin landings
   PASS scan_shift hhd_top (44 chains), PASS four_state rtl, PASS four_state netlist
   PASS equiv-final hhd_top (32 s) and hhd_part (26 s)
   PASS m4_spacing_macros hhd_top: 120 pairs under 40 nm, all inside SRAM abstracts
   flow-gate: PASS (func setup +22.9 ps; hold -38.3 ps on axi_rst_n, listed)
   FAIL flat_timing func SS: setup -34.97 ps (partition scan_out paths); PASS in the other three sessions, hold +3.45 ps
   PASS block_skew: 55.83 ps at SS, 44.33 ps at FF, every partition 16.49 ps
   FAIL ir_split: sums 4.68% VDD and 4.70% VSS against 2.5%
