Release run: hhd_part run 20 and hhd_top run 19
===============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``357956e``, with an empty build folder. It synthesized both levels, laid out
the partition (run 20) and the top (run 19) to GDS, signed both off and ran
the project's checks. The partition's layout and figures equal those of run
19, so make rebuilt it exactly. The top is the layout of run 18 with the
routed ECO's port hold step extended to the update and scan inputs (run
record hhd_top 19), which took 629 hold buffers out in all. The project's
checks after flat timing were run with ``make -k`` on the same build, since
the Makefile then stopped at the first failing check (now fixed)::

   SIGNOFF OPEN hhd_part (not signed off): 27 passed; open: goals
   SIGNOFF OPEN hhd_top (not signed off): 25 passed; open: ir, slack, levels, goals
     fail setup/func/SS: -0.02316 ns (at least 0), u_report_merge.front_credits[2][1]$_DFF_P_/QN
       to clockgate$_994/ENA; 22 of 34119 endpoints miss, by 0.2889 ns in all
   FAIL flat_timing: failed in func_SS (-25.12 ps, report merge; -15.12 ps through u_part0)
   PASS block_skew: func_SS func_FF (56.58 ps and 49.69 ps)
   FAIL ir_split: hhd_top VDD 2.554% over 1.5%, hhd_top VSS 2.507% over 1.5%
   PASS ir_flat: VDD VSS (0.905%, 1.033%, 1.492% on VDD)
   PASS scan_shift hhd_part, PASS scan_shift hhd_top
   PASS four_state rtl
   FAIL four_state netlist: control outputs unknown or transfers stalled
   PASS slvt_share: 29.8% and 26.8%
   PASS m4_spacing_macros hhd_part and hhd_top

===============================  =================  =================
top                              run 18             run 19
===============================  =================  =================
setup at SS (sign-off)           -23.3 ps, 32 ends  -23.2 ps, 22 ends
hold at FF (sign-off)            +9.1 ps            +9.1 ps
power at TT                      581.2 mW           580.9 mW
cell area                        16,303 um2         16,253 um2
flat timing, func SS             -26.3 ps (inputs)  -25.1 ps (merge)
flat hold at FF, worst           +8.5 ps            +8.5 ps (inside)
===============================  =================  =================

The update and scan inputs now meet in flat timing, with +21.7 ps at worst
through ``u_part3``, and the update inputs keep at least +14.9 ps of hold
at FF through the partitions' pins (``upd1_key[10]``). What flat timing misses is the report merge's own path
(sign-off's setup miss, read 1.9 ps worse flat) and a partition output,
``u_part0``'s ``lreq_valid`` into its channel stage, by 15.1 ps. That stage is
held in a box that starts 2 um east of partition 0's last south pin, about
50 um from the ``lreq`` pins; sign-off meets the path at the top.

``four_state netlist`` fails: ``u_part0.rpt_valid`` is unknown from cycle 195
of the four-state bench on the synthesized netlists. It had passed before
the report walk (hhd_top run 15) and had not run since, because ``make
signoff`` stopped at the IR split's listed failure, ahead of it. A dump of
``u_part0`` and a trace of the first unknown back through the netlist (by
hand, not a project check) end at way 0's W3 test of a bucket whose SRAM
words were never written, while the bucket is stale (``w3_bucket_epoch`` 1,
partition ``epoch`` 0). There the RTL takes the placed count and uses none of
the bucket's data, and sign-off's equivalence holds the netlist to the RTL
for known values, so this unknown was taken for the gate models'
pessimism. A later trace of every onset showed that it was not: the walk's
early report test (``may_due3``) reads that stale bucket's stored flag and
count, so the walk's choice follows the unwritten words, and the RTL run
hides it only because a branch on an unknown takes its else arm (design
review, V2, fixed at ``7315812``). Both rows stood in ``signoff/pending``.
