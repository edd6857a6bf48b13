========================
wukari-hhd specification
========================

wukari-hhd is a heavy/light flow sketch for one ingress pipe of a 25.6 Tb/s
telemetry switch. It is built on ASAP7 for 1.40 GHz at SS, 0.63 V, 100 C with
the end-of-life derate, and takes four updates a cycle (5.6 G updates/s). The
block contains 112 two-port SRAMs and, as placed, about 422,000 cells
(81,149 in each partition in ``hhd_part`` run 33, 97,127 of the top's own in
``hhd_top`` run 05), in four instances of one hardened partition and a top.

Each partition (``hhd_part``) serves one 800 Gb/s port group. It takes one
update a cycle and runs the key through ``HEAVY_WAYS`` heavy ways in series.
What no way keeps becomes a light request to the top (``hhd_top``), which
holds two count-min rows of 8-bit counters in eight banks each, merges the
partitions' reports onto one stream, and contains the AXI4-Lite bridge and
register hub. The update, report and register behaviour, the hashes and the
address map are specified in the interface guide. This document gives the
structure, the floorplan and the budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Partition module, hardened once, placed four times
     - ``hhd_part``
   * - Partition instances, west to east in lane order
     - ``u_part0`` to ``u_part3``
   * - Top module
     - ``hhd_top``
   * - Top instances
     - ``u_light_row0``, ``u_light_row1`` (``hhd_light_row``),
       ``u_report_merge``, ``u_reg_hub``, ``u_axi_bridge``
   * - Ways in a partition
     - ``u_way0`` to ``u_way<HEAVY_WAYS-1>``
   * - Clocks
     - ``clk`` (714 ps), ``axi_clk`` (1,428 ps, top only)
   * - Resets, active low
     - ``rst_n``, ``axi_rst_n`` (top only)
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``HEAVY_WAYS``, planned 6, range 3 to 7


Partition
=========

The update is registered at the north-edge pins and enters ``u_way0``. Each
way hashes the incoming key onto its 256 buckets and passes on at most one
candidate a cycle. The candidate bus carries a valid, the key, a 24-bit count
and the epoch. After the last way, two hashes of the out-candidate's key give
the light addresses, and the light request is registered at the east-edge
pins. Nothing in the partition stalls.

A bucket is a 128-bit word: key [63:0], positive votes [87:64], negative
votes [111:88], eviction flag [112], reported flag [113], and zero above.
The low 64 bits are held in one macro and the high 64 bits in another. Each
deep half (buckets 0 to 127 and 128 to 255) has a pair, so a way uses
four macros (``u_mem_d0_lo``, ``u_mem_d0_hi``, ``u_mem_d1_lo``,
``u_mem_d1_hi``). The epoch bits of the 256 buckets are held in flops beside
the macros. An interval start or a reset loads them all with the stale value
in one cycle, so no scrub is needed and a bucket never comes back to life
after two intervals.

Way pipeline, one stage a cycle:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - W0
     - Register the candidate, hash it to a bucket index, compare the index
       with W1 to W4 and the write-hold register. Grant the side lane.
   * - W1
     - Drive the read address. The macro samples it at the end of W1.
   * - W2
     - Read data arrives. The bypass mux picks the youngest older result for
       this bucket.
   * - W3
     - Epoch check, key compare, vote, eviction test, report test
   * - W4
     - Drive the write data, which the macro samples at the end of W4.
       Register the out-candidate and load the report buffer.

Read to write-back is 3 cycles, against the limit of 6, so one stage can be
added where timing needs it. A read and a write of one word at the same edge
return the old data. The bypass therefore covers three older updates: the
result in W3, the W4 write-data register, and the write-hold register, which
keeps the last write for one more cycle. W3's result is still being computed
when W2 needs it, so it feeds the W2 mux directly. That loop (vote, eviction
test, mux) is the way's critical path and must close in one cycle at SS with
the aging derate. A bypass source of the old epoch gives a stale bucket.

Each way has one side lane beside the update lane, with stages K0 to K3 in
step with W0 to W3. It carries either an AXI entry read or a step of the
report walk, and a kind bit tells them apart. The lane enters at K0 in a slot
that no update needs: an idle cycle, the other deep half's read port, or, for
an entry read only, the update's read of the same bucket. It passes the same
compares as an update and has its own bypass mux in K2, fed by the same three
sources, and its own epoch-bit lookup. An entry read captures the 128-bit
result at K3. The way's report buffer holds one report. The
buffers drain round robin into a 16-entry report queue, which sends to the
top against credits. The register slave on ``cfg_*`` holds ``THRESHOLD``, the
status, the counters, the entry capture and the armed interval start.

Report walk
-----------

A report that finds the way's buffer busy is deferred in its
bucket, which keeps its reported flag clear. The walk finds it again. Each
deep half has a walk pointer, a pending flag and a 7-bit count of clean
tests. A deferral on a half sets its pending flag and clears its count.
Deferrals come from an update's report test (taken from the registered
deferral a cycle late) or from a walk step, and a ``THRESHOLD`` write sets
the flag on every half. In W0 the side lane takes a walk step when no entry
read is granted, the way's report buffer is empty, and some half with its
pending flag set has its read free. The read is free when the cycle's update
is of the other half, or when its bypass select is not zero, because such an
update takes its bucket from a write in flight and needs no macro data, and
no entry read waits in that half. The step reads bucket ``{half, pointer}``,
and the pointer moves on. A turn bit alternates the two halves when both can
go. A step at the bucket of the cycle's update is marked to count as clean,
because that update tests the bucket at W3 after the step's read.

One flow at line rate in a half, or two or three in turn, have a write of
their bucket in flight at every update, so they leave the read free in every
cycle. While every update of a half needs its read, the half gets no step,
and the walk waits for as long as that traffic lasts. The interval start
does not wait for it beyond 4,096 settled cycles (see Interval start in the
partition).

Stages of a walk step granted in cycle t, next to the update of the same
cycle, which is on the other deep half, absent, or on the same half with its
bucket taken from the bypass:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - K0 (t)
     - Grant. Compare both walk pointers with W1 to W3 from registers, and
       pick the result by the grant. The read address of each half is the
       walk pointer when the step is granted on that half, else the update's
       index, else the entry read's bucket when a read of that half is
       pending, else the walk pointer. The grant depends on the hash through
       the update's bypass compares.
   * - K1, K2
     - As an entry read: macro read, bypass mux, epoch bit, bucket image
       into the K3 registers
   * - K3 (t+3)
     - Report test from registers only, without votes. Load the buffer if
       it is empty, the update at W3 cannot load it, and the flag register
       is free or writing in this cycle, otherwise defer.
   * - K4 (t+4 on)
     - Flag register: hold the step's bucket until the high-word port of its
       half is free, then write the reported flag alone into the high-word
       macro, through the macro's bit mask (bit 49)
   * - K5, K6
     - Keep the index of the flag just written and whether it still stands

The high-word port of a half is free for the flag in a cycle in which the
update at W4 is of the other half, or has a younger update of its bucket at
W1 to W3. That younger update took its bucket from the bypass, so it holds
the older result and writes the bucket itself later, and the older update's
high-word write is left out. The test is made a cycle ahead at W3, from the
bypass selects of W2 and W1 and the compare of W0 with W3, and sets the
write-enable register. Under one flow at line rate the port is free in every
cycle. The mask keeps the votes as the updates wrote them. An update that
reads the bucket before the flag lands, or within 3 slots after, misses the
flag in the macro and in its bypass. It is the only bit that differs, so W3
ORs it in from the flag register, K5 or K6 when the index matches. An update
that writes the bucket in that time therefore writes the flag itself, and
the masked write after it changes nothing. An update 4 slots behind the
write reads it from the macro. The OR enters ahead of the eviction result,
so the W3-to-W2 loop gains no gate. The side lane ORs the same stages into an
entry read's flag and a walk step's test.

The flag belongs to the entry that was reported. A younger update that
replaces that entry (a stale bucket or an eviction) writes the new entry with
a clear flag, and the updates behind it must not take the step's flag for
it. So each stage's set bit is cleared at its next edge when an update of the
same index that replaces is at W3 in that cycle, and so is the flag register,
whose write is then dropped. The replace signal reaches only these flops,
which are not in the loop.

The walk loads only into an empty buffer, only when the flag register is free
or writing, and only when the update at W3 cannot be due and meets no
carried entry that is due. The first test (``may_due3``) is a superset of the update's report
test built without the eviction compare: the candidate is placed at
``THRESHOLD`` votes or more, or the bucket is live, unreported and reaches
``THRESHOLD`` by a hit or as it stands. A stale bucket's stored flag and
count are not read there, because its words may never have been written. An update's report and a walk step's
report therefore never meet in one cycle, and the buffer's data select comes
from ``may_due3``, early. The update's report test keeps its one late input
to the buffer's enable. A walk step that finds an update possibly due defers
and is tried again.

A walk step that defers sets its half's pointer back to its own bucket and
drops the younger walk steps of that half in flight. The turn bit gives that
half the next grant, so the bucket is tested again as soon as the buffer is
empty. The drop acts on the lane's valid flops, not on the macro's read
enable. Each clean walk test of a half adds one to its count. After 128 in a
row, the half has been tested in full with no report deferred, so its pending
flag clears and its walk stops.

An update that evicts an entry whose report is due and not made passes the
entry on marked as owed, one bit beside the candidate. The mark is cleared
when a later way keeps or hits the candidate, because that way tests it as
its own entry. An owed candidate that leaves the last way is counted in
``REPORT_LOST``. A way is settled when its buffer is empty, no walk step is
at K3, no owed candidate is in W0 to W3 or in its output register, no
``THRESHOLD`` write is in its first cycle, and the update at W3 cannot load
the buffer (``may_due3`` and the carried test are low). It is quiet when it
is settled, both pending flags are clear and no walk step is in K1 or K2.
All of these come from registers. The partition counts the cycles in which
every way is settled and one is not quiet, in 12 bits, and clears the count
when all are quiet. It loads its interval start register with the armed flag
and either the AND of all quiet signals or the AND of all settled signals
with the count at 4,095, and flips at the next edge. So the test of the
deciding cycle makes no report, the test of the next cycle finds an empty
buffer, and no test between the decision and the flip defers outside a
running walk, whose entries are carried. A registered decision without ``may_due3`` would leave those two tests live
against one entry, and the second could defer into a bucket that goes stale
(the review's fault 5). A second buffer entry also closes that window, but
it cost 89 flops a way, which took the partition's chains over 1,500 flops
and its placed utilization toward 66%.

The bound in the interface guide is derived for the case with no update, so
every cycle with an empty buffer is a walk cycle, and for the largest value of
``HEAVY_WAYS`` (7), so it holds at any value. Each half needs at most two
laps, one to reach every deferred entry and 128 clean tests after the last
deferral. That is 512 tests a way, plus 3 for the pipeline. For each deferred
entry, the step that loads it is at K3 three cycles after its grant, the
report moves to the head a cycle later, and the round robin takes it within
7 cycles while the partition queue has room, because it serves at most 6
other ways first. A step granted in the two cycles after the loading one
finds the buffer busy, defers and rewinds, and the retry is the first grant
once the buffer is empty. That is at most 16 cycles for each deferred entry.
While the partition queue is full, the stream sends a report every cycle, so
those cycles add at most R, the reports that the block holds. The hub's reads
and ``CTRL`` add less than 40 cycles. This gives 600 + 16 x D + R. D is at
most 256, and R at most 7,168 deferred entries plus about 150 reports in
buffers, queues and the merge, so the bound is at most 12,100 cycles. The
figure is derived, not measured. The bench's ``deferred_report`` run waits
4,096 cycles for 40 entries and passes.

The update's report test changes in two more ways. It is skipped for a
candidate whose epoch differs from the partition's, that is, an update still
in flight at a flip. Such an update writes a stale bucket, and a report that
it deferred could not be found again. And the test of a candidate that takes
the bucket uses a compare made at W2, so in the one cycle in which a new
``THRESHOLD`` takes effect that compare used the old value. The test of such
a candidate is then left to the walk that the write starts, so every test
uses one value.

Cost, estimated from the register list and not yet placed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - Flops a way
     - About 370: pointers 14, pending 2, counts 14, turn 1, kind and skip
       bits 6, wider side-lane index 15, K4 to K6 27, owed bits 5, deferral
       half 1, carried vector 256, carried copies 6
   * - Logic a way
     - About 1,100 cells: fourteen 8-bit compares, two 24-bit compares, the
       88-bit data select of the buffer, address and mask muxes, counters,
       the carried vector's write and flip logic and its two read muxes
   * - Register hub
     - About 20 flops and 100 cells

Sharing the entry read's lane adds no epoch-bit lookup (the lookups are among
the worst paths of ``hhd_part`` placement 09). The buffer's data select
adds one mux input (the side lane's bucket) to each bit of the report. Writing through the bit mask saves the 49 data flops
and 50 muxes a half that a full write of the high word would need. The
wrapper therefore gets a write-mask port, which the light banks tie high.

Timing paths that the walk adds. None of them passes the W2 bypass select or
the key compare.

- W0 hash to the walk grant, and on to the pointers, the turn bit, the K1
  registers, the read address and the read enable. The grant takes the
  bypass compares of W0 with W1 to W3, as the entry read's grant takes its
  bucket compare, which had 39.5 ps of slack in ``hhd_part`` placement 09.
- W0's compare with W3 and the K3 load into the flag register's write
  enable and the high-word write-enable register.
- W3 ``report_due`` to the buffer's enable and the deferral flop, as
  before, and ``may_due3`` to the buffer's data select, the walk's load and
  the quiet signal.
- W3 index compares with K4 to K6 from registers into the reported flag, an
  early input to the loop's logic, and the replace signal into the two kill
  flops.
- K4 registers through the write address and mask muxes to the high-word
  macros. The mask drives 49 pins from one flop, and bits 49 to 63 are tied
  high.
- Each way's quiet registers, ANDed across the partition, into the interval
  start register, the status flop and the armed flag.

Interval start in the partition
-------------------------------

The partition's ``CTRL`` write arms the start and is answered at once. In
each cycle in which the start is armed, every way is quiet (or settled, with
the walk count at 4,095) and no ``THRESHOLD`` write is taken, the partition
loads ``interval_start`` and clears the armed flag. ``interval_start`` then
flips the epoch and loads every bucket's epoch bit with the stale value at
the next edge, as before. The report tests of the decision cycle and the
next one are still live. Each finds a free buffer, because the buffers were
empty at the decision, nothing loaded them in it, and no walk step was at
K3. So no update test defers, and none of the evictions in them can owe a
report, because a settled way holds no owed candidate.

A walk that a busy half starves would hold the start for as long as the
traffic lasts, so the partition waits for running walks only 4,096 settled
cycles. Each way then carries over the start the entries of each half whose
walk goes on, in a 256-bit carried vector beside the epoch bits. At the flip
a bucket's carried bit takes its live or carried state AND its half's
pending flag. No deferral can start a walk in that cycle, because the ways
were settled in the one before, and the flag is a register, so the vector's
inputs stay shallow. The W4 write of that cycle enters through its own
result. Every
sampled or held copy of a bucket's epoch bit (W2, W3, W4, the hold register,
and the side lane's K2 and K3) gets a carried copy, which is carried at the
flip in the same way as the epoch takes the stale value. A write of a
bucket stores the result's carried bit, which is clear except for a hold,
and a half's carried bits clear together in every cycle in which its
pending flag is clear. A carried
bucket stays stale, so updates and entry reads find it empty. A walk step
tests a bucket that is live or carried. At W3 an update that meets a carried
bucket with positive votes at ``THRESHOLD`` or more and a clear flag loads
that entry's report when the buffer is empty, ahead of its own test, which
then defers if due. With the buffer busy the update is held: its result is
the bucket as it stands, still carried, it passes on as a miss, and the hold
counts as a deferral on that half, which sets the walk going again. The
hold term enters ``result_replace`` as ``(~live & ~hold) | evict``, so the
late eviction term keeps its single gate to the loop.

Walk steps at K1 or K2 at the flip take the stale epoch like an entry read,
and their carried copies keep the bucket to the walk when its half goes on.
The decision is a register, so the fanout of the flip (about 600 loads a way
with the carried bits) starts at a flop as it did before the walk. A decision
taken in the cycle of the tests would have needed an AND across the
partition in front of that fanout, estimated at 600 to 640 ps against 575
ps.

Top
===

Each light row has eight banks of one 128 x 64 macro (1,024 counters) with
128 word epoch bits in flops. A 4-to-8 crossbar for each row puts each
request into its bank's queue, which holds 8 and takes up to four a cycle.
The crossbar input register holds each lane's request already decoded to its
bank, the queue keeps its free entries in a register, and the drops of a
cycle are added to the bank's drop counter one cycle later. The bank reads the word, adds the increment to one counter with saturation,
and writes the word back. Its read is sampled two edges before its write, so
the bypass covers the two older accesses, from the write-data register
(distance 1) and a write-hold register (distance 2).

Light request path, by clock edge, from the edge that launches the request
at the partition's output register to the edge at which the macro writes the
counter, without contention:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - Partition output register launches the request
   * - 1
     - Channel stage (in each partition's path, so that latencies match)
   * - 2
     - Crossbar input register
   * - 3
     - Queue write
   * - 4
     - Queue head into the bank's address register
   * - 5
     - Macro samples the read address
   * - 6
     - Read data bypassed and added, write data registered
   * - 7
     - Macro samples the write

That is 7 cycles against the limit of 8.

The sweep walks words 0 to 127 of a bank after a reset and after each bank
switch, and sends a zero-increment write for each stale word through the
same pipeline. The register hub switches all 16 banks in one cycle, no later
than any partition, and holds a new interval start until all sweeps have
ended and no partition has reports waiting in its ways.

The hub learns the second condition over its own partition link. It reads each
partition's ``STATUS`` (bit 2, a way is not settled, or a walk runs and the
count has not reached 4,096, registered in the partition) and reads again
until all four are clear in one read. It then switches the banks and writes
``CTRL`` to all four partitions, which arm at once. It then reads ``STATUS``
(bit 1, armed or flipping) until every partition has flipped, and only then
clears its pending flag. Between two reads it serves an AXI transaction that
is waiting, so a held start never stops the register access. Top ``STATUS``
bit 3 is set by a first read that finds reports, and by a later read that
finds a partition still armed with reports waiting. On the link as built, a
read reflects the partition's state one cycle before the partition takes the
read, which is two cycles after the hub sends it, and the hub acts five cycles
after sending. The banks switch at that edge. ``CTRL`` reaches the partition's
input register three cycles later, the partition arms one cycle after that and
decides in that cycle, and it flips two edges later. A partition that was
still quiet therefore decides 8 cycles after the state that the hub read. A
report deferred or loaded in those 8 cycles holds that partition back until
its walk has made the report or has run for 4,096 settled cycles. The others
flip on time, and the late partition's light requests of the old epoch meet
switched banks and count as stale. The hub's two added reads cost about 12
cycles on each start. A new partition port would have saved only the polls, at
the price of a pin and a channel track in each partition, so none is added.

The report merge keeps an 8-entry queue for each partition, as deep as the
partition's credits and deeper than the credit round trip, and serves the
four round robin. The oldest report of each queue waits in a head register
beside the partition's channel stage. From there it moves through a relay
register into a two-entry front stage beside the output register, against one
of three front credits. A credit comes back when the round robin takes the
report, and the partition's credit goes back when the head moves. The relay
holds its report only while both front entries are full and none is taken.
The round robin picks among the four front registers, so the wire from an
outer partition's queue to the pins carries register outputs alone, in two
cycles, and one queue can still send a report every cycle. The output register at the
pins loads when it is empty or when ``rpt_ready`` is high, with ``rpt_ready``
taken straight from its pin. A one-entry spare register in front of it takes
the picked report when the output register is full and not taken, and the
merge picks a head only while the spare is empty. ``rpt_ready`` therefore
reaches only the output register and the spare's valid flag, and the queues
and credits run from registers.

The AXI bridge sits at the west end on ``axi_clk``, takes one transaction at
a time, and passes it to the register hub on ``clk`` over a four-phase
handshake. The request level and its fields are held in the ``axi_clk``
domain and the acknowledge level comes from the ``clk`` domain. Because
``axi_clk`` samples only every second ``clk`` edge, a signal from ``clk`` to
``axi_clk`` must be a level that stays for at least two ``clk`` cycles, never
a one-cycle pulse. The hub keeps an outstanding flag, reset only by
``rst_n``, from the time it takes a request until the bridge has dropped the
request after the acknowledge.

The AXI reset and the master's valids fall at any point of a cycle, so the
flops that they reach at that edge can split. The bridge registers its
synchronized reset before any use inside and gates only its AXI outputs with
it directly. It raises the request two cycles after the handshake, from
fields held over the edge at which the registered reset is checked, so a
capture made as the reset falls is reset before it reaches the hub.

The link runs about 700 um from the bridge to the hub: 490 um along the
north channel and 145 um down the center, besides the way out of the west
end channel. One cycle covers about 300 um of repeated wire, so the link is
registered twice on ``clk`` in each direction (``u_link_stage0`` and
``u_link_stage1`` in the north channel), and no stage drives more than
about 250 um. Each level moves through the same stages as its fields, so
the fields are stable when the level arrives. The link stages have no reset:
they repeat levels whose sources are reset, and either reset lasts longer
than the two stages take to empty. The synchronized core reset travels to
the bridge through the same stages. After an AXI reset alone, the last
cycle in which the hub can take the abandoned request is two ``clk`` cycles
after the bridge has dropped it, and the bridge, which stays in reset for at
least eight ``clk`` cycles, sees the outstanding flag that this sets before
it can start a new transaction.


Memories
========

All memories are the kit's ``fakeregfile_128x64`` (1R1W, two clocks,
8.36 x 33.6 um, pins on the west edge on M4, read data in the lower third,
clocks at the top). It is used only through the wrapper
``hhd_sram_1r1w_128x64``, which runs both clocks from ``clk`` and gives
``rclk`` and ``wclk`` a clock gate each (``hhd_clock_gate``), placed at the
pin. The wrapper brings out the macro's write bit mask, which only the
report walk's writes to a way's high-word macros narrow, and the light banks
tie high. A mask bit of 1 writes its data bit. That polarity comes from the
project's model, because the kit's Liberty view times ``wmask_in`` like data
and gives it no function, and the kit's own behavioural model has no mask. Each clock pin loads 25 fF, and no single kit buffer drives two of them
within the 35 ps clock transition limit at SS. The kit's behavioural model
has the wrong ports, so the project supplies a model.

.. list-table::
   :header-rows: 1

   * - Use
     - Per unit
     - Count at ``HEAVY_WAYS`` = 6
   * - Heavy way (256 buckets x 128 bits)
     - 4 a way
     - 24 a partition, 96 in all
   * - Light bank (1,024 counters)
     - 8 a row
     - 16
   * - Block
     -
     - 112

The macro has a typical view only. Its timing gets a 10% derate, and each
figure that rests on it is an estimate.


Clocks and resets
=================

``clk`` runs at 714 ps. ``axi_clk`` runs at 1,428 ps, divided from the same
source, and the SDC creates both with aligned waveforms and times all paths
between them. The skew allowed between their ports is given in the
interface guide and is added to the uncertainty of those paths.

Both resets are asynchronous to each other and to the clocks. Each is
synchronized by ``hhd_reset_sync`` (two flops with asynchronous clear) in
each level that uses it. The top passes ``rst_n`` to each partition's
``rst_n`` port, and each partition synchronizes it. All other
flop resets synchronously from the synchronized reset, because the kit's
scan flops have no asynchronous reset. In the top, each channel stage, each
light row, the report merge and the register hub register the synchronized
core reset twice beside themselves, and the bridge's view of it passes
through the two link stages, so every unit of the top enters and leaves the
reset at the same edge, two cycles after the synchronizer. Data registers (keys, SRAM data)
have no reset. Control state (valids, counters, pointers, state machines,
epoch bits) is reset. A partition's synchronized reset asserts at any point
of a cycle, while the top's units take it two edges later, so each transfer
that a partition drives has a reset on its valid alone. At the edge at which
the reset falls, the top then sees a transfer with its own fields or none.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All ``clk`` flops are reset. Partition epochs go to 0 and each
       bucket's epoch bit to stale, so updates are taken from the first cycle
       after the reset. Light banks mark all words stale and start the sweep.
       Counters, ``THRESHOLD``, queues and credits return to their reset
       values. The bridge sees the synchronized core reset as a level, takes
       no transaction, and answers one in progress with SLVERR. The bridge's
       registers keep their values.
   * - ``axi_rst_n`` alone
     - Only the bridge is reset. The core keeps running, and the hub
       finishes any transaction it holds. The bridge holds ``awready`` and
       ``arready`` low until the hub's outstanding flag and acknowledge are
       both clear.
   * - Both
     - Both of the above. The hub ignores a request that was already high
       when its reset ended, and needs it low once first.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Port delays
   * - ``func``
     - 0
     - 0
     - ``clk`` 714 ps, ``axi_clk`` 1,428 ps
     - As in the interface guide
   * - ``shift``
     - 1
     - 1
     - Both clocks 10 ns
     - 4 ns in and out at the top, 6 ns at the partition's ports

Clock gates are transparent in ``shift`` because ``scan_en`` drives their
test enable.


Floorplan
=========

The block is a 6:1 strip between the pipe's last match-action stage (north)
and the telemetry export engine (south). From west to east it holds an end
channel with the AXI bridge, ``u_part0``, ``u_part1``, the center with the
light banks, ``u_part2``, ``u_part3`` and an end channel. ``u_part2`` and
``u_part3`` are mirrored (MY), so the center-bound pins of each partition,
on its east edge at R0, face the center. A channel separates the partitions
of each pair, and another each inner partition from the center's banks. Over a partition the top blocks M1 to M6 and has only M7,
which runs north to south, so all east-west top wires run in a channel.

The sizes below are those of the layout. Each figure names the record in
``runs/`` that printed or measured it, for example ``hhd_part`` placement 05.

Partition outline
-----------------

The partition's floorplan step sizes the outline from the synthesized
netlist and solves the strip for its height, so the die stays 6:1 at any
value of ``HEAVY_WAYS``. Its factors are settings of the partition flow
(utilization 0.62, cell growth 1.25, aspect 6, four partitions, 20 um of
channels and 190.56 um of the top's own width, which counts the four
channels at the east-edge pins). For the six-way netlist it gives the
following (``hhd_part`` run 33):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Derivation
   * - Cells
     - 8,357 um2 in the netlist, plus 896 um2 for the swap of each flop to
       its scan twin: 9,253 um2
   * - Placed cells
     - 9,253 x 1.25 = 11,566 um2. Placement adds about a third to the scan
       netlist's cells, mostly buffers and larger drivers for the 60 ps
       transition limit, so the placed partition sits above 62% but within
       the 62% +- 3 points that the floorplan check holds it to.
   * - Macros
     - 24 x 8.36 x 33.6 = 24 x 280.9 = 6,742 um2
   * - Core area at 62%
     - (11,566 + 6,742) / 0.62 = 29,529 um2
   * - Height H
     - The block is four partitions wide plus 190.56 um of the top, 20 um
       taller than a partition, and six times as wide as tall:
       6 (H + 20) = 4 x 29,529 / H + 190.56 gives H = 146.31 um, snapped
       to the nearest pair of rows (0.54 um), 271 pairs: 146.340 um
   * - Slice
     - 29,529 / 146.34 / 6 = 33.63 um, rounded up to the 0.432 um grid:
       33.696 um
   * - Outline
     - 6 x 33.696 = 202.176 um wide, 202.176 x 146.340 um (29,586 um2)
   * - Middle band
     - 146.34 - 2 x 33.6 = 79.1 um. The step stops below 40 um.
   * - Strip
     - 4 x 202.176 + 190.56 = 999 um wide and 146.34 + 20 = 166 um tall,
       6.01:1
   * - Utilization
     - 54.1% after the scan swap and 61.9% expected after placement. As
       placed, 12,172 um2 of cells and 140 um2 of taps give
       (12,172 + 140 + 6,742) / 29,586 = 64.4%.

The growth of 1.255 that served seven ways gave 204.768 x 146.340 um
(29,966 um2) at six ways, past the partition's die-area goal (``hhd_part``
run 31). At 1.25 each slice is one grid step narrower.

Way slices and macros
---------------------

Each way owns one slice, with ``u_way0`` at the outer end. Deep half 0 sits
on the north edge (y = 112.704 to 146.304 um) and deep half 1 on the south
edge (y = 0.024 to 33.624 um, on the row grid). In each slice the low-word
macro stands at the west edge and the high-word macro at the east edge, so
the backs of neighbouring slices abut, and the pins of each pair face a gap
of 33.696 - 2 x 8.36 = 16.976 um. The gap holds the way's W1 and W2 logic
on 14.976 um of rows. Each macro's read data is at the end nearest the
middle band, which holds W0, W3, W4 and the port registers. The positions
below are those of ``hhd_part`` run 33.

.. list-table::
   :header-rows: 1

   * - Macro of way k
     - x (um)
     - Orientation
     - Pins face
     - Read data
   * - ``u_mem_d0_lo`` (north)
     - 33.696 k
     - MY
     - East
     - South end
   * - ``u_mem_d0_hi`` (north)
     - 33.696 k + 25.336
     - R0
     - West
     - South end
   * - ``u_mem_d1_lo`` (south)
     - 33.696 k
     - R180
     - East
     - North end
   * - ``u_mem_d1_hi`` (south)
     - 33.696 k + 25.336
     - MX
     - West
     - North end

Every macro has a placement halo of 1.0 um, and the rows are cut 1.0 um
around it. Taps stand 25 um apart and as end caps on every row piece, and
row pieces shorter than 2 um are dropped (``hhd_part`` placement 05). In
``hhd_part`` placement 09 every worst path stays inside its own slice, with
less than 45 ps of wire.

Partition pins
--------------

The update pins are on M5 on the north edge, four tracks (0.192 um) apart,
and skip 0.9 um around each pair of M5 supply straps, so the 65 pins take
x = 9.36 to 23.38 um of way 0's slice. The 231 center-bound pins are on M4
on the east edge, three tracks (0.144 um) apart with 1 um between groups.
The groups start at y = 35.60 um, 2 um above the south macros, and end below
y = 73.92 um (``hhd_part`` run 33). At the top the
inner partitions' east edges face the center, and the mirrored pair's face
west toward it. The outer partitions' east edges face their neighbour across
a channel of 8.64 um, which takes their traffic down to the south channel
(``hhd_top`` run 41). On the south edge, as up to ``hhd_top`` run 40, both
partitions of a side sent their traffic through the south channel below the
inner one's corner, which could not hold it.

.. list-table::
   :header-rows: 1
   :widths: 42 10 12 36

   * - Ports
     - Count
     - Edge
     - Order on the edge
   * - ``upd_valid``, ``upd_key``
     - 65
     - North
     - Over way 0, ``upd_valid`` first
   * - ``clk``, ``rst_n``
     - 2
     - East
     - Lowest group
   * - ``cfg_req_*``, ``cfg_rsp_*``
     - 82
     - East
     - Second group
   * - ``rpt_*``
     - 93
     - East
     - Third group
   * - ``lreq_*``
     - 36
     - East
     - Fourth group
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - East
     - Highest group

Top outline
-----------

The top's floorplan step reads the partition's abstract, stacks the south
channel, the partition row and the north channel in whole rows, takes the
width from the 6:1 aspect, and gives the center what the partitions and
channels leave. It stops when the center is narrower than four bank columns,
two logic gaps of 40 um and the two channels beside the inner partitions
(130.72 um). The figures are from ``hhd_top`` run 64.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Derivation
   * - Height
     - South channel 11.88 um (44 rows) + partition 146.34 um + north
       channel setting 8.1 um = 166.320 um, 616 rows
   * - Channels along the partitions
     - The partitions stand 24 nm higher than the south channel's rows, so
       that their east-edge pins lie on the top's M4 tracks: south 11.904
       um, north 8.076 um
   * - Width
     - 6 x 166.32 = 997.920 um (6.00:1), a die of 165,974 um2
   * - End channels
     - West 6.48 um, which holds the AXI ports and the bridge's rows. East
       2.16 um, which holds nothing.
   * - Channels at the east-edge pins
     - 8.64 um between the partitions of each pair, and 8.64 um between
       each inner partition and its bank column
   * - Center
     - 997.92 - 4 x 202.176 - 6.48 - 2.16 - 2 x 8.64 = 163.30 um
   * - Top's own width
     - 163.30 + 6.48 + 2.16 + 2 x 8.64 = 189.22 um, against the 190.56 um
       that the partition's strip equation assumes. The slices were rounded
       up, which widens the four partitions by 4 x 6 x (33.696 - 33.630) =
       1.58 um, and the rounding of the partition's height gives 0.24 um
       back.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Instance
     - Orientation
     - Placement (um)
   * - ``u_part0``
     - R0
     - (6.480, 11.904) to (208.656, 158.244)
   * - ``u_part1``
     - R0
     - (217.296, 11.904) to (419.472, 158.244)
   * - ``u_part2``
     - MY
     - (582.792, 11.904) to (784.968, 158.244)
   * - ``u_part3``
     - MY
     - (793.608, 11.904) to (995.784, 158.244)
   * - Row 0, banks 0 to 3
     - MY
     - column at x = 428.112
   * - Row 0, banks 4 to 7
     - R0
     - column at x = 492.736
   * - Row 1, banks 0 to 3
     - MY
     - column at x = 501.168
   * - Row 1, banks 4 to 7
     - R0
     - column at x = 565.792

``u_part3`` stands 24 nm east of the place that the outline's figures give
it (x = 793.584 um), and ``u_part2`` keeps its 8.64 um channel to it, so as
placed the center runs from x = 419.472 to 582.792 um and the east end
channel is 2.136 um wide.

The bank columns run from the north edge down, y = 31.920 to 166.320 um.
The outer columns stand 8.64 um off the inner partitions, and the two middle
columns stand back to back. Each pair of columns faces a logic gap of 56.26
um (x = 436.472 to 492.736 and 509.528 to 565.792 um) that holds the row's
crossbar, queues and bank pipelines. The report merge and the register hub
sit in the 31.92 um of the center below the banks, where the inner
partitions' traffic arrives down the channels beside them. The two middle
columns were moved 36 nm toward their logic gaps, so that an M5 track runs
4 nm outside their pin edge. Before this move the router reached those pins
only through the macro's obstruction (``hhd_top`` run 05).

During global placement, soft blockages keep cells 10 um off the partitions'
north and south edges and outer ends, and 4.32 um off the banks, so the
channels stay free for wires and each logic gap keeps 56.26 - 2 x 4.32 =
47.6 um. A partition's
center-facing end keeps only 2.16 um, because the center's own cells need
more than the rows beside the banks, and a 10 um halo there took 20 um of
the center's width from them (``hhd_top`` run 20). The channel between the
partitions of a pair lies under the inner partition's 10 um halo, so it holds
wires and repeaters only. The rows stay, for repeaters. They are cut 2.16 um beside each macro and one row above and
below it.

Anchors hold groups of cells during global placement only:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Box
   * - Register hub, core reset synchronizer and the gates of the hub's
       response mux
     - 30 x 10 um at the middle of the center's south edge
   * - Each light row's crossbar input registers
     - 30 x 10 um at the foot of its logic gap
   * - Channel stages of ``u_part0`` and ``u_part3``
     - 80 um of the south channel, from below the partition's pin edge
       toward the center
   * - Register link stages
     - 40 um of the south channel, at a third and two thirds of the way from
       the west end to the hub

The response mux has no names of its own, so its gates are found back from
the hub's ``link_rdata`` and ``link_resp`` registers to the nearest
registers. Left free, one bit of it ran 740 um in a cycle in a trial layout
(``hhd_top`` run 20).

``upd<N>_*`` is on the north edge within 2 um of partition N's update pins.
AXI, ``axi_clk`` and ``axi_rst_n`` (120 pins) are on the west edge. ``clk``
is on the south edge at the middle of the center, and ``rpt_*``, ``rst_n``,
``scan_en``, ``test_mode`` and the top's chains on ``clk`` are on the south
edge at the center. The scan ports of each partition's chains are on the
south edge within 4 um of its pin edge, and those of the ``axi_clk`` chain at
the west end beside the bridge (``hhd_top`` run 04).

Channels
--------

East-west top wires use M2, M4 and M6, and north-south wires in the
channels beside the partitions use M3, M5 and M7. From the kit's track
definitions, M3 has a 36 nm pitch, M4 and M5 48 nm, and M6 and M7 64 nm. M2
has seven tracks per 270 nm row, of which six are free of the rail. One M6
supply pair (0.672 um, 11 tracks) runs along the middle of each east-west
channel, and the north-south channels hold one or two M5 supply pairs (7
tracks each) and at most one M7 pair (22 tracks).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Channel
     - Nets at the busiest cut
     - Tracks
   * - North, 8.08 um
     - None east to west: the update lanes cross it from north to south
       over their partition
     - M4 168 + M6 115 = 283
   * - Between the partitions of a pair, 8.64 um
     - The outer partition's 231 center-bound signals and its clock feed,
       from its east-edge pins down to the south channel: 232
     - M3 240 + M5 166 + M7 113 = 519, so 45% used
   * - Between an inner partition and its bank column, 8.64 um
     - The inner partition's 231 center-bound signals and its clock feed,
       down to the center's logic below the banks: 232
     - 519, so 45% used
   * - South, 11.904 um, under ``u_part1`` or ``u_part2``
     - The outer partition's 213 center-bound signals (its 18 scan signals
       leave at the die's south edge below the pair's channel), the
       register link (87 nets, on the west side only) and the clock trunk
       (3 tracks): 303
     - M2 264 + M4 247 + M6 174 = 685, so 44% used

The register link was budgeted in the north channel. Because the bridge and
the hub stand at the south edge, its two stages are held in the south
channel instead (``hhd_top`` run 12). Up to ``hhd_top`` run 40 the
center-bound pins were on the partitions' south edge, and the south channel
at the inner partition's center-facing corner carried both partitions of a
side and the register link, about 570 nets. In ``hhd_top`` run 40 global
routing left 4,215 tracks over the router's adjusted capacity there, and
setup missed by 205.9 ps on the detoured wires. With the pins on the east
edge, global routing of ``hhd_top`` run 41 leaves an overflow of 28, and
the tightest area, at the foot of the channel between ``u_part0`` and
``u_part1``, is at 94% of what detailed routing can fill.


Timing budgets
==============

The flop clock-to-output and setup figures below are first estimates, and
the macro figures rest on its typical view, so the budgets are estimates.
The layout runs in ``runs/`` give the paths as timed.

A cycle of 714 ps, less 20 ps of uncertainty, about 79 ps of aged
clock-to-output and 40 ps of setup, leaves 575 ps. Under the late derate of
1.05 x 1.08 = 1.134 on data and launch-clock cells, that is 575 / 1.134 = 507
ps of logic as the kit's SS tables give it. The way's W3-to-W2 loop must fit
in it.

The W2 path starts at the macro. Its clock-to-output is 218 ps at TT, and
218 x 1.10 (typical-view derate) x 1.08 (aging) = 259 ps. 714 - 20 - 40 -
259 leaves 395 ps, or 395 / 1.134 = 348 ps of logic for the bypass mux and
its wire.

A timing session cannot age the launch clock without also aging the capture
clock of a hold check, so the SS hold check carries the 8% on the capture
clock's unshared part. That is stricter than required. Hold at FF is
checked as required. The layout flows time both corners in one session, so
their repair after the tree fixes hold at FF with the fast corner's derates
alone and then at SS with the aging (``hhd_part`` run 12, ``hhd_top``
run 04).

The partition's constraints give it 40% of the period on each side of a
port (0.4 x 714 = 286 ps from pin to register or from register to pin, set
as 428 ps of input and output delay), and the top gets the other 60%. Port
budgets count from the mean clock arrival at the registers. The plan
registers each port close to its pin, but the placer puts some port
registers well inside the partition, because their data comes from every
way (``cfg_rsp_rdata`` 128 um from its pin). Fences that held them at their
pins cost 10 ps of worst slack elsewhere and were dropped, and the port
paths keep their budget (``hhd_part`` placement 06).

Flat timing across the levels checks the sum. ``make levels-flat-timing``
times both levels from sign-off's netlists and extracted wires, and ``make
levels-flat-timing-layout``, which CI runs, times the flow's own last layouts
(netlists written from the final databases, and the flow's own extraction).
Both time the two modes at SS and FF. Flat timing reads the scan inputs of
the west end partition about 30 ps tighter than the partition alone, because
their wire from the top's port runs a third of the strip and their reference
register lies in another partition. The partition's routed ECO therefore
takes hold buffers off each update and scan input path with less than 40 ps
of setup at SS, as long as hold at FF keeps 5 ps.

On ``hhd_top`` run 54 with ``hhd_part`` run 30 the layout check failed at SS
(func setup -10.48 ps, hold -5.99 ps). On ``hhd_top`` run 64 with
``hhd_part`` run 33 it passes in every session: func SS setup +13.25 ps and
hold +0.93 ps, func FF hold +3.90 ps, shift SS setup +100.87 ps. The same
check on sign-off's netlists and extraction misses: setup -3.01 ps at SS
into the report merge's ``spare_valid`` and hold -4.43 ps at FF on the
output ``rpt_data[13]``. The flow's extraction reads these paths up to
16 ps kinder than sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - ``upd*`` pin to partition input register
     - 714 - 290 - 20 = 404 ps, of which the top's north-channel buffers
       get 404 - 286 = 118 ps if the partition uses its whole share
   * - ``rpt_ready`` pin to output register load enable
     - 714 - 320 - 20 - 40 = 334 ps
   * - Output register to ``rpt_*`` pins
     - 714 - 320 - 20 - 79 = 295 ps of wire
   * - ``s_axi_*`` pins to bridge registers
     - 1,428 - 700 - 20 - 40 = 668 ps
   * - Register link, ``clk`` to ``axi_clk`` or back, and each link stage
     - 714 - 50 (uncertainty with port skew) - 79 - 40 = 545 ps for about
       250 um of repeated wire a stage
   * - Partition output to channel stage
     - The top's 428 ps, over about 70 um down the channel between the
       pair and up to 80 um along the south channel for ``u_part0`` and
       ``u_part3``
   * - Channel stage to the crossbar, the report merge or the hub
     - A path inside the top, 575 ps, over up to about 300 um for
       ``u_part0`` and ``u_part3`` (+18.8 ps to the crossbar in ``hhd_top``
       run 41)


Clock plan
==========

Clock trunks, the clock nets above the last buffer level, run on M5 and M6
in the partitions and on M6 and M7 at the top. The macros block only M1 to
M4, so the trunks can cross them. The project's trunk report gives the trunk
length per layer and fails on any trunk net with more than 1.5 um a pin
below those layers.

Partition clock
---------------

``clk`` enters on the east edge, at the foot of the center-bound pins. The
trunk is laid out before the tree, all in BUFx24 (``hhd_part`` run 10). A
root buffer sits 2 um inside the clock pin and feeds a buffer in the last
way's gap on the trunk's row. The feed runs west on M6 along that row to a
repeater and ends at the spine driver at the center of the middle band
(``hhd_part`` run 29). The trunk's row is the row nearest the middle of the
band whose M6 track stays 0.4 um clear of the M6 supply straps, at
y = 73.845 um in ``hhd_part`` run 33. In ``hhd_part`` run 32 the middle row
lay under a VSS strap, the router took the spine driver's input 45 um along
M4, and the trunk report failed. The
tree builder (40 ps skew target, no inverters) builds the tree below the
spine driver, and its first level spreads along the middle band. The trunk's
slews at SS are 16 to 24 ps. Clock nets that reach no register or macro pin
are held to M5 and M6 by the clock layer setting, which is stored with the
floorplan.

Each SRAM clock gate sits beside its macro clock pin, with a BUFx16f between
them. No clock gate of the kit drives the pin's 25 fF within 35 ps at SS
(ICGx8DC about 40 ps, the wrapper's ICGx2 about 145 ps), and BUFx16f takes
about 27 ps (``hhd_part`` run 10).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (``hhd_part`` run 12, sign-off)
     - Value
   * - Clock skew
     - 28.9 ps (limit 60 ps)
   * - Clock latency
     - 350 ps
   * - Port register skew
     - 12.8 ps
   * - Trunk wire on M5 and M6
     - 1,743.9 um and 1,966.7 um
   * - Trunk wire below M5
     - Pin landings, and the 56 nets from each SRAM clock gate to its pin
       buffer, about 2 um each
   * - Hold buffers
     - 5,886

The port registers were to take an early tap of the tree, so that the hold
arcs of the partition's timing view would carry less of its insertion
delay. The tap was tried three ways and dropped:

- Copies of the port registers' leaf buffers, fed one level higher, brought
  them 46 ps early but raised the partition's skew from 26 to 81 ps, past
  60 ps (``hhd_part`` run 10).
- A stronger leaf buffer beside the old one brought them no earlier (skew
  50 ps), because its input load slowed the neighbours (``hhd_part`` run 10).
- Latency targets of the tree builder put the 265 registers next to the data
  ports 20 ps ahead of the rest, within 8.8 ps (skew 30.4 ps). The input port
  paths then lost the same 20 ps, because their budgets count from the mean
  arrival of all registers, and setup missed by 13.5 ps (TNS -271.5 ps) at
  SS (``hhd_part`` run 12).

Sign-off holds every register on a port path within 30 ps of the mean
arrival, so no tap can be more than about 20 ps early, and 20 ps is already
lost on the input paths. Instead, the partition's timing view carries the
insertion delay in its input hold arcs (at most 209 ps at SS and 127 ps at
FF, on ``upd_valid``), and the top delivers the clock to each partition pin
early by that delay (``hhd_part`` run 12).

Top clock
---------

``clk`` enters on the south edge at the middle of the center. The trunk is
BUFx24 throughout (``hhd_top`` run 04). A root at the clock pin feeds the
spine driver 14 um north of it, which roots the tree builder's tree of the
top's own registers, and a run west and a run east along the middle of the
south channel to split points halfway between each pair of partition clock
pins (x = 314.0 and 688.2 um in ``hhd_top`` run 64). From each split point a
run of equal length reaches each partition's pin: along the south channel to
a column 1.2 um out from the partition's center-facing edge, then up that
column to the pin, with its last buffer at the pin before legalization. A
split point drives only the first buffer of each of its two runs, 37 um from
it; the rest of each run is divided into equal segments of at most 60 um,
measured along both legs. So no trunk wire's loads pass the 35 ps clock-path
transition limit at SS, and each partition's clock passes one stage more than
with two segments per run (``hhd_top`` runs 48 to 54). Each bank SRAM clock gate sits at its
macro pin with a BUFx16f, as in the partition. The tree builder also builds
the AXI tree from ``axi_clk``. A hook before global routing holds every
trunk net but the SRAM gates' pin buffer nets to M6 and M7 (``hhd_top``
run 05).

The first step of the routed ECO (``flow/hhd_top/eco_clock.tcl``) routes
again the nets of any markers that the flow's route left, with another seed
of the router each time. It then times the routed top at SS on its extracted
wires and raises the size of each tree buffer whose loads read over 31 ps,
one size a round, and buffers the far loads of a net still over at the
largest size or driven by a trunk cell. The tree builder aims its slew at the
register pins alone, and some of its upper levels cross 60 to 70 um of the
south channel. Last, it balances the top's registers against the partitions'
again on the routed wires, as described below. The steps after it time the
clocks as they stay. A later step (``flow/hhd_top/eco_final.tcl``) times the
routed result under the functional constraints at SS and, on paths still
short of 10 ps of setup, trades hold buffers from input ports where hold
allows, sizes cells, and gives a register a later clock where the paths
around it can spare it (three registers in ``hhd_top`` run 64).

The last step (``flow/hhd_top/eco_flat.tcl``) measures every port and every
end in the top, that is each register data pin and each partition input pin,
in two views. One is flat across the levels, from both levels' netlists and
extracted wires, and the other is the top alone with the partition's timing
view. Each view is timed in both modes at SS and FF. The step then edits the
routed top:

- It takes hold buffers off the chains of ports, and off the worst paths to
  ends, that are under a setup aim of 3 ps, while hold keeps a 3 ps margin at
  SS and FF in both views. Where the hold of an end limits the removal of a
  buffer, that end gets a pad if its setup has room.
- It pads ends under the hold margin where setup allows.
- It thins out the repeater chains of ports still under the setup aim that
  have hold to spare, where the repeaters that stay lie within 60 um of each
  other.
- It swaps the top's LVT cells on paths under the aim to SLVT, where the
  paths through them keep the hold margin.

Measure and edit repeat up to five passes, until an edit changes nothing.
The named hold pads and the hold buffers taken off named pins, read from the
sign-off of ``hhd_top`` runs 43 to 49, are no longer built. They stay in
``flow/hhd_top/eco_named_pads.tcl``, and ran in the builds up to commit
``6caca2f``.

After the tree, the repair step reads the partition's insertion delay and
adds BUFx4 stages ahead of the later side until the partitions' registers and
the top's meet within half a stage. It then brings the AXI registers to the
core registers in the same way (``hhd_top`` run 04). The insertion delay is
the mean clock arrival of the partition's registers from its ``clk`` pin at
SS, under the slow corner's derates, on the extracted wires of the routed
partition and at 20 ps of clock slew at the pin. ``make part-views`` writes it
to ``build/hhd_part/views/hhd_part_latency.txt`` (``flow/hhd_part/latency.tcl``),
and the step fails without that file. On the layout of ``hhd_part`` run 13 it
is 339.2 ps, against 346.6 ps in sign-off, which drives ``clk`` with a BUFx4
and extracts with its own via resistances. Up to ``hhd_top`` run 06 the step
took the midpoint of the slow view's derated clock tree paths instead
(261.9 ps), which hold no wire delay, so the partitions' registers arrived
about 85 ps after the top's:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure at SS (``hhd_top`` run 04)
     - Value
   * - Partition insertion delay, from its slow view
     - 261.9 ps
   * - Partition pins, partition registers, top registers before balance
     - 240.8 ps, 502.7 ps, 450.4 ps
   * - Delay stages on the top's tree
     - 2, 55.0 ps
   * - Delay stages on the AXI tree
     - 15, 377.5 ps

The repair step balances the two sides on the placement's wire estimates.
The first step of the routed ECO balances them again on the routed,
extracted wires. It gives the delay buffers of the top's chain
(``clock_top_delay_*``) another size or Vt no wider than their own, so that
no cell moves, one buffer at a time, and adds one more buffer of the chain's
kind when the top is over 5 ps early, until the mean arrival of the top's
registers is within 2 ps of the partitions' (the arrival at the partition pins plus the
insertion delay). Port budgets count from the top's mean register arrival
when the top is timed alone, and from the partitions' when the levels are
timed flat. A gap between the two therefore shows as a disagreement of that
size between the two timings of a port path. Once routed, the partitions'
registers came out about 15 ps earlier than the top's own (``hhd_top`` run
55). In ``hhd_top`` run 64 the top's registers came out 9.6 ps ahead of
the partitions' (insertion delay 336.3 ps, ``hhd_part`` run 33). Every other
size and Vt of the chain's buffers is faster, so the step added one more
delay buffer ahead of the spine driver and then gave two buffers of the
chain SLVT twins, which left the gap at 0.3 ps.

Sign-off on the routed top gives 45.8 ps of skew among the top's own
registers, mean arrivals of 502 ps on ``clk`` and 505 ps on ``axi_clk`` at
SS (299 and 289 ps at FF), and 11.9 ps of port register skew (``hhd_top``
run 05). The trunk report passes on the routed top. Since the top balances
on the partition's measured latency (``hhd_top`` run 07), skew across the
block measured flat is 48.4 ps at SS and 49.3 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - As built
   * - Skew within a partition
     - 60 ps
     - 28.9 ps (``hhd_part`` run 12)
   * - Skew across the block, including ``axi_clk`` against ``clk``
     - 120 ps
     - Not in a run record
   * - Clock transition at SS
     - 35 ps
     - Met at both levels, at SS, TT and FF in both modes (``make
       transitions-hhd_part transitions-hhd_top``, on the seven-way
       layouts of ``hhd_part`` run 30 and ``hhd_top`` run 54). Sign-off's electrical check does not compare the
       clock network's pins with the SDC's clock-path limit.
   * - Data transition
     - 60 ps
     - Met at both levels (the same check, and sign-off's electrical check)


Power grid
==========

The partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Grid (``hhd_part`` run 18, ``hhd_top`` run 17)
   * - Partition
     - M1 and M2 rails on the rows. M5 straps (0.12 um) and M6 straps
       (0.288 um) in VDD and VSS pairs every 5.4 um. The M6 straps are the
       supply pins. Each macro's M4 rails join the M5 straps that cross it.
   * - Top
     - M1 and M2 rails. M5 pairs (0.12 um) every 10.8 um. M6 pairs
       (0.288 um), one along the middle of each channel and the rest spaced
       evenly between them (every 11.136 um in ``hhd_top`` run 64). M7
       pairs (0.544 um) every 10.8 um, which join the partitions' M6 pins.
       M8 pairs (2.0 um, the layer's widest) every 6.0 um. M9 straps
       (1.6 um) in groups of four for each supply, spread across the die at
       up to 43.2 um (24 groups a supply, 41.44 um apart, in ``hhd_top`` run
       57). The banks' M4 pins join M5 straps of their own every 2.16 um.

Each supply's bumps stand on its M9 groups in 4 rows, 43.2 um apart, with
the ground rows half a pitch above the power rows. A bump is the set of
points where its group's M9 straps cross the same supply's M8 straps under
its 16 um pad, 960 points on VDD and 864 on VSS in ``hhd_top`` run 64. The
grid step writes these points as the power sources of the top's sign-off.

The static IR-drop limit of 2.5% is shared, because the drops of the two
levels add. At TT (0.70 V) the shares are as follows. The currents are
estimates: each macro takes 1.8 mW, and the first estimate of 128 mW of
logic (330 mW for the block less 202 mW for 112 macros) is shared by the
placed cell counts given at the start of this document.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Level
     - Share
     - Derivation (estimate)
   * - Partition
     - 1.0%
     - 7.0 mV. 24 macros x 1.8 mW = 43.2 mW, plus 128 mW x 81,149 /
       421,723 = 24.6 mW of logic, is 67.8 mW, or 97 mA. The grid from the
       M6 pins to the farthest cell must stay below 7.0 / 97 = 72 mOhm.
   * - Top
     - 1.5%
     - 10.5 mV. 112 macros x 1.8 mW = 201.6 mW, plus 128 mW of logic, is
       330 mW, or 471 mA through the top's grid. The grid from the bumps to
       the partition pins must stay below 10.5 / 471 = 22.3 mOhm.

Sign-off counts each SRAM at the power of its Liberty view alone, about
2.7 mW for a way SRAM in the power workload, above the 1.8 mW of the
specification's estimate, so its IR figures stay on the safe side. Until
``hhd_part`` run 17 and ``hhd_top`` run 16 the locked limits added 1.8 mW to
each SRAM's own power, which counted every SRAM twice (178.3 mW a partition,
799.4 mW for the block). The measured powers at TT are 130.4 mW a partition
(``hhd_part`` run 18) and 579.5 mW for the block (the flat analysis on
``hhd_top`` run 17, 57.8 mW of it in the top's own cells).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Drop at TT, VDD / VSS
     - Share
     - Sign-off
     - Flat analysis
   * - Partition, its own cells from its pins
     - 1.0%
     - 0.69% / 0.62%
     - not run alone
   * - Top, its own cells
     - 1.5%
     - 1.76% / 1.59%
     - 1.72% / 1.58%
   * - Top, at the partitions' landings
     - 1.5%
     - 2.55% / 2.51% (one terminal a partition)
     - 1.03% / 1.21%
   * - Both levels, at partition cells
     - 2.5%
     - 3.24% / 3.13% (sum of the above)
     - 1.49% / 1.73%

Sign-off ties each partition's whole current to one node of each of its M6
supply pins, the node nearest the partition's center, so its figure at the
partitions measures that model. The flat analysis (``make levels-ir-flat``)
copies every partition cell and the partition's grid into the top at each
instance's place and gives each cell the power of its level's sign-off run.
The top's own cells miss their share in both, about two thirds of their drop
in the rails and via stacks below M5, beside the light banks that feed the
rails from one side. M5 pairs every 5.4 um cut it to 1.34% in an in-memory
estimate, but their vias raised global routing's overflow from 1,544 to 3,947
and broke setup (``hhd_top`` run 17), so M5 stays at 10.8 um. M8 at its
widest took the landings from 1.52% to 1.03%.


Scan
====

All flops are scan flops except those of the reset synchronizers. The
layout flow swaps each flop for its scan twin after the floorplan, joins
every clock gate's test enable to ``scan_en``, and stitches the chains by
location after global placement. ``test_mode`` holds the synchronized resets
inactive. Chains stay within one clock domain. A top chain holds at most 1,500
flops and a partition chain at most 1,800. The report walk added about 90
flops a way and its carried vector 256 more, which took the partition's 8
chains past 1,500 flops each, and the partition's scan ports stay as they
are. A chain of 1,800 flops shifts in 18 us at 100 MHz.
The RTL ties ``scan_out`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Level
     - Chains as built
     - Top ports
     - Record
   * - Each partition
     - 8 on ``clk``, 1,532 to 1,537 flops each (12,291 flops, 2
       synchronizer flops off the chains)
     - ``scan_in`` and ``scan_out`` [8p+7:8p] for ``u_part<p>``
     - ``hhd_part`` run 33
   * - Top
     - 11 on ``clk`` (chains 32 to 42, 1,397 to 1,405 flops, 15,447 in all)
       and 1 on ``axi_clk`` (chain 43, the bridge, 98 flops). 4
       synchronizer flops are off the chains.
     - [43:32]
     - ``hhd_top`` run 64

The block therefore has 44 chains and 44 scan inputs and outputs. A
partition's chains start and end at the flops nearest to their scan pins
and fill bands of equal count from south to north (``hhd_part`` placement
02). The top's chains fill bands of equal count from west to east, each
chain running north along the west half of its band and back south along
the east half (``hhd_top`` run 04). The ports of chain 43 sit at the west end beside the bridge,
and the constraints time them on ``axi_clk``, as its registers are. At
100 MHz a chain of 1,537 flops shifts in 15.4 us.

The scan shift simulation found the partition's 301 inferred clock gates
with their test enable still tied low, so no partition chain shifted
(scan shift 01). The partition's swap now joins them to ``scan_en``, as the
top's does. The scan shift simulation has not yet been recorded on a
partition laid out with that swap.


Sizing parameter
================

``HEAVY_WAYS`` sets the ways in a partition, planned 6 and accepted from 3
to 7. Throughput is the same at any value, and 3 ways take about 35% off the
size. ``HEAVY_WAYS`` is 6, the planned value. Each partition then holds 24
SRAMs and tracks 6 x 256 = 1,536 entries, and the block holds
4 x 24 + 16 = 112 SRAMs, the count that the specification gives.

From the first synthesis up to ``hhd_part`` run 30 and ``hhd_top`` run 54,
``HEAVY_WAYS`` was 7, the value whose first synthesis came nearest the
specification's cell estimate for a partition. Once the report walk
had grown the partition, seven ways took the partition's outline and the die
past the locked die-area goals of 29,860 um2 a partition and 159,600 um2 for
the block, and past the 31,536 and 167,054 um2 at which these goals were
listed before. At six ways the partition is within its goal. The die is
4.0% over the block's goal and below the figure listed before.

.. list-table::
   :header-rows: 1

   * - ``HEAVY_WAYS``
     - Macros a partition
     - Cells a partition at first synthesis
     - Partition outline
     - Die
   * - 6 (chosen)
     - 24
     - 42,546
     - As given under Partition outline (``hhd_part`` run 33)
     - As given under Top outline (``hhd_top`` run 64)
   * - 7 (up to ``b296345``)
     - 28
     - 45,479
     - 217.728 x 157.140 um, 34,214 um2 (``hhd_part`` run 30)
     - 1,062.720 x 177.120 um, 188,229 um2 (``hhd_top`` run 54)

The first syntheses ran before the report walk (the synthesis step of ``make
synth-hhd_part``, slow corner, 714 ps, registers kept). Values 3 to 5 were
not synthesized. The records
``runs/hhd_part-31-six-ways.rst`` and ``runs/hhd_top-55-six-ways.rst``
describe the move to six ways.

The planned size was corrected from the first syntheses. The specification
estimates about 68,000 cells a partition and 35,000 of the top's own. At
``HEAVY_WAYS`` = 7 synthesis gave about 45,500 cells a partition (45,451 in
the sign-off runs of that RTL) and about 61,000 of the top's own (61,246),
because the top's light banks, crossbar and report merge came out larger
than estimated. The six-way netlist with the report walk holds 58,323
instances, its 24 SRAMs among them (``hhd_part`` run 33). The limits that
sign-off holds the design to give twice the specification's estimates
(136,000 and 70,000 cells), which leaves room for other synthesis settings.

RTL freeze
----------

The RTL is frozen at ``b296345``. It differs from the freeze at
``dca838d`` in one line, the default of ``HEAVY_WAYS`` in ``hhd_part``, which
is now 6 instead of 7 for the reasons given above. No other file under
``rtl/`` has changed. The layouts from ``hhd_part`` run 31 and ``hhd_top`` run
55 on are built from it, and ``hhd_part`` run 33 and ``hhd_top`` run 64 are
the layouts of record. The freeze at ``dca838d`` covered ``hhd_part`` runs 28
to 30 and ``hhd_top`` runs 33 to 54.

The freeze at ``2c5e5bb`` was
reopened because its mend of the busy-half hang, a walk that took an
update's slot after 64 cycles, sent that update past the remaining ways to
the light rows, so one flow at line rate lost 128 votes across a
``THRESHOLD`` write. The walk now reads beside updates that take their
bucket from the bypass, its flag waits for a free write port, the early
report test no longer counts a miss as a possible crossing, and a partition
waits for its walks for at most 4,096 settled cycles and carries the entries
of a half whose walk goes on over the start. The partition's error flag
loads in every cycle. The freeze at ``7315812`` was reopened for two faults.
A deep half that every update of its way used gave the report walk no slot,
so an interval start waited for as long as such traffic lasted (design
review, W4), and an AXI reset asserted at the edge of a handshake could hand
the core a request that mixed two transactions. The bridge now raises a
request only from a capture held over a clean edge, the partitions reset only
the valids of their outputs, and the high-word write enable has a register of
its own (``hhd_part`` run 25). The freeze at ``b75a529`` (the
report walk) was reopened because the four-state simulation of the
synthesized netlists showed the walk's early report test reading a stale
bucket's stored flag and count, whose SRAM words may never have been
written (design review, V2). The change is one term in ``hhd_way``. The freeze at
``a1e7835`` was reopened because the
specification requires every crossing to be reported, and a report deferred at
a busy way buffer was lost when its entry was not updated again (bench run
``deferred_report``). The report walk and the interval start's wait for
deferred reports were specified here and in the interface guide ahead of the
RTL, and revised after the review of the report walk (cases W1 to W13 in the
design review). They change ``hhd_way``, ``hhd_part``, ``hhd_reg_hub``, the
SRAM wrapper and the light bank. Earlier, the freeze at ``04b582c`` was
reopened once, because the top missed setup at SS by 69.4 ps on the wire from
partition 3's queue heads to the front stage (``hhd_top`` run 11 and
placement 04). A later RTL change needs a reason from a report, a review or a
failing test, and reopens every level's sign-off.

The outlines and utilization at this freeze are those given under
Floorplan.
