hhd_top run 19: the report queue of partition 2, and the inputs' hold buffers
==========================================================================

Run 18 missed setup at SS by 23.3 ps on the report merge: the queue for
partition 2 and its clock gates were placed at the east end of the strip,
450 um from the queue's control at the center. The placed database of run 18
shows why. The center holds the light rows, the merge and the register hub,
and at global placement its cells take about 13,200 um2 against about
12,000 um2 of rows beside the banks, so some of them must leave it. The
partitions' 10 um halos leave only the lowest 1.88 um of the south channel
under each partition, and cells that enter the channel are pushed along it.
Of the merge's queues, only that of partition 2 went far (245 cells of it
beyond x = 875 um), together with 28 cells of its channel stage.

Four layouts were tried, each from the floorplan, on the views of partition
run 18:

========================================  ===================================
try                                       result
========================================  ===================================
box for queues 1 and 2 in the south       global placement stopped (GPL-0301):
channel, from the center to the last      109 um2 of rows beside the halo for
south pin                                 347 um2 of cells
box for queue 2 from 50 um inside the     queue 3 left the center instead:
center to its last south pin              setup -307.8 ps after the routed ECO
north channel 11.88 um (the center        global routing failed (GRT-0116),
22.7 um wider at the 6:1 aspect)          1,205 tracks over, 799 of them on
                                          M6 at the center's north corners
placement density 0.70 instead of 0.60    setup -98.2 ps after the routed ECO
========================================  ===================================

None was kept. The layout is that of run 18 again, reproduced exactly by make
(the routed ECO's timer reads setup -33.8 ps and hold +5.3 ps at SS after its
repair, as in run 18). The miss stays listed in ``signoff/pending``. What
would cure it is more room at the center, which the locked 6:1 aspect and
12 um channels leave only by a larger die, against the area goal that is
already missed.

The routed ECO's port hold step now also walks forward from the update and
scan inputs into the partitions. Flat timing on run 18 had missed setup at
SS by 26.3 ps on the update inputs, while the top alone left up to 34 ps of
hold slack at FF on the same paths, which the flow had padded at both
corners at once. Inputs get a setup target of 45 ps in the top alone, since
flat timing reads them about 25 ps worse, and no hold margin beyond the
10 ps that the layout constraints keep. With the update inputs alone, a
flat check on the routed stage's own extraction (``make levels-top-stage``)
met the update inputs and missed the scan inputs by 17.8 ps in functional
mode, so they were added.
