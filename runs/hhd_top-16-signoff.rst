hhd_top run 16: whole sign-off with partition run 17
=====================================================

The top of run 15, rebuilt by make at ``8993815`` with the same layout (the
same 33 hold buffers out by the routed ECO, no router violation), merged with
the GDS of ``hhd_part`` run 17, whose supply vias beside the SRAM pin wires
are gone (``runs/hhd_part-17-supply-vias.rst``). The partition signed off
first, alone (SIGNOFF PASS, 27 checks, the figures of run 16). The M4.S.2 row
was taken out of ``signoff/pending`` before the run.

   signoff run signoff/hhd_top.toml --out build/signoff/hhd_top --record

   PASS  slack        42 of 42 items passed, 312 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  lvs          7 of 7 items passed, 1022 s
   PASS  power        4 of 4 items passed, 1033 s
   PASS  gatesim      18 of 18 items passed, 1167 s
   OPEN  ir           0 of 2 items passed, 1330 s
           fail drop/VDD: 3.9346 % (at most 1.5), 27.5 mV at u_part0 (110.808, 83.309)
           fail drop/VSS: 3.9791 % (at most 1.5), 27.9 mV at u_part2 (663.36, 83.26)
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 2143 s
   SIGNOFF OPEN hhd_top (not signed off): 28 passed; open: ir

The other groups passed as in run 15. The top's only open item is its IR
drop. Setup +5.3 ps at SS, hold +3.4 ps at FF, 799.43 mW.

==============================  ==========  ==========
sign-off                        run 15      run 16
==============================  ==========  ==========
DRC M4.S.2 markers              10          0
IR drop VDD / VSS (%)           3.93/3.98   3.93/3.98
verdict                         OPEN        OPEN
open groups                     ir, drc     ir
==============================  ==========  ==========

The project's checks across the levels on partition run 17 and this top:
flat timing passes in all four sessions (func SS setup +4.99 ps, hold
+3.45 ps), block skew passes (55.83 ps at SS), and the IR split fails with
sums of 4.678% (VDD) and 4.699% (VSS) against 2.5%. Both levels' M4 spacing
checks find no gap under 40 nm.

Flow gate
---------

The flow gate that CI runs on each routed level read hold misses at SS that
sign-off does not see. On the top's worst one (``u_link_stage0.bridge_outstanding``
to ``u_axi_bridge.state[1]``, clk to axi_clk) its clock arrivals were
414.9 ps and 571.2 ps, every wire at 0.00 ps. The gate's session with
sign-off's SS parasitics read in place of its own extraction gave 541.3 ps,
651.0 ps and +49.23 ps, sign-off's figure. The timer takes an extraction
only as SPEF, so the gate now writes its extraction and reads it back:

==============================  ==============  ==============
flow gate at SS                 before          after
==============================  ==============  ==============
top, func setup / hold (ps)     +22.9 / -38.3   +5.3 / +10.5
top, shift setup / hold (ps)    +422.5 / -38.3  +244.6 / +10.5
partition, func (ps)            ? / -10.1       +14.9 / +9.2
partition, shift (ps)           ? / -11.8       +186.4 / +7.5
==============================  ==============  ==============

The partition's setup before was not recorded (shown as ?). Both levels'
gates now pass with nothing listed, and the four flow-gate rows
left ``signoff/pending``. ``make flow-gate-case`` still fails its bad input.
