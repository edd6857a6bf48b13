hhd_part run 16: rebuild on the relay commit, and a strap offset trial
=====================================================================

Rebuild and sign-off
--------------------

The relay register in the report merge (commit ``a1e7835``) changes only the
top's RTL. Synthesis of the partition gave the same netlist (the same hashes
of its estimate, paths and cell reports), and make laid it out again at 8
threads to the same layout (the routed DEF has the same size, 83,329,121
bytes). The whole sign-off was run alone, as the machine's memory requires
(an earlier run beside the top's sign-off was stopped by the memory limit):

   signoff run signoff/hhd_part.toml --out build/signoff/hhd_part --record

   PASS  drc          3 of 3 items passed, 944 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1028 s
   SIGNOFF PASS hhd_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals run 15's (setup +14.9 ps, hold +9.1 ps, 178.28
mW), so ``runs/signoff.csv`` did not change. The project's own checks on
this layout: check_floorplan PASS (62.5% placed), SLVT share 11.2%, trunks
M5 1,592.8 um and M6 1,712.3 um with nothing lower but pin landings, flow
gate PASS with its two listed hold rows (-10.1 and -11.8 ps at SS), and
``m4-spacing-hhd_part`` PASS (30 gaps under 40 nm, all inside SRAM
abstracts).

M4 gaps at the way-1 SRAMs
--------------------------

The top's DRC in run 11 reported M4.S.2 inside ``u_part2``. A flat run of the
rule over the partition's own GDS finds 30 gaps of 29 nm, all at the west pin
edge of the two way-1 "hi" SRAMs: an M5 VSS strap of the grid (pitch 5.4 um,
offset 2.7 um) crosses that edge, and its single VIA45 pads on the SRAM's
VSS rail stand 29 nm from the pin-access wires of 15 signal pins a macro.
Both shapes lie within the SRAM's own LEF pin and rail rectangles, which the
kit's abstract places 24 nm apart. The sign-off DRC samples 63 of 315
windows and takes the black-box SRAMs as their LEF pins at the partition's
level, and it reports none of these.

Trial: an offset of 1.6 um keeps every M5 strap 0.74 um or more from any
SRAM signal pin (measured on the floorplan). The partition routed, but its
pin placer, which keeps the edge pins clear of the straps, moved the pins by
up to 1.1 um, and the top's detailed routing then ended with 154 violations
after five rounds and unrouted nets (51 end-of-line keep-out, 32 dead ends,
23 shorts), nearly all at x = 420 to 430 um, y = 0 to 20 um, where the south
channel meets the center beside ``u_part1``'s pins. The offset went back to
2.7 um, and the gaps stay listed with the check that holds them to the SRAM
abstracts (``scripts/m4_spacing_macros.py``).
