hhd_part run 14: whole sign-off
===============================

The routed partition of run 13 went through a whole sign-off run, every check
with the function group, power, IR and gate-level simulation included, and its
figures were recorded in ``runs/signoff.csv``:

   signoff run signoff/hhd_part.toml --record

The verdict is SIGNOFF PASS, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. Its lines for the
checks that earlier runs left out::

   PASS  bench        12 of 12 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  power        3 of 3 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 1577 s
   PASS  mutants      2 of 2 items passed, 1707 s
   PASS  ir           2 of 2 items passed, 1748 s
   PASS  gatesim      18 of 18 items passed, 1787 s
   SIGNOFF PASS hhd_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate-level simulation ran all nine bench runs on the synthesized and on the
final netlist, each from three random starts and from all ones, with the
partition as ``dut.u_part0`` in the top's RTL. A run of the workload took
about a minute on the final netlist.

=============================  ==========================================
setup slack, func SS           +14.9 ps
hold slack                     +9.1 ps
power, workload window, TT     178.3 mW
IR drop                        VDD 0.74%, VSS 0.72% (at most 1.0%)
mutants                        28 of 30 and 18 of 20 caught
coverage                       100% of lines, 97.6% of branches
=============================  ==========================================

The report merge changed in the top's RTL before this run, and the bench,
which runs the partition inside the top, passed on it. The partition's own
RTL is unchanged since run 13.
