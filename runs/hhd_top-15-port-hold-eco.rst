hhd_top run 15: hold buffers off the scan outputs by routed ECO
================================================================

The layout of run 14 with a second routed ECO (``flow/hhd_top/eco_port_hold.tcl``),
built by make from the committed files at ``a926fd0``. The partition is that
of run 16 (SIGNOFF PASS, signed off again on the same rebuild).

What failed
-----------

Flat timing (``make levels-flat-timing``) on runs 16 and 14 missed setup in
func mode at SS on the partitions' scan_out paths, worst on
``u_part3/u_report_queue.entries[5][20]`` to ``scan_out[30]``:

   launch clock to the partition's flop        639.7 ps
   flop and partition buffers to the pin       116 ps
   nine hold buffers at the top                188 ps
   data arrival                                944.1 ps
   required (reference register, early clock)  909.1 ps
   slack                                       -34.97 ps

Diagnosis
---------

The path is no different flat. Timed in the placer-router's timer on the
top alone, with the partition's Liberty view, the same sign-off SPEF and the
same constraints, it reads -35.95 ps, and -35.23 ps with the reference
register that sign-off names. The difference between the levels is thus
not the partition's view.

Sign-off's slack group reads +77.4 ps on the same path. Its timer takes the
capture edge of a port budget at the reference register's late clock arrival
(651.0 ps at SS) with no reconvergence credit, where the placer-router's
timer takes the early arrival (526.8 ps) with 11.6 ps of credit. The same
session in both timers on the same inputs showed it. Sign-off's reading of
output setup against a reference register is therefore some 110 ps more
lenient at SS than the flat check's.

The hold buffers come from the flow. It repairs hold with the slow and the
fast corner in one session, where the port budgets count from a register
chosen for both corners at once (``u_channel3.cfg_rsp_rdata[11]``, 391 ps at
FF), 29 ps later than the register chosen with the fast corner alone
(362 ps). With the layout's 40 ps output hold margin and 10 ps of repair
margin, each scan output collected up to nine buffers, which cost about
2.1 ps at SS for every ps they give at FF. Timed one corner a session on the
routed top, ``scan_out[30]`` had 52.4 ps of hold at FF above the layout's
margins and -38.9 ps of setup at SS.

Fix
---

A routed ECO stage, run by make after the M7 width ECO. It times the routed
top at SS and at FF, each corner in a session of its own, on extracted
wires, under the layout constraints. For each output port under 20 ps of
setup at SS, it takes out the hold buffers nearest the port while the fast
corner keeps 10 ps over the layout's hold margins, then reroutes the changed
nets and fills the gaps:

   scan_out[30]  setup -38.90 ps at SS, hold 52.40 ps at FF: 3 of 9 hold buffers out
   scan_out[25]  setup -34.46 ps at SS, hold 50.72 ps at FF: 2 of 7 hold buffers out
   scan_out[28]  setup -33.45 ps at SS, hold 49.29 ps at FF: 2 of 7 hold buffers out
   scan_out[27]  setup -30.87 ps at SS, hold 49.30 ps at FF: 2 of 8 hold buffers out
   ... 22 more scan outputs, one or two buffers each
   eco_port_hold: 33 hold buffers out, 0 router violations left

Figures
-------

==============================  ==========  ==========
check                           run 14      run 15
==============================  ==========  ==========
flat func SS setup (ps)         -34.97      +4.99
flat func FF setup (ps)         +190.55     +190.55
flat shift SS setup (ps)        +208.98     +208.98
flat shift FF setup (ps)        +444.85     +444.86
flat hold, worst (ps)           +3.45       +3.45
flat through u_part3, setup     -34.97      +13.96
==============================  ==========  ==========

The worst flat setup path is now inside the top (``clockgate$_27``, +4.99 ps);
the worst through a partition is ``upd1_key[17]`` into ``u_part1``
(+5.94 ps).

Sign-off
--------

The whole sign-off, run alone with figures recorded:

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        42 of 42 items passed, 239 s
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  power        4 of 4 items passed, 951 s
   PASS  gatesim      18 of 18 items passed, 1129 s
   OPEN  ir           0 of 2 items passed, 1212 s
           fail drop/VDD: 3.9346 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9791 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)
   PASS  mutants      2 of 2 items passed, 1506 s
   OPEN  drc          3 of 4 items passed, 2098 s
           fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at
           (716.38, 121.42) in hhd_top, ... and 7 more
   SIGNOFF OPEN hhd_top (not signed off): 27 passed; open: ir, drc

Setup +5.3 ps at SS and hold +3.4 ps at FF are unchanged from run 14: the
ECO touched no path that sign-off rated worst. Cell area 15,927.7 um2
(15,930.4 in run 14), 112,753 placed cells, 670,849 um of wire, 799.43 mW.
Mutants 27 of 30 (90%), control 18 of 20 (90%); coverage 99.8% of lines and
98.6% of branches.

The project's own checks on this layout, with the partition of run 16:

   PASS flat_timing: func_SS func_FF shift_SS shift_FF
   PASS block_skew: 55.83 ps at SS, 44.33 ps at FF, every partition within 60 ps
   FAIL ir_split: VDD sum 4.678%, VSS sum 4.699% (limit 2.5%)
   PASS equiv-final hhd_top (19 s)
   PASS m4_spacing_macros hhd_top: 120 pairs under 40 nm, all inside SRAM abstracts
   PASS scan_shift hhd_top (44 chains)
   PASS four_state netlist
   PASS check_floorplan hhd_top
   PASS slvt_share: 11.8% SLVT
   clock trunks: M6 6633.8 um, M7 3944.7 um; every trunk on M6 and above but pin landings
   flow-gate: PASS (hold -38.3 ps listed)
