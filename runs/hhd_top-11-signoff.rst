hhd_top run 11: rebuilt from the committed files, whole sign-off
================================================================

The top was built by make from the committed files at 6 threads
(``make hhd_top-final HHD_TOP_CORES=6``) on the partition of run 15, with the
port hold margins (10 ps in, 40 ps out), the anchored channel stages of the
outer partitions and the grid of four M9 straps a bump over M8 at 7.2 um.
The router ended with 0 violations. The bump points were copied into the
sign-off configuration by ``scripts/power_sources.py``, and a whole sign-off
run recorded its figures:

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   OPEN  slack        41 of 42 items passed, 260 s
           fail setup/func/SS: -0.069361 ns (at least 0), u_report_merge.head_data[3][71]$_DFFE_PP_/QN to u_report_merge.front_data[3][71]$_DFFE_PP_/D; 50 of 33300 endpoints miss, by 0.8295 ns in all
   PASS  power        4 of 4 items passed, 896 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  gatesim      18 of 18 items passed, 1079 s
   FAIL  ir           0 of 2 items passed, 1177 s
           fail drop/VDD: 3.9347 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9793 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)
   FAIL  drc          3 of 4 items passed, 2061 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (716.38, 121.42) in hhd_top, ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL hhd_top (not signed off): 26 passed; failed: ir, drc; open: slack

Recorded figures: 63,171 synthesized cells, 800.27 mW with the partitions,
setup -69.4 ps, hold +2.2 ps, 66,963 timed endpoints, 5.60 updates/ns.

The worst setup path runs from partition 3's queue heads, held near its pin
end, to the new front stage beside the output register at the south center,
through about 30 repeaters (0.6 ns of the 714 ps period). The same RTL met
setup in run 08 and missed by 21.6 ps in run 09, so the figure follows
placement. The IR drop fell from 5.7% (run 09) to 3.9% with the denser grid
and stays over the 1.5% share; the solver places each partition's current at
its center. The 10 M4.S.2 markers lie only inside the mirrored u_part2, on the
way-1 SRAMs' west-edge pins; the partition's own DRC passes.

The project's own checks on this layout:

   PASS check_floorplan hhd_top       (channels: south 11.88 um, north 8.10 um, at most 12 um)
   PASS slvt_share: 11.4% SLVT (48419 of 426114 cells), limit 35%
   clock trunks: M5 124.2 um, M6 6297.2 um, M7 2731.3 um; every trunk on M6 and above but pin landings
   PASS scan_shift hhd_top, PASS four_state rtl, PASS four_state netlist
   flow-gate: FAIL, setup -24.1 ps in func mode (listed as flow-hhd_top-func-setup)

Not run on this layout: flat timing across the levels, the IR split and the
block skew script. A second top layout with the run 08 grid was routed beside
it in a scratch worktree; it was not signed off and gives no figure.
