hhd_top run 20: room at the center, the hub's response mux and the outer channel stages
====================================================================================

Run 19 missed setup at SS by 23.2 ps in the report merge, because the
center's cells need more than the rows beside the banks, and the queue of
partition 2 was placed at the east end of the strip. Flat timing also missed
by 15.1 ps on ``u_part0``'s ``lreq_valid`` into its channel stage, whose box
started 2 um east of the partition's pins.

The partitions' 10 um halo took 10 um of rows from each side of the center
at global placement, although a partition's center-facing end has no pins.
Run 20 keeps 10 um at the partitions' north and south edges and outer ends,
and 2.16 um (the rows' own cut) at their center-facing ends, so the center's
cells get about 20 um more width. Three further changes came from the
paths of the trial layouts below:

* The register hub's anchor also holds the gates of its response mux, found
  back from ``link_rdata`` and ``link_resp`` to the nearest registers (294
  gates). In one trial, bit 22 ran from channel 3 through the center to a
  gate 200 um east of the hub and back, 740 um in one cycle (-79.1 ps).
* The boxes of the outer channel stages start at the partition's outermost
  south pin and run 80 um toward the center, so that they cover the light
  request pins.
* The routed ECO's port hold step also walks ``rpt_ready``. The flow strings
  hold buffers on it ahead of its first fork, and in one trial it missed
  setup at SS by 66.6 ps with 26.5 ps of hold slack left at FF.

Trial layouts
-------------

Each trial ran from the floorplan to the routed ECO on the views of
partition run 20, in a build folder of its own. The slack is the routed
ECO's last reading at SS under the layout constraints, whose scan enable
is free, so it includes scan enable paths that sign-off's functional mode
holds at 0.

==================================================  =============================
trial                                               result
==================================================  =============================
run 19 (south channel 11.88 um, halo 10 um)         -33.8 ps (sign-off -23.2 ps)
south channel 17.28 um, die 1,033.56 x 172.26 um    -121.9 ps: the merge queues
                                                    and channel stage 1 spread
                                                    along the channel's new rows
south channel 21.60 um                              routed ECO left 240 markers
halo 2.16 um on every side                          global routing failed
                                                    (GRT-0116) at the west end,
                                                    201% at (6.8, 16.0) um
halo 10 um except 2.16 um at the center             detailed routing left 68
(no hub mux anchor)                                 markers at the center's
                                                    south-west corner
south channel 17.28 um, south halo 15.4 um,         -79.1 ps: the hub response
center-side halo 2.16 um                            bit above; then -79.1 ps with
                                                    ``rpt_ready`` walked
the same with the hub mux anchor                    +5.8 ps, but a south channel
                                                    of 17.28 um breaks the
                                                    specification's 12 um limit
run 19's floorplan with the new channel boxes       -28.8 ps
and ``rpt_ready`` walked
the same with the center-side halo and the hub      -17.6 ps, routed clean: kept
mux anchor (run 20)                                 (+0.7 ps in functional mode)
run 20 with a north channel of 11.88 um             global routing failed at the
                                                    center's north-west corner,
                                                    198%
partitions 208.656 x 149.580 um (the outline        detailed routing left 72
step's strip width 184 um), center 174.1 um         markers under ``u_part1``'s
                                                    pin end
==================================================  =============================

The last trial reshaped the partition in a build of its own (the outline
step's slice rounding then gives the center 40 um more at a die of
172,504 um2), and was not kept.

Sign-off
--------

Run 20 is the layout of ``4d98760``, built by ``make signoff`` from a clean
checkout with an empty build folder, on partition run 20's layout again.
Sign-off met setup and hold at every corner and mode for the first time
since the report walk:

=============================  ==================  ==================
figure                         run 19              run 20
=============================  ==================  ==================
setup, functional mode, SS     -23.2 ps            +3.7 ps
hold, SS / FF                  +11.5 / +9.1 ps     +4.7 / +8.8 ps
setup, shift mode, SS          +197.2 ps           +206.8 ps
clock skew                     44.3 ps             22.3 ps
cell area                      16,253 um2          16,019 um2
power                          580.9 mW            579.2 mW
die                            1,001.16 x 166.86   the same
=============================  ==================  ==================

Flat timing on the trial that run 20 reproduces (``make levels-top-stage``
on its routed ECO database, with partition run 20) missed only in
functional mode at SS, by 4.1 ps from ``u_part3``'s last scan flop to
``scan_out[29]``. The report merge and ``u_part0``'s ``lreq_valid``, which
missed by 25.1 ps and 15.1 ps on run 19, met. Hold was +8.5 ps at FF, and
shift mode met.

Its verdict was SIGNOFF FAIL, on the slack group alone, because the
pending list still held the setup row, which sign-off then reports as
stale. The IR tool rows, the levels item and the area goal stayed open as
before. The project's own checks did not run after that failure.

Run 21 rebuilt both levels from ``b65bcfe``, the RTL frozen again at
``7315812`` (design review, V2), with the setup rows taken off the list.
Partition run 21 came out SIGNOFF OPEN on its area goal alone, with setup
+2.8 ps and hold +2.4 ps. The top met setup and hold in every mode (the
routed ECO's timer read +10.1 ps), but sign-off's electrical check found
one repeater input at 60.47 ps against the 60 ps slew limit, where the
ECO's own timer had it within the limit. The routed ECO now repairs slews
with 5% in hand (``b86300d``), and run 22 is the top rebuilt from its
floorplan with that change.

Run 22 read the same 60.47 ps: the repair did not see the pin, because its
own timer read the crossing within the margin. The pin ends a 151 um M7
crossing over ``u_part0``, from a BUFx16f in the south channel to a buffer
in the north channel. Run 23 gave such crossings three times the M7 width,
and sign-off then read 60.56 ps. The crossing is half of a detour: an
inverter in the logic of ``u_channel0``'s ``part_rpt_credit`` register was
placed in the north channel, while its source and its load are in the south
channel, so the signal crosses the partition twice. Moving the detour's
cells back in the routed ECO was not tried, and the pin stands in
``signoff/pending``.

Top run 23 was built in a copy of run 21's build, in which ``make`` laid the
partition out again with the same DEF and Liberty views, and the top from
its import. Its whole sign-off ran without the partition's own sign-off in
the build, so it failed the levels item and counted the partitions at 0 mW
in power and IR. The partition was signed off again in that build, and the
top's power, IR and levels groups were run again with ``--only``.

==============================  ==========================================
sign-off, ``hhd_top`` run 23    figure
==============================  ==========================================
setup, functional mode, SS      +23.2 ps
hold, SS / FF                   +3.5 / +4.5 ps
setup, shift mode, SS           +251.7 ps
slew                            60.56 ps at one pin (limit 60 ps)
DRC, LVS                        clean
mutants                         27 of 30, control 16 of 20
==============================  ==========================================

The project's checks on partition run 21 and top run 23: flat timing met
setup in both modes (+14.3 ps at SS) and missed hold on the output
``rpt_data[69]`` by 2.62 ps at SS and 0.13 ps at FF. Block skew (45.1 ps at
SS, 52.2 ps at FF), scan shift, the four-state runs on the RTL and on the
netlists, SLVT share (11.7% and 11.6%) and M4 spacing passed.
