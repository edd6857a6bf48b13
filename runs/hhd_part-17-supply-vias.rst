hhd_part run 17: supply vias off the SRAM pin wires
=====================================================

The partition of run 16 with one more step after detailed routing
(``flow/hhd_part/supply_via_spacing.tcl``), built by make from the committed
files. The top is that of run 15, whose layout make rebuilt unchanged
(the same 33 hold buffers out, no router violation) and merged with this
partition's GDS (``hhd_top`` run 16).

What failed
-----------

The top's sign-off DRC (runs 14 and 15) reported 10 markers of M4.S.2, the
40 nm line-end spacing on M4, all inside ``u_part2`` at the west edge of the
way-1 SRAMs. A horizontal spacing run on the partition's own GDS found the
same 29 nm gap 30 times, at x = 51.280 to 51.309 um:

   VSS via VIA45 51309 140233 51355 140279
      M4 51309 140244 51355 140268
   VSS wire M5 51240 504 51360 142608
   sram g_way[1].u_way.u_mem_d0_hi.u_macro 51256 109488 59616 143088 R0

Diagnosis
---------

The grid's VSS strap on M5 runs along the west edge of the two way-1 SRAMs,
where their M4 signal pins end, and its VIA45 pads on the SRAMs' M4 VSS rails
stand 29 nm from the ends of the router's pin wires. The SRAM's GDS is an
empty cell, so the partition's own DRC, which takes the SRAM as its view,
does not see the pads against the pins; the top's GDS holds both. Moving the
strap off the edge (run 16's strap trial) moved the partition's pins and
broke the top's detailed routing.

Fix
---

After detailed routing, a script finds every supply via pad on M4 over an
SRAM that faces an M4 shape of an SRAM pin's net across less than 40 nm, and
takes the via out when its rail keeps another via over the same SRAM. It
stops on a rail that would lose its last one.

   supply_via_spacing: 28 SRAMs, 4048 supply via pads on M4 over them, 38594 M4 signal shapes of their nets
   supply_via_spacing: VSS via at (51.309, 140.244) over g_way[1].u_way.u_mem_d0_hi.u_macro, 29 nm from a pin wire, 1 more on its rail
   ...
   supply_via_spacing: 30 supply vias taken out

Each of the 30 rails keeps one via to the next VSS strap over its SRAM. The
partition's pins, views and timing are unchanged (the LEF and the three
Liberty views are identical, byte for byte).

Figures
-------

==================================  ==========  ==========
check                               run 16      run 17
==================================  ==========  ==========
M4 gaps under 40 nm, partition GDS  30          0
M4 gaps under 40 nm, top GDS        120         0
==================================  ==========  ==========
