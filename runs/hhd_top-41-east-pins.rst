hhd_part run 29 and hhd_top runs 41 and 42: center-bound pins on the east edge
==============================================================================

These runs lay out the RTL frozen at ``dca838d`` with the floorplan of
``a0f1197``. The partition's 231 center-bound pins move from its south edge
to its east edge, and the top gains an 8.64 um channel between the
partitions of each pair and between each inner partition and its bank
column. Both were laid out from an empty build folder at ``f32997e``, and
the same scripts in the working build gave the same DEF files. Run 42 is run
41 with the routed ECO of ``a440b01`` redone in that folder. The partition
was signed off with ``--record`` at ``27b4c89`` and the top (run 42) at
``172d0a5``.

Cause
-----

In ``hhd_top`` run 40 the south channel below ``u_part1``'s center-facing
corner carried about 570 nets: ``u_part0``'s traffic, ``u_part1``'s own
pins, which stood on the south edge west of the corner, and the register
link. In a channel that the specification holds to 12 um, global routing
found 4,215 tracks over the adjusted capacity there, and setup missed by
205.9 ps on the detoured wires (``runs/hhd_top-33-south-corner.rst``). The
pins of a partition can only sit where all four copies can use them. On the
east edge at R0 the inner partitions' pins face the center, and the outer
partitions' face a channel that takes their traffic down to the south
channel, so the cut below ``u_part1``'s corner keeps only ``u_part0``'s
traffic and the register link, about 300 nets.

Fix
---

- Partition pins (``flow/hhd_part/pins.tcl``): the center-bound groups on M4
  up the east edge, three tracks apart, from 2 um above the south macros
  (y = 35.63 to 72.78 um), clock lowest.
- Partition clock trunk: the root buffer 2 um inside the clock pin.
- Strip equation: 190.56 um of the top's own width, for the four channels,
  so the die stays 6:1. The partition becomes 223.776 x 160.380 um.
- Top: the channels in the outline and the macro placement, obstructions
  over the partitions that stop 0.2 um short of every edge, an abstract copy
  that opens the pin windows on every edge and layer, channel-stage anchors
  below the pin edge, and the last trunk buffers beside the east-edge pins.
- Floorplan check: the center-bound pins on the east edge, and the two new
  channels judged against 12 um.

Global routing of the top::

  [INFO GRT-9011] Tightest area (251.9, 0.0) (254.2, 2.3) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
  Total          9242368       1293709           14.00%             3 /  0 / 28

The tightest area is the foot of the channel between ``u_part0`` and
``u_part1``, where ``u_part0``'s traffic turns east. The routed ECO left no
router marker (``eco_repair: after repair, setup 2.2 ps, hold 3.5 ps at
SS``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hhd_top`` run 40
     - ``hhd_top`` run 41
   * - Die
     - 1,062.720 x 177.120 um
     - 1,082.160 x 180.360 um
   * - Global routing overflow
     - 4,215
     - 28
   * - Setup at SS (sign-off)
     - -205.9 ps, 21 endpoints
     - +4.9 ps (``rpt_ready`` to the merge's ``spare_valid``)
   * - Hold (sign-off, worst corner)
     - +3.1 ps
     - +1.9 ps
   * - Data slew over 60 ps
     - 44 pins, up to 0.66 ns
     - none, worst 55.0 ps
   * - Clock slew at TT
     - 53.2 ps on 7 pins
     - 22.6 ps
   * - Light request leg, ``u_channel0`` to row 1
     - not recorded
     - +18.8 ps
   * - IR at sign-off's partition terminals (tool rows)
     - 2.49% and 2.50%
     - 1.79% and 1.58%

The partition (``hhd_part`` run 29) is signed off OPEN on its area goal
alone: setup +9.8 ps, hold +3.4 ps, 137.2 mW, IR 0.74% and 0.79%, mutants 28
of 30 and 14 of 20, utilization 62.6% placed.

Gate-level simulation
---------------------

The first sign-off of both levels failed gate-level simulation on the
bench's ``report_walk`` run from ones and from one of the random initial
states::

  ERROR [cycle 61485] p1 key d1e7057f2b18b5c7 with 11 votes reported 0 times after THRESHOLD fell to 10

The RTL fails the same way when simulated from those initial values. They
end the held interval start of that run 88 cycles earlier, so the bench
draws other keys, and one key lost its way-0 bucket to the others after 4
votes and holds the other 7 in way 1. Neither entry reaches 10, the design
and the model agree on both, and no report is due. The run counted the
votes sent rather than the entries (``f4b5c93``). With the SRAM model's
words set to zero before the run, the same initial values still shorten the
start by 88 cycles, so a register's or a bench variable's initial value
causes it, not the memory's contents. The bench polls the settled state by
register reads, so a shift of a few cycles can move the end by whole polls.
Which value it is was not traced.

Run 42: scan outputs in flat timing
-----------------------------------

``make levels-flat-timing`` on runs 29 and 41 missed setup in functional
mode at SS by 1.27 ps::

  flat_timing: setup through u_part1 -1.27 ps, u_part1/u_report_queue.entries[13][26]$_DFFE_PP_/QN -> scan_out[9]

The last flop of chain 9 takes its clock 82 ps after the top's mean register
arrival, and the chain now leaves ``u_part1``'s east edge about 80 um above
the port, through a BUFx4f and two BUFx2 of the slew repair. The top's own
timer and sign-off of the top alone time the partition by its view and read
+115.8 ps on that port. Run 42 (``a440b01``) swaps the 14 LVT repeaters on
the partitions' scan-output paths to their SLVT twins at the end of the
routed ECO, with no new placement::

  eco_repair: 14 repeaters on the partitions' scan outputs swapped to SLVT
  flat_timing: func SS worst setup slack 0.41 ps, worst hold slack 4.45 ps
  flat_timing: setup through u_part1 11.01 ps, u_part1/u_report_queue.entries[13][26]$_DFFE_PP_/QN -> scan_out[9]
  PASS flat_timing: func_SS func_FF shift_SS shift_FF

The worst flat path is now the top's own ``rpt_ready`` input into the
merge's ``spare_valid`` (+0.41 ps flat, +5.3 ps in sign-off), and hold at FF
is +0.33 ps.

Sign-off of run 42 at ``172d0a5``, with the bench of ``bda6530`` (see
Mutants)::

  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  ir           0 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  levels       0 of 1 items passed
  OPEN  goals        2 of 3 items passed
  SIGNOFF OPEN hhd_top (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hhd_top`` run 42
   * - Setup and hold at SS (sign-off)
     - +5.3 ps, +2.3 ps (+3.2 ps at FF)
   * - Mutants
     - 26 of 30, control 19 of 20
   * - Flat timing (both modes, SS and FF)
     - setup +0.41 ps, hold +0.33 ps
   * - Block skew (flat)
     - 60.0 ps at SS, 56.5 ps at FF
   * - Power
     - 608.2 mW

Mutants
-------

Run 41's sign-off caught 25 of 30 mutants at the top. Three survivors were
in logic that the bench reached only in ways 0 and 1 or never at the
interval start's cycle: bit 5 of a later way's bypassed entry key (15), the
half select of a carried sample in way 4 (18) and a miss that makes a held
entry due (100). ``bda6530`` adds two cases to the ``deferred_report`` run,
flows in a later way of every partition and a walk step that lands in the
cycle of the interval start, which catch all three on the mutated netlist
of that sign-off. Mutant 28 differs only in a cycle that the start rule or
the interface guide's freedom at a ``THRESHOLD`` write excludes, and stays
listed with 6, 11 and 99.

Not done
--------

The IR figures at sign-off's partition terminals stay ``tool:`` rows, the
area goals stay open at both levels, and mutants 6, 11, 28, 29 and 99 of the
top survive (``signoff/pending``). Which initial value shortens the held
interval start in ``report_walk`` was not traced.
