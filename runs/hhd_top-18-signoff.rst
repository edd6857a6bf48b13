hhd_top run 18: M5 every 5.4 um, hold repair between registers
===============================================================

The top rebuilt by make from the layout scripts of ``46e9328`` on the views
of ``hhd_part`` run 18: M5 straps every 5.4 um again, and the routed ECO's
last step also repairs hold between registers, with the ports' hold checks
taken out of its own session. Global routing's overflow is 3,947 (3,072 with
M5 every 10.8 um on the same netlist in run 17). The ECO straightened four
repeater chains into ``u_part0``'s inputs (45 repeaters out) and its timer
read setup -33.8 ps and hold +5.3 ps at SS after its repair. The partition
signed off first as run 19 (SIGNOFF OPEN, the area goal). The sign-off run,
at ``1871224``::

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   PASS  electrical   13 of 13 items passed, 595 s
   OPEN  slack        41 of 42 items passed, 601 s
           fail setup/func/SS: -0.023305 ns (at least 0), u_report_merge.front_credits[2][1]$_DFF_P_/QN to clockgate$_994/ENA; 32 of 34119 endpoints miss, by 0.377 ns in all
   PASS  power        4 of 4 items passed, 835 s
   PASS  lvs          7 of 7 items passed, 921 s
   OPEN  ir           0 of 2 items passed, 1462 s
           fail drop/VDD: 2.5541 % (at most 1.5), 17.9 mV at u_part0 (113.832, 85.3)
           fail drop/VSS: 2.507 % (at most 1.5), 17.5 mV at u_part2 (676.944, 85.253)
   PASS  gatesim      22 of 22 items passed, 1750 s
   PASS  mutants      2 of 2 items passed, 3084 s
   PASS  drc          3 of 3 items passed, 3655 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN hhd_top (not signed off): 25 passed; open: ir, slack, levels, goals

==============================  ==============  ==============
sign-off                        run 17          run 18
==============================  ==============  ==============
M5 strap pitch (um)             10.8            5.4
setup at SS, hold (ps)          -46.9 / +3.2    -23.3 / +9.1
endpoints missing setup         66              32
power at TT (mW)                579.5           581.2
IR at partition terminals (%)   2.55 / 2.51     2.55 / 2.51
top's own cells, sign-off (%)   1.76 / 1.59     0.98 / 1.17
flat: own, landings, cells (%)  1.72/1.03/1.49  0.91/1.03/1.49 (VDD)
verdict                         FAIL            OPEN
==============================  ==============  ==============

The top's own cells now meet their 1.5% share in sign-off and in the flat
analysis (VSS: 1.118% own cells, 1.146% at the landings, 1.694% at partition
cells), so the IR rows are ``tool:`` rows: what remains over the share is
sign-off's terminal for each partition, tied to the node nearest the
partition's center on each of its M6 supply pins. The levels item is open
because the partition's run 19 is open on its area goal.

The setup miss is the report merge's, as in run 17: the clock gate enables
of the queue for partition 2 cross the strip in one cycle. It is listed in
``signoff/pending``.

The project's checks across the levels on partition run 19 and this top:
block skew passes (57.66 ps at SS, 49.66 ps at FF, 14.79 ps in each
partition). Flat timing misses setup in functional mode at SS by 26.33 ps on
the update inputs (``upd0_key[38]`` into ``u_part0``'s input register; the
other lanes -16.98 to -25.22 ps), and passes at FF (hold +8.47 ps) and in
shift mode. The IR split adds sign-off's partition terminals and fails
(3.244% and 3.126%), as the tool rows say; the flat IR analysis passes.
