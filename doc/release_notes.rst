==========================
wukari-hhd release 1.0
==========================

Release 1.0 is tagged ``v1.0``. Its design, constraints and layout scripts
are those of ``357956e``, from which ``make signoff`` rebuilt both levels in
a clean checkout for the release run (``runs/release-1.0.rst``). The tagged
commit differs from it in documents and run records, and in ``make
signoff`` running on past a failing check of its own, as the release run's
checks were run by hand. The block is not
signed off: sign-off says SIGNOFF OPEN at both levels, and the open items
below stand in ``signoff/pending`` with their figures.

Contents
========

The release holds the RTL of ``hhd_part`` and ``hhd_top``, frozen at
``b75a529`` with the report walk, the testbenches, the constraints of both
levels in functional, shift and layout modes, the layout scripts of both
levels, the sign-off configurations with the locked limits, and the
project's own checks. Nothing built is committed. You rebuild every result
with make from the committed files, given the tools that ``tools/README.rst``
lists.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - both levels synthesized and laid out to GDS, signed off, and checked
       across the levels (flat timing, block skew, IR split and flat IR,
       scan shift, four-state simulation, SLVT share, M4 spacing, probes)
   * - ``make handoff``
     - the hand-off views in ``build/handoff``, from the layouts that
       ``make signoff`` built
   * - ``make aged-reports``, ``make spine-report``
     - the aged timing reports and the partition spine's M5 and M6 use

Hand-off views
==============

``make handoff`` writes the following from the signed-off layouts, and checks
that sign-off judged the same files.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``hhd_part``
     - LEF abstract; Liberty at SS with the end-of-life derate, SS, TT and
       FF, each written in a session of its own from constraints without a
       driving cell; the measured clock latency; GDS; the final netlist with
       scan
   * - ``hhd_top``
     - merged GDS; final netlist; SPEF at SS, TT and FF; stand-alone
       constraints of the functional and shift modes, which name no path of
       the build machine and reproduce the project constraints' slacks
   * - both
     - scan chain definitions: each chain's ports, length, clock and order

The integration notes (``doc/integration.rst``) give the outline, pins,
clocks, resets, port budgets, power, scan and the open items for the chip
integrator.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Item
     - Figure
     - Source
   * - Setup of the top at SS
     - -23.2 ps on 22 endpoints of the report merge: the queue for
       partition 2 is placed 450 um from its control
     - sign-off, ``hhd_top`` run 19
   * - Flat timing, functional mode at SS
     - -25.1 ps in the report merge, -15.1 ps from ``u_part0``'s
       ``lreq_valid`` into its channel stage
     - ``make levels-flat-timing``
   * - Four-state simulation of the netlists
     - ``u_part0``'s ``rpt_valid`` unknown from cycle 195. These notes
       first called the first unknown the gate models' pessimism. A later
       trace found an RTL fault that the RTL run hides: the walk's early
       report test read a stale bucket's unwritten words (design review,
       V2). Release 1.0 has that fault
     - ``make four-state-netlist``
   * - IR drop at sign-off's partition terminals (tool rows)
     - 2.55% and 2.51% against the top's 1.5%; the flat analysis stands in
       and passes (1.03% and 1.15% at the landings, 1.49% and 1.69% at the
       partition cells)
     - sign-off; ``make levels-ir-flat``
   * - Die area goals
     - 31,536 um2 against 29,860 um2, 167,054 um2 against 159,600 um2
     - sign-off goals
   * - Report walk on a busy half
     - in this release a deep half that every update uses gives the walk no
       slot, so its deferred reports and an interval start wait. Mended
       after the release: the walk reads beside updates that take their
       bucket from the bypass, and an interval start waits for walks at most
       4,096 settled cycles and carries the entries of a half whose walk goes
       on
     - wukari-hhd interface guide, Reports
   * - Testbench reach
     - vote saturation, report order between ways, the sweep's timing and
       the boundary of an interval are checked within ranges or not at all;
       listed mutants survive with their reasons
     - ``signoff/pending``

Every figure on a path through an SRAM rests on the SRAM's typical-only
timing view and is an estimate.
