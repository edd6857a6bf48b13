hhd_top placement 04: report queues anchored at the center's edges
===================================================================

In run 11 the worst setup path ran from partition 3's queue heads
(``u_report_merge.head_data[3]``) to their front stage beside the output
register, through about 30 repeaters. The rebuild of run 11's layout in this
session gave the reason at global placement (``3_3_place_gp.odb``, mean and
span of each group's cell locations):

==============================  ======================  ====================
group                           mean (um)               x span (um)
==============================  ======================  ====================
queue 0 store and head          (448.4, 8.3)            340.6 to 469.1
queue 1 store and head          (472.2, 28.2)           450.1 to 506.4
queue 2 store and head          (531.3, 24.2)           512.8 to 542.7
queue 3 store and head          (693.9, 2.6)            514.5 to 977.1
front and back stages           (504.0, 16.8)           467.9 to 564.5
channel stage 3                 (728.1, 0.8)            687.7 to 766.3
==============================  ======================  ====================

Queue 3 had no room in the center, whose south end holds queues 1 and 2, the
front stages, the register hub and the light rows' lane registers. It spread
along the seven free rows of the south channel under partitions 2 and 3
(the partitions' 10 um halos take the rest), so its farthest head register
stood 435 um from the front stage.

Trial
-----

The queue's store, head and pointers of partitions 0 and 3 were held during
global placement in 40 x 18 um boxes at the center's west and east edges,
below the light rows' boxes, where queue 0 had settled by itself. The trial
was judged at placement and stopped there:

===========================================  ==========  ==========
flow estimate after placement repair         run 11      trial
===========================================  ==========  ==========
worst setup slack at SS (ps)                 +27.9       -295.5
light row 1, bank 6 pipeline                 met         -295.5
queue 2 read pointer to head (ps)            met         -161.5
queue 2 read pointer to head distance (um)   short       420
===========================================  ==========  ==========

The box pushed queue 2 and bank 6's pipeline of light row 1 out of the
center's east end, and their paths failed instead. The anchors were not
committed. The center cannot hold a fourth queue, and the south channel under
the partitions holds one only spread out, so the fix went into the RTL: a relay
register between each queue's head and its front stage (run 12).
