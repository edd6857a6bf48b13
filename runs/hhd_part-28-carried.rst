hhd_part run 28: the walk without slot takes
=============================================

Run 28 lays out the RTL frozen at ``dca838d``, in which the report walk no
longer takes an update's slot. Every update is processed by every way, a
walk step reads beside updates that take their bucket from the bypass, and a
partition that has waited 4,096 settled cycles for its walks carries the
entries of each half whose walk goes on over the interval start. The carried
vector is 256 flops a way with their write, flip and read logic. The layout
was built from an empty build folder in a checkout of ``dca838d``, and signed
off there with ``--record``.

The carried vector first took each half's walk continuing past the start
edge, which depends on the K3 test, the rewind and the lap count, and drove
128 flops a half from it. In that trial's placement those inputs were the
worst paths of the repair::

  0 | ... | -141.222 | -133445.5 | 2681 | g_way\[5\].u_way.bucket_carried\[181\]$_SDFF_PP0_/D
  Inserted 18363 buffers.

The vector now follows each half's pending flag, a register (``dca838d``).
The placement repair of run 28 inserted 9,441 buffers, and the logic at
synthesis fell from 10,009 to 9,599 um2. The chains hold 1,749 flops each
(``scan: 13992 flops in 8 chains``), so the plan's chain limit for the
partition became 1,800.

The outline step sizes the partition for 62% from its synthesized cells, so
the outline grew with them::

  outline: cells 9599 um2, scan swap 1020 um2, macros 7865 um2
  outline: 229.824 x 157.140 um, 7 slices of 32.832 um, middle band 89.9 um

Sign-off::

  SIGNOFF OPEN hhd_part (not signed off): 27 passed; open: goals
  fail die_area_um2: 36115 (at most 29860)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (``8fd8c07``)
     - Run 28 (``dca838d``)
   * - Outline
     - 214.704 x 146.880 um (31,536 um2)
     - 229.824 x 157.140 um (36,115 um2)
   * - Synthesized cells (sign-off's count)
     - 51,628
     - 67,287
   * - Standard-cell area
     - 12,263 um2
     - 15,351 um2
   * - Setup at SS, hold (worst corner)
     - +8.3 ps, +8.7 ps
     - +9.9 ps, +2.9 ps (``scan_in[1]`` to the report queue at SS)
   * - Power at TT, IR drop VDD and VSS
     - 129.9 mW, 0.57% and 0.58%
     - 137.6 mW, 0.73% and 0.82%
   * - Mutants, control mutants
     - 26 of 30, 16 of 20
     - 27 of 30, 14 of 20
   * - Coverage, lines and branches
     - 100%, 98.2%
     - 100%, 97.2%

The routed ECO now also trims hold buffers on ``scan_in*`` (``42ee8c7``),
which brought the worst hold to the scan inputs, at +2.9 ps. Nine mutants
survive, six of them in the new walk and carried logic of later ways
(``signoff/pending``, bench-mutant-walk-carried); with ``report_walk``
deferring holders in all four partitions (``a1f514d``) the function check
catches 28 of 30. The die area goal
stays open, now 21% over.

A trial layout with the first carried logic (the RTL of ``50381fa`` and
``e93f571``) routed clean at +6.4 ps in the flow's own estimate, and is not
recorded otherwise. An aborted ``make all`` in the run's
checkout restarted the partition's clock tree stage after sign-off had read
run 28's final files; the final GDS, netlist, views and sign-off results are
those of run 28.
