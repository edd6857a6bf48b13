hhd_top runs 33 to 40: the south channel below u_part1's corner
================================================================

These runs lay out the top on the partition of run 28 (229.824 x 157.140 um,
RTL frozen at ``dca838d``), whose outline grew with the carried vectors. The
die became 1,062.720 x 177.120 um. Run 40, with the scripts of ``db0fc9d``,
is the one signed off (``--record``).

Queue 3 of the report merge
---------------------------

In run 32 the placer, which has to fill nearly 90% of the top's free rows,
put 28 bit slices of the merge's queue 3 into the empty south channel east
of ``u_part3``'s last pin, 450 um from the credit counters that drive their
clock gates. A soft blockage over that end (``42ee8c7``) keeps it free. On
run 32's netlist and views, global routing went from -75.0 ps to -18.7 ps,
with queue 3's storage at x 535 to 674 um instead of 551 to 1,000 um. In runs
33 to 40 no merge clock gate is among the failing endpoints.

The corner
----------

Run 33 (``dca838d``'s scripts with that blockage) stopped in detailed
routing::

  [WARNING DRT-9910] 113 violations are left after 6 rounds; this call does not close the route.
  Error: detail_route.tcl, 79 Design has unrouted nets.

All violations lay in the south channel at x 455 to 467 um, below
``u_part1``'s east corner, where the row-0 bank column meets the partition.
Global routing had found 4,215 tracks over the adjusted capacity, against
1,337 in run 32, 3,581 of them within 40 um west of that corner::

  [INFO GRT-9011] Tightest area (464.0, 9.1) (466.3, 11.4) um: 128% of what detailed routing can fill

Every wire between the west end and the center passes that cut: the channel
stage of ``u_part0``, the pins of ``u_part1``, the hub's links to both and
the register link from the AXI bridge. 569 nets cross the cut 5 um west of
the corner with a pin in the channel to its west, against 508 in run 32. The
channel is 11.88 um high, at the specification's limit of 12 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 33
     - partition run 28, east-end blockage
     - global routing 4,215 tracks over; detailed routing left 113 markers
   * - 34
     - placement blockage 10 um each side of the inner partitions' corners
       (``0b28cf1``, not kept)
     - hard: detailed placement refused it over fixed taps (DPL-0033); soft:
       3,594 tracks over, 376 markers left
   * - 35
     - the router's finish step on the last markers (``042c6df``)
     - routed, 0 markers after the ECO; sign-off setup -205.9 ps, slews up to
       0.66 ns
   * - 36
     - register link and AXI ports in the north channel (``5d47b9e``)
     - global routing failed, 514 edges short of tracks at ``u_part1``'s
       north-east corner
   * - 37
     - second link stage at the top of row 0's logic gap
     - global routing 252 tracks over, routed clean; the bridge, left in the
       south channel, missed its crossing paths by 220 ps
   * - 38
     - the bridge held in the north channel
     - -574 ps at the clock tree on the bridge's crossing paths (1 ns of wire
       through repair buffers outside the halos' gaps)
   * - 39
     - the north channel cut out of the halos
     - other logic spread into it; placement read -781 ps; stopped
   * - 40
     - run 35's scripts again (``db0fc9d``)
     - SIGNOFF FAIL, as below

Sign-off of run 40::

  OPEN  slack  fail setup/func/SS: -0.20589 ns, u_channel0.rpt_data[68]$_DFF_P_/QN to
               u_report_merge.head_data[0][68]$_DFFE_PP_/D; 21 of 34124 endpoints miss, by 1.89 ns in all
  FAIL  electrical  fail slew/func/SS: 44 pins over; worst rebuffer79986/A 0.6603 ns (at most 0.06)

The failing endpoints are the paths through the corner: ``u_part0``'s
report data into the merge's queue 0 and the hub's requests into
``u_part0``'s channel stage, detoured around it. Hold meets (+3.1 ps at SS,
+2.6 ps at FF). The slew pins lie on the same detoured nets, and seven
clock pins of queue 0's storage reach 53.2 ps at TT (limit 35 ps).

The run's IR check stopped, because ``signoff/hhd_top.toml`` still held the
bump list of the old die::

  error drop/VDD: power.sources: ['M9', 29.38, 7.0] lies on no wire of VDD

With the list of run 40's grid step (``6e8cd25``), ``--only
power,ir,levels`` in the same checkout reads 608.2 mW and 2.49% (VDD) and
2.50% (VSS) at sign-off's terminal for ``u_part0``, the tool rows of
``signoff/pending``. The mutants check fails at 24 of 30 (control 17 of 20).
With ``report_walk`` deferring holders in all four partitions
(``a1f514d``), the function check catches 25 of 30 and 18 of 20; the
survivors are listed. DRC, LVS, gate-level simulation, coverage (99.2% of
lines, 97.9% of branches), crossings and equivalence pass.

The miss stays open (``signoff/pending``). Three different attempts, the
corner blockage, the router's finish step and the link in the north
channel, have not met it. What limits it is the cut below ``u_part1``'s
corner: the west half's traffic to the center needs about 570 tracks of a
channel that the specification holds to 12 um, and the north channel has no
rows or way down for the link without the clock and halo changes that runs
37 to 39 show. Not tried: a partition pin plan that sends some of
``u_part1``'s traffic out of another edge, and a smaller partition.
