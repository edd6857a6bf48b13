hhd_top runs 45 to 54: the clock network within the clock-path transition limit
===============================================================================

These runs lay out the top of the RTL frozen at ``dca838d`` on partition run
30, each from the placement of run 44, which the flow gives unchanged at 8
threads. Figures in ps, at SS under the functional constraints unless a row
says otherwise. "Transitions" is ``make transitions-hhd_top``; "flow gate" is
``make flow-gate-hhd_top``, whose timing read the same worst setup
(-38.6 ps) and hold (-0.1 ps) at SS as sign-off on run 48.

Cause
-----

The SDC limits every pin of a clock network to 35 ps (``set_max_transition
-clock_path 35``). Sign-off's electrical check and the timer's own limit
report leave that limit out: with it set to 10 ps, the timer reported no pin
of the partition over (``make transitions-case``). ``make transitions-hhd_top``
compares every clock-network pin with the limit itself. On run 44, rebuilt
from an empty build folder, it read 9 pins over at SS, 4 at TT and 4 at FF in
each mode, worst ``clock_u_part2_2/A`` at 45.14 ps (SS), 42.31 ps (TT) and
41.63 ps (FF). The partition (run 30) passes, its worst clock pin at
32.16 ps.

Six of the pins are on the trunk. A run from a split point to a partition pin
had two buffers, and the last one stood at the pin, so the net into it ran
53 to 60 um along the south channel and then 42 um up beside the partition,
95 to 103 um in all (40.3 to 45.1 ps). Each split buffer drove two runs of
57 um each (37.9 ps west, 32.6 ps east). The other three pins are the tree
builder's: it aims its slew at the register pins, and some of its upper
levels in the south channel drive 58 to 72 um (up to 38.0 ps at SS).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - 45
     - Trunk runs measured along both legs to the pin, at most 50 um a
       segment; tree buffers sized up in the last repair
     - Trunk pins met; 4 tree pins over at SS (worst 39.16 ps), 1 at TT
       and FF. Partition pins at 323.3 ps against 281.7 ps in run 44, 12
       balance stages against 10. Flow gate: setup -54.9 ps
       (``rpt_ready`` to ``rpt_valid``), hold -7.0 ps
   * - 46
     - Tree repair moved to a first routed ECO step
       (``eco_clock.tcl``), which also buffers far loads at the largest
       size
     - Transitions met at every corner and mode. Before the port hold
       step ``rpt_ready`` read setup -136.4 ps (run 44: -69.8 ps). Flow
       gate: setup -58.5 ps, hold -13.0 ps (``scan_in[36]``)
   * - 47
     - 46 with the tree builder's buffers at most 45 um apart
     - Transitions met. The top's own tree arrived 90 ps later, and
       ``scan_in[32]`` to ``[42]`` read setup -31 to -41 ps before the port
       hold step (run 44: +2 to +44 ps). Flow gate: setup -37.1 ps, hold
       -11.7 ps
   * - 48
     - Trunk of 46 with 60 um segments, each split point driving only the
       first buffer of each run, 37 um from it: one stage more than run 44
     - Transitions met; ``rpt_ready`` -70.1 ps before the port hold step.
       Sign-off (setup, hold, electrical and the checks before them; the
       run was stopped after ``rtl``): setup -38.6 ps (``rpt_valid``,
       behind the two hold pads that run 43's sign-off had asked for),
       -16.4 ps (``rpt_sent``), -7.6 ps and -4.3 ps; hold -14.7 ps at FF on
       15 link stage registers (AXI bridge to ``clk``), -0.14 ps at SS on
       one scan input
   * - 49
     - The last repair's pads read again from run 48: none on ``rpt_valid``
       and ``rpt_sent``, pads on the 15 link stage registers and the scan
       input; a sizing pass after the pads
     - Flow gate: setup -5.1 ps (``spare_valid``), -1.4 ps (a report merge
       clock gate enable), -1.2 ps (a light row's lane entry); hold +2.8 ps.
       At FF, hold -0.41 ps on ``u_part1/upd_key[37]``
   * - 50
     - A last routed step (``eco_final.tcl``) under the functional
       constraints, and a pad on ``upd_key[37]``
     - The step took the supply nets' cells as neighbours of a removed
       buffer and routed all 113,479 nets again; mended in run 51
   * - 51, 52
     - ``eco_final.tcl`` mended; setup aim 3 ps, then 10 ps
     - Flow gate: setup -3.0 ps and -3.2 ps, both on the lane entry: its
       launch flop's clock branch passes a buffer that the clock step put
       ahead of far loads, and the repeater chain from ``u_channel0`` was
       already at its fastest cells. This session read +2.4 ps where the
       flow gate read -3.0 ps
   * - 53
     - The lane entry's flop clocked later by a BUFx4, where its own paths
       held 216 ps of setup and its data input 404 ps of hold
     - Setup met (+5.5 ps); its scan input read hold -8.6 ps at SS and
       -7.8 ps at FF
   * - 54
     - The scan input padded until SS holds 13 ps (one BUFx2)
     - See below

Run 54
------

Run 54 was laid out again by ``make all`` from an empty build folder at
``56da7e8``, which gave the same DEF and netlist at both levels, and signed
off with ``--record``: SIGNOFF OPEN on the items that run 44 left open (IR
at the partition terminals, the levels check through the partition's area
goal, the die area goal).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 44
     - Run 54
   * - Clock-network pins over 35 ps (``make transitions-hhd_top``), SS /
       TT / FF, each mode
     - 9 / 4 / 4, worst 45.14 ps
     - 0 / 0 / 0
   * - Sign-off setup, worst (SS)
     - +10.6 ps
     - +5.5 ps (``u_channel0`` to the register hub)
   * - Sign-off hold, worst
     - +0.5 ps (FF)
     - +0.3 ps (FF, a link stage register)
   * - Worst data slew at sign-off (SS)
     - 54.2 ps
     - 56.7 ps
   * - Power (TT, workload)
     - 622.8 mW
     - 623.4 mW
   * - Cell area at sign-off
     - 16,240.5 um2
     - 16,391.9 um2
   * - Partition pins' clock arrival before balance (SS, placement)
     - 281.7 ps
     - 300.5 ps (11 top delay stages, 278.6 ps)
   * - Flow gate, SS, func (setup / hold)
     - +10.6 / +4.6 ps
     - +5.5 / +2.7 ps
   * - Flat timing across the levels, SS (setup / hold)
     - +1.52 / +4.11 ps (hold at FF)
     - -14.84 / -2.89 ps; FF +173.31 / +0.24 ps
   * - Block skew, flat, SS / FF
     - 41.6 / 59.7 ps
     - 94.3 / 71.6 ps
   * - IR at sign-off's partition terminals, VDD / VSS
     - 2.7321% / 2.5474%
     - 2.7321% / 2.5474%

The routed ECO's clock step (run 54) raised 13 buffer sizes and put 4
buffers ahead of far loads; its last step traded 6 hold buffers on paths
from ``rpt_ready`` (4 to SLVT, 2 out) and clocked one lane entry register
later, with one hold pad on its scan input.

Flat timing across the levels misses at SS on run 54 (README, Known issues).
Scan shift, four-state on the RTL and both netlists, the floorplan checks,
SLVT share, M4 spacing, the trunk reports, both flow gates in both modes and
the flat IR analysis pass on these layouts.
