Partition runs 25 to 27 and top runs 30 to 32: the walk's slot take and the bridge's held request
==================================================================================================

Two faults reopened the RTL frozen at ``7315812``. A deep half that every
update of its way used gave the report walk no slot, so an interval start
waited for as long as such traffic lasted (top ``STATUS`` 0x0C, partition
``STATUS`` 0x74, ``INTERVALS`` unchanged after 60,321 cycles in the bench's
``busy_half`` run on that RTL). An AXI reset asserted at the edge of a
handshake could hand the core a request that mixed two transactions
(``INTERVALS`` read 3 where 2 was right in the probe bench's
``axi_reset_edge`` run on that RTL). The mends are in ``54c3a64``: a walk
that has waited 64 cycles takes the slot of the next update of its half,
which goes to the light rows; the bridge registers its reset before any use
inside and raises a request two ``axi_clk`` cycles after the handshake; the
partitions reset only the valids of their outputs. The interface guide
states the new behaviour and its bounds.

The runs below were built in clean checkouts with empty build folders. The
sign-off figures are sign-off's own.

Partition run 25 (``2659959``): the clock gate enable
------------------------------------------------------

Sign-off's slack check failed at SS:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 294 s
           fail setup/func/SS: -0.013264 ns (at least 0), g_way[3].u_way.walk4_write0$_SDFF_PP0_/QN
           to g_way[3].u_way.u_mem_d0_hi.u_write_gate.u_icg/ENA; 36 of 27571 endpoints miss, by 0.2565 ns in all

* ``walk4_write0`` drives the 49 mask bits of the walk's flag write, and the
  repair strung 13 buffers along the macro's mask pins with the write clock
  gate's enable at the end of the chain. ``2c5e5bb`` gives the high-word write
  enable a register of its own, set at W4 from the update's and the walk
  step's W3 terms.
* The other 34 misses were update inputs (``upd_key[24]`` -12.8 ps) with
  29.5 ps of hold slack left at FF behind seven hold buffers each, strung by
  the flow's hold repair with both corners in one session. ``3529b48`` runs
  the top's port hold ECO on the routed partition too, for ``upd_valid`` and
  ``upd_key`` only. On run 25's database it took 51 buffers out with no
  router violation left.

Top run 30 was the top laid out on run 25's views. It was stopped before
sign-off.

Partition run 26 and top run 31 (``3529b48``, sign-off at ``68b0aa6`` and ``42d2dbc``)
---------------------------------------------------------------------------------------

The partition came out SIGNOFF OPEN on the area goal alone: setup +8.0 ps,
hold +9.5 ps, 129.5 mW. Its outline was 211.680 x 147.420 um: the take's
cells (0.3% more) made the outline step round the height up one row pair.
The top, whose die follows the partition, missed setup at SS by 30.7 ps in
its report merge (12 endpoints) and lost the buffer at ``rpt_ready``
(``port_buffers``). ``8fd8c07`` sets the outline step's growth to 1.344,
which gives the outline of runs 18 to 24 again.

Partition run 27 and top run 32 (layout of ``8fd8c07``, sign-off at ``30e4161``)
---------------------------------------------------------------------------------

===================  =======================  =======================
figure               ``hhd_part`` run 24      ``hhd_part`` run 27
===================  =======================  =======================
outline              214.704 x 146.880 um     214.704 x 146.880 um
setup at SS          +2.8 ps                  +8.3 ps
hold                 +2.4 ps                  +8.7 ps
power                134.1 mW                 129.9 mW
cell area            12,543 um2               12,263 um2
IR drop              0.56%, 0.72%             0.57%, 0.58%
verdict              OPEN (area goal)         OPEN (area goal)
===================  =======================  =======================

The partition's routed ECO took out 10 hold buffers on ``upd_key``.

The top came out SIGNOFF FAIL on two items, on the same die as run 29:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 514 s
           fail slew/func/SS: 2 pins over; worst wire90298/A 0.06678 ns (at most 0.06), _086488_/SN 0.06678 ns (at most 0.06)
   FAIL  slack        41 of 42 items passed, 542 s
           fail setup/func/SS: -0.028521 ns (at least 0), u_report_merge.front_credits[3][1]$_DFF_P_/QN
           to clockgate$_910/ENA; 11 of 34124 endpoints miss, by 0.1247 ns in all
   PASS  ir           2 of 2 items passed, 1722 s
           note: nothing fails under the pending row hhd_top:ir:drop/VDD in signoff 1.6d: remove the row if its fault is mended

* All 11 misses are in the report merge. The storage of queue 3 and its
  clock gates stand at the east end (x 984 um), 450 um from the merge's
  credit counters, so the gates' enable crosses the center in one cycle
  through 20 buffers. In run 29 they stayed at the center. The routed ECO's
  repair ended at -27.1 ps in its own timer.
* A trial held ``u_report_merge`` in a box between the hub and the banks
  (133.7 x 12.4 um). It was stopped after placement, where light row 1's
  bank 6 sweep path read -389 ps against -115 ps without the box, and the
  change was dropped.
* The top's sign-off began while the partition's was still running, so it
  found no partition run. Its power (57.7 mW, the figure that
  ``runs/signoff.csv`` records) and IR (0.83% and 1.09%, with the partition
  terminal at 0.699944 V) leave the partitions out, and ``levels`` failed
  with "no run of its own has judged this GDS". ``--only power,ir,levels``
  after the partition's run had ended reads 577.4 mW, IR 2.544% (VDD, at
  ``u_part0``) and 2.497% (VSS, at ``u_part2``) at sign-off's partition
  terminals, the ``tool:`` rows as in runs 23 to 29, and ``levels`` OPEN.
* Bench, coverage, mutants (26 of 30 at the top), equivalence, crossings,
  gate-level simulation, DRC and LVS pass.

The slack and slew misses stand in ``signoff/pending`` with these figures.
Two attempts have been made on the merge's timing; it stays open.

The project's checks in the same checkout: block skew 47.26 ps at SS and
51.61 ps at FF, scan shift, SLVT share (11.4%, 12.2%) and M4 spacing pass.
Flat timing fails with the top (func SS -32.09 ps). The IR split fails on
the terminal figures (3.115% and 3.079% summed with the corrected top run).
The four-state runs fail on the partitions' ``cfg_rsp_err``, which has no
reset since the mend and reads unknown until each partition's first answer
(202 samples); ``signoff/pending`` lists it. The flat IR analysis failed in that run because the top's power gave each
partition 0 W. Run on the corrected power and IR folder it passes: top's own
cells 0.852% (VDD) and 1.117% (VSS), landings 1.039% and 1.134%, both levels
at partition cells 1.501% and 1.554%. The probe runs and the way bench
pass; the probes' hand-made cases had not ended when this record was
written.

What was not run
----------------

The layout of top run 32 was not taken further. No routed ECO was written
for the merge's enables or the two slew pins, and the slew pins were not
analysed.
