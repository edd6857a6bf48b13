hhd_top run 13: link stages held at thirds of the way to the hub
================================================================

The top was laid out by make at 6 threads with the register link's stages
held during global placement in 40 um boxes of the south channel, at a third
(x = 168 um) and two thirds (x = 330 um) of the way from the west end to the
hub (commit ``dfe7527``), on the partition of run 16. The router ended with 0
violations.

A first sign-off run of slack alone passed every item (setup +5.3 ps at SS,
hold +3.4 ps at FF). The whole sign-off that followed ran alone and was
stopped during drc, once the ECO below was ready, so nothing was recorded.
Its lines:

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst remap48642/A2 0.06592 ns (at most 0.06),
           remap48642/B2 0.0644 ns (at most 0.06)
   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
           hhd_top:slack:setup/func/SS: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.9346 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9791 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)

Every other group that ran passed: lock, placement, size, structure, design,
grid, bench, macros, crossings, coverage, equiv, rtl, parasitics, corners,
routing, power, lvs, gatesim, exceptions, constrained, clocks, sdc and
mutants.

Slew over the partitions
------------------------

The two pins belong to a read multiplexer of queue 0 in the south channel.
Some of queue 0's store registers (``gen_queue[0].store[4]`` and ``[6]``) were
placed in the north channel over ``u_part1``, and six nets then cross the
partition from the north channel to the south channel. Over a partition only
M7 is open and no repeater can stand, so each crossing is one M7 wire of about
147 um from a BUFx16f, and two of them reached 65.9 and 64.4 ps at SS against
the 60 ps limit.

A scripted ECO on the routed database (``flow/hhd_top/eco.tcl``, commit
``3d1d5fe``) gives each net whose pins span 140 um or more twice the M7 width
and spacing, and routes those six nets again. The router left no violation,
and sign-off's electrical, slack and routing checks passed on the result
(run 14).

IR drop
-------

The drop is the same as in run 11. Sign-off's voltage file holds each
partition as one node at its center (u_part0 at (110.808, 83.309), 0.672458
V), so the partition's whole current enters the top's grid at that point. The
worst drop at the top's own cells in the same file is 13.1 mV (1.88%) on VDD
at (435.2, 152.0) and 12.8 mV (1.83%) on VSS at (436.8, 88.0), in the logic gap
of light row 0, so the top misses its 1.5% share at its own cells too.
