==========================
wukari-hhd interface guide
==========================

wukari-hhd (``hhd_top``) counts the flows of one ingress pipe. It takes up to
four updates a cycle, one on each lane, and each lane feeds one heavy partition
(``hhd_part``, instances ``u_part0`` to ``u_part3``). A partition runs the
update's 64-bit key through a chain of heavy ways. A key that no way keeps
becomes a light request to the top, where two count-min rows of 8-bit counters
absorb it. A heavy entry whose positive votes reach a programmed threshold is
reported on a 96-bit valid/ready stream. You read entries and counters, set
thresholds and start intervals over AXI4-Lite.

This guide gives what you see at the ports and registers of both levels.
The wukari-hhd specification gives the structure, floorplan and budgets
behind it.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.40 GHz (714 ps)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``upd<N>_valid`` (N = 0 to 3)
     - in
     - 1
     - ``clk``
     - Lane N carries an update in this cycle
   * - ``upd<N>_key``
     - in
     - 64
     - ``clk``
     - Flow key of lane N
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - Report stream valid
   * - ``rpt_data``
     - out
     - 96
     - ``clk``
     - Report: key [95:32], count [31:8], source [7:0]
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - Report stream ready
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 700 MHz (1,428 ps), divided from the core clock
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous assertion
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 18
     - ``axi_clk``
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Ignored. Writes are full 32-bit writes.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 18
     - ``axi_clk``
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - Holds the internal resets inactive for scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     -
     - Scan chains. Chains 8p to 8p+7 belong to ``u_part<p>``. Chains
       32 to 42 are the top's chains on ``clk``, and chain 43 is the
       top's chain on ``axi_clk``.

The source field of a report is ``{3'b000, partition[1:0], way[2:0]}``.


Updates and heavy ways
======================

A lane carries an update in each cycle in which ``upd<N>_valid`` is high
at the rising edge of ``clk``. The update port has no ready signal and the
block takes all updates, so you can drive the four lanes in each cycle.

Each partition holds ``HEAVY_WAYS`` heavy ways (6 in this design, 3 to 7 by
parameter). Way k holds 256 buckets, and an update visits way 0 first. A
bucket holds a key, positive votes, negative votes, an eviction flag and a
reported flag. A bucket is live when its epoch bit equals the partition's
epoch. Otherwise it is empty.

A candidate (key, count, epoch) enters each way. The update's own candidate
has count 1 and the partition's epoch at the cycle it enters way 0. In a way,
the candidate's bucket B is processed as follows, in this order of cases:

#. B is empty. B takes the candidate (positive votes = count, negative
   votes = 0, both flags clear). Nothing passes on.
#. B holds the candidate's key (a hit). The positive votes become
   sat24(positive + count). Nothing passes on.
#. B holds another key (a miss). Let n = sat24(negative + count). If
   n >= 8 x positive, compared on 27 bits, the candidate takes B as in
   case 1, but with the eviction flag set, and the old incumbent passes on
   with its positive votes as its count and the candidate's epoch.
   Otherwise the negative votes become n and the candidate passes on
   unchanged.

sat24 saturates at 16,777,215. A written bucket takes the candidate's epoch as
its epoch bit. What passes on from the last way becomes a light request.

The hashes are CRC-16 over the 64-bit key, most significant bit first, with a
zero start value, no reflection and no final inversion::

    crc = 0
    for i = 63 downto 0:
        feedback = crc[15] xor key[i]
        crc = (crc << 1) and 0xFFFF
        if feedback: crc = crc xor poly

.. list-table::
   :header-rows: 1

   * - Use
     - Polynomial
     - Bits used
   * - Way 0 to way 6 bucket index
     - 0x8005, 0x1021, 0x3D65, 0x8BB7, 0xA097, 0xC867, 0x0589
     - [7:0]
   * - Light row 0 address
     - 0x755B
     - [12:0]
   * - Light row 1 address
     - 0x5935
     - [12:0]

For example, the key 0x0123456789ABCDEF gives bucket 0x51 in way 0 and 0x55
in way 1, light row 0 address 0x059B and light row 1 address 0x12D1. Bit 7 of
a bucket index selects the deep half (buckets 0 to 127 or 128 to 255).

An update to a bucket sees the results of all older updates to it, so each
way gives the result of processing its candidates one at a time in the order
they arrive. A model that processes the updates of a lane one at a time,
through all ways, predicts the key and votes of each bucket. The exception
is a candidate that reaches a carried entry whose report is due while the
way's report buffer is busy (see Intervals). The reported flag and the
report path depend on cycle timing and are described below.


Light rows
==========

A light request carries the two light addresses, the increment (the
candidate's count, saturated to 255) and the candidate's epoch. Each row
splits its 13-bit address into bank [12:10], word [9:3] and counter [2:0].
Counter c of a 64-bit word is bits [8c+7:8c]. A request adds its increment to
one counter in each row, saturating at 255.

Each bank has a queue of 8 entries that can take up to four requests in a
cycle, and the bank serves one access a cycle. A request that finds its
queue full is dropped and counted in that bank's ``LDROP`` counter. A request
whose epoch differs from the bank's epoch when it leaves the queue is dropped
and counted in ``LSTALE``. In each row, a request is either added to its
counter or counted once in ``LDROP`` or ``LSTALE`` of its bank.

Each word has an epoch bit. A word whose bit differs from its bank's epoch
reads as zero. After a reset and after each interval start, a sweep rewrites
the stale words of each bank as zero in the current epoch.


Reports
=======

A report is due for a bucket when the bucket is live, ``THRESHOLD`` is not
zero, the bucket's positive votes are at least ``THRESHOLD``, and its
reported flag is clear. A way tests this after each update of a bucket,
whatever the case above, on the bucket as the update leaves it. Each way has
a one-entry report buffer. When the report is due and the buffer is free at
the start of the cycle, the way loads (key, positive votes, way index) into
it and sets the bucket's reported flag. When the buffer is busy, the report
is deferred.
The bucket keeps its flag clear, and the partition counts the deferral in
``REPORT_DEFERRED``. An entry that takes a new key starts with the flag
clear, so a flow that is evicted and kept again by a later way can be
reported once from each way.

A deferred report is made by the entry's next update or by the way's walk,
whichever comes first. While a report of a deep half is deferred, the way
walks the 128 buckets of that half in order, one bucket in each cycle in
which the walk can read it. That is a cycle in which the way's report buffer
is empty, no entry read of the way takes the cycle's slot or waits in that
half, and the cycle's update leaves the half's read free. An update leaves
it free when it is of the other half, or when one of the three updates
ahead of it in the way has its bucket, because it then takes the bucket
from the bypass. If both halves can be walked, they alternate. A walk step
reads the bucket, sees every update that entered the way before it, and
makes the same test without adding votes. A step at the bucket of the
update beside it counts as tested, because that update makes the test as
it leaves the bucket. When the report is due, the buffer is still empty and
no flag of an earlier step waits to be written, the step loads the report
with the bucket's positive votes and sets the flag. An update's report in
the same cycle goes into the buffer ahead of it. When a walk step finds the
buffer not empty or an earlier flag waiting, the report stays deferred, and
the walk of that half goes back to that bucket and tests it again first.
The walk of a half stops once it has tested 128 buckets in a row, a whole
lap, with no report of that half deferred.

The flag is written in the first cycle in which the high-word port of its
half is free. That is a cycle in which the update leaving the way is of the
other half, or is followed within three cycles by an update of its own
bucket, which then writes the bucket with its result. Until the flag is
written, every update, walk step and entry read of that bucket sees it.

A write to ``THRESHOLD`` takes effect for all report tests from one cycle
on, and starts a walk of every half of every way, so entries that are
already at or above the new value are reported as well. A raised value
applies at each later test, so an entry whose report is deferred and whose
positive votes are now below the value is not reported. Writing 0 stops all
reports and clears nothing.

An update that entered way 0 before its partition flipped to a new interval
carries the old epoch through every way. The bucket that it writes stays
stale, and it makes no report of its own.

The way buffers of a partition drain round robin, one a cycle, into a
partition queue of 16 entries. A buffer moves only when the queue has room.
The queue sends a report only while it holds a credit from the top. The top
keeps a queue of 8 for each partition, takes the four round robin, adds the
partition index, and sends the report on ``rpt_valid`` and ``rpt_data``. The
stream follows the usual valid/ready rule. A report is transferred in a cycle
in which ``rpt_valid`` and ``rpt_ready`` are both high, and ``rpt_data`` holds
while ``rpt_valid`` is high and ``rpt_ready`` is low. Reports from one way of
one partition leave in the order they were loaded into its buffer. The order
between ways and between partitions follows the round robin arbitration.

No report is dropped once it is loaded into a way buffer. While
``rpt_ready`` is low the queues fill, the way buffers stay full, reports that
come due are deferred, and the walks wait. When the stream moves again, each
deferred report is made as above. The block sends at most one report a
cycle, so when crossings arrive faster than that for long, reports wait
deferred in their buckets until the rate falls.

How long a deferred report waits depends on the traffic. Take D as the largest
number of deferred reports in one way (at most 256), and R as the number of
reports that the whole block still holds, whether deferred, in a way buffer or
in a queue. Assume that ``rpt_ready`` stays high, no update arrives, and
``THRESHOLD`` is not written. Every deferred report is then loaded into its
way's buffer within 600 + 16 x D + R cycles of the first cycle in which all
of this holds, at most 12,100 cycles (8.6 us). Each AXI transaction that the
block serves in that time adds its own service time, up to 4,118 cycles for
an entry read, which takes the walk's slot first.

Updates slow the walk of a half down, and can hold it. One flow at line
rate in a deep half, or two or three flows in turn there, leave the half's
read and its flag port free in every cycle, so they do not hold the walk.
While every update of a half needs that half's read,
because none of the three updates ahead of it has its bucket, the walk of
that half makes no step, and a deferred report of an idle entry there waits
for as long as that traffic lasts. Four or more flows in turn in their own
buckets of one half do that. An interval start does not wait for such a
walk (see Intervals).

An entry that is evicted while its report is deferred passes on with its
positive votes as its count and marked as owed. The next way that keeps it
tests it there and reports it from that way. A report that is due is not made
in these cases:

- The evicted entry is kept by no later way and leaves the last way as a
  light request. The partition counts it in ``REPORT_LOST``. This needs an
  entry at or above ``THRESHOLD`` to take eight times its positive votes in
  misses while its report waits, and every later way to miss it.
- ``THRESHOLD`` is raised above the entry's positive votes, or written to 0,
  before the report is made.
- A core reset clears every bucket.

An interval start loses no due report. An entry that is due when its
partition flips is carried over the start, and its report is made after the
flip (see Intervals). An entry read shows a deferred entry with its reported
flag clear and has no effect on it.


Address map
===========

Addresses are byte addresses, and bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Range
     - Content
     - Access
   * - 0x00000 to 0x1FFFF
     - Heavy entries: partition [16:15], way slot [14:12], bucket [11:4],
       word [3:2]
     - Read only
   * - 0x20000 to 0x23FFF
     - Light words: row [13], bank [12:10], word [9:3], half [2]
     - Read only
   * - 0x30000 to 0x303FF
     - Partition registers: partition [9:8], index [7:2]
     - See the partition register table
   * - 0x31000 to 0x3100F
     - Top registers
     - See the top register table
   * - 0x31100 to 0x3113F
     - ``LDROP`` of row r, bank b at 0x31100 + 4 x (8r + b)
     - Read only
   * - 0x31200 to 0x3123F
     - ``LSTALE`` of row r, bank b at 0x31200 + 4 x (8r + b)
     - Read only
   * - Any other address
     - None
     - DECERR

A light word's byte address is 0x20000 + 0x2000 x row + the 13-bit light
address with bits [1:0] cleared. Half 0 returns counters 0 to 3 and half 1
counters 4 to 7, with counter c in byte c mod 4. A stale word reads as zero.

A heavy entry is four words. Word 0 reads the entry and captures all 128
bits in the partition, and words 1 to 3 return parts of that capture without
a new access. The partition keeps one capture, so read word 0 of an entry
before its words 1 to 3. Before the first word 0 read after a reset, words 1
to 3 return zero, and a word 0 read that returns SLVERR leaves the capture
as it was.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - [31:0]
     - Key [31:0]
   * - 1
     - [31:0]
     - Key [63:32]
   * - 2
     - [23:0]
     - Positive votes
   * - 2
     - [31:24]
     - Negative votes [7:0]
   * - 3
     - [15:0]
     - Negative votes [23:8]
   * - 3
     - [16]
     - Eviction flag
   * - 3
     - [17]
     - Reported flag
   * - 3
     - [30:18]
     - Zero
   * - 3
     - [31]
     - Live (1 for a live bucket)

An empty or stale bucket reads as all zero. The entry is seen as the way
sees it, with all older updates to that bucket applied.


Registers
=========

Counters are 32 bits wide, wrap, and are cleared by the core reset. A write
to a read-only register returns SLVERR.

Top registers:

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x31000
     - ``CTRL``
     - RW
     - Write bit 0 = 1 to start an interval. Other bits are ignored, and a
       read returns 0.
   * - 0x31004
     - ``STATUS``
     - RO
     - [0] light bank epoch, [1] a sweep is running in some bank,
       [2] interval start pending, [3] the pending start waits for
       reports in a partition (set by the hub's last read of the
       partitions' ``STATUS``, see Intervals)
   * - 0x31008
     - ``INTERVALS``
     - RO
     - Interval starts carried out
   * - 0x3100C
     - ``RPT_SENT``
     - RO
     - Reports transferred on the stream
   * - 0x31100 + 4i
     - ``LDROP``
     - RO
     - Requests dropped at a full queue, i = 8 x row + bank
   * - 0x31200 + 4i
     - ``LSTALE``
     - RO
     - Requests of an old epoch dropped, i = 8 x row + bank

Partition registers, at 0x30000 + 0x100 x partition + offset:

.. list-table::
   :header-rows: 1
   :widths: 10 8 20 12 50

   * - Offset
     - Index
     - Name
     - Access
     - Content
   * - 0x00
     - 0
     - ``THRESHOLD``
     - RW
     - [23:0] report threshold. 0 (the reset value) turns reporting off.
       Bits [31:24] read as zero.
   * - 0x04
     - 1
     - ``STATUS``
     - RO
     - [0] partition epoch, [1] interval start received and not yet
       carried out, [2] reports wait in the ways (a way is not settled, or
       a walk is running and the count of settled cycles, see Intervals,
       has not reached 4,096), one cycle late, [6:4] ``HEAVY_WAYS``, other
       bits zero
   * - 0x08
     - 2
     - ``UPDATES``
     - RO
     - Updates taken
   * - 0x0C
     - 3
     - ``REPORTS``
     - RO
     - Reports loaded into the partition queue
   * - 0x10
     - 4
     - ``REPORT_DEFERRED``
     - RO
     - Report tests of updates that found the way's buffer busy or taken
       by a carried entry's report, and carried entries held against an
       update, one count for each. Walk steps that defer are not counted.
   * - 0x14
     - 5
     - ``LREQS``
     - RO
     - Light requests sent
   * - 0x18
     - 6
     - ``READ_TIMEOUTS``
     - RO
     - Entry reads answered with SLVERR after 4,096 cycles at the way
   * - 0x20
     - 8
     - ``REPORT_LOST``
     - RO
     - Owed entries that left the last way as light requests, each a due
       report that was not made (see Reports)

Index 7 is the partition's ``CTRL``, which only the top's ``CTRL`` reaches.
Over AXI, an access to offset 0x1C and to indexes 9 to 63, and a write to
index 8, return SLVERR.

A new ``THRESHOLD`` applies to the report tests made after
``s_axi_bvalid`` rises for the write. Tests made while the write is in progress use either the old or
the new value, each test one of them.


AXI4-Lite behaviour
===================

The bridge takes one transaction at a time and answers it before it takes
the next. A write needs its address and its data, which can arrive in either
order or together. The bridge chooses at the first rising edge of
``axi_clk`` at which it is idle and sees a valid: the read if
``s_axi_arvalid`` is high at that edge, otherwise the write. A read that
arrives after that choice waits until the write has been answered. The response latency is not fixed. An entry read is answered
within 4,118 core cycles of its address handshake, the 4,096 cycles that it
can wait at its way and the path, and later only while the hub holds an
interval start (see Intervals).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Access
     - Response
   * - Read or write that completes normally
     - OKAY (2'b00)
   * - Write to a heavy entry of an existing way slot, or to the light word
       range
     - SLVERR (2'b10)
   * - Write to a read-only register, any access to partition offset 0x1C
       or to partition index 8 to 63
     - SLVERR
   * - Entry read with no free read slot within 4,096 cycles at its way (read
       data 0)
     - SLVERR
   * - Transaction that the core had not answered when its reset reached
       the bridge
     - SLVERR
   * - Read or write of a heavy entry at way slot ``HEAVY_WAYS`` or above
     - DECERR (2'b11)
   * - Any address outside the map
     - DECERR

A read that returns SLVERR or DECERR carries read data 0. A write that
returns an error for its address or access changes nothing.


Intervals
=========

An interval starts when you write 1 to bit 0 of the top's ``CTRL``. The write
is answered as soon as the start is recorded, and ``STATUS`` bit 2 is set
until it has been carried out. The start waits until no bank is sweeping and
no partition has reports waiting in its ways. The register hub learns the
second by reading the partitions' ``STATUS`` (bit 2) over its own link, and
it reads them again until all four are clear in the same read. Top
``STATUS`` bit 3 is set while the last read found one with bit 2 set. Then
all 16 light banks switch in one cycle (epoch flip, all words stale, a new
sweep), and ``INTERVALS`` counts the start. At least one cycle later the
start reaches all four partitions in the same cycle.

A way is settled when its report buffer is empty, no walk step is at its
test, no owed entry is in its stages or on its way to the next way, no
``THRESHOLD`` write is being taken, and the update at its report test cannot
load the buffer (it is not placed at ``THRESHOLD`` votes or more, it does not
bring an unreported entry to ``THRESHOLD``, and it does not reach a carried
entry that is due). A way is quiet when it is settled and no walk of either
deep half is running or in flight (a deferral or a ``THRESHOLD`` write starts
one). Each partition counts the cycles in which all its ways are settled and
a walk runs in one of them, and clears the count in each cycle in which
all its ways are quiet. It
carries out the start in the first cycle, from the one after the start
reaches it, in which all its ways are quiet, or in which they are settled
and the count has reached 4,096. It flips its epoch two cycles after that
cycle. The report test of the deciding cycle makes no report, and the one
of the next cycle finds its buffer empty, so none of the tests before the
flip is deferred outside a running walk. While crossings are being made in
every cycle, the start waits with them. Normally the first cycle is quiet,
so the four partitions flip together. A report deferred between the hub's
read and the start's arrival holds its partition back until the walk has
made the report or has run for 4,096 settled cycles, and the other
partitions flip without it. The late partition's light requests carry the
old epoch until it flips, so they are counted in ``LSTALE`` and not in the
new interval's counters. ``STATUS`` bit 2 clears once all partitions have
flipped, which the hub learns by reading their ``STATUS`` (bit 1) again.
Meanwhile top ``STATUS`` bit 3 is set while a partition that has not flipped
yet has reports waiting. An entry read that reaches its way after the flip
finds the bucket empty. An access that the bridge takes after a read of
``STATUS`` with bit 2 clear sees the new interval everywhere.

All buckets of all its ways become empty at the flip. Each entry that is
live in a deep half whose walk is still running at the flip is carried over
the start, and so is an entry carried from an earlier start whose walk has
not ended. A carried entry reads as empty and takes a new candidate as an
empty bucket does, but the walk of its half goes on testing it with the
entry's own key, votes and flag, and makes its report when it is due. A
candidate that reaches a carried entry whose report is due makes that report
first, with the entry's key and positive votes, when the way's buffer is
empty, and then takes the bucket. The candidate's own report, if due, is
then deferred. When the buffer is busy, the carried entry keeps its bucket
and its votes, the candidate passes on unchanged as after a miss, without a
vote, and the carried report is deferred, so the walk of that half runs
again. An entry is no longer carried once the walk of its half ends or a
candidate takes its bucket. Reports of carried entries can therefore come
after reports of the new interval.

The hub serves one waiting AXI transaction between two reads of the
partitions, so the block stays readable while a start waits. A ``CTRL``
start while one is pending is answered with OKAY and has no further effect.
A sweep needs at most 65 cycles for each stale word (see below), so a start
waits at most 8,320 cycles (5.9 us) for the previous sweep. After a reset the
first start waits for the sweep that the reset began. The walks run while
the banks sweep, so the two waits overlap.

The wait for reports has the bound and conditions given in Reports. Under
them, the start is carried out within 600 + 16 x D + R cycles of the later
of the ``CTRL`` write and the first cycle in which the conditions hold, at
most 12,100 cycles (8.6 us), plus the time of each AXI transaction served
meanwhile. The hub needs every way buffer of every partition empty in one
read, so a steady stream of crossings can hold the start even when it is
slower than the stream. While ``rpt_ready`` is held low or crossings keep
the way buffers busy, the start waits, top ``STATUS`` bits 2 and 3 stay set,
and no report is dropped. Under any other update traffic, with ``rpt_ready``
high and no crossing made, the start is carried out within 4,096 + 600 + R
cycles of the later of the ``CTRL`` write and the start of the walks that it
waits for, plus the AXI transactions served meanwhile. With no report
deferred, the start waits only for the walks that a ``THRESHOLD`` write
started, and is carried out within 4,696 cycles of that write whatever the
traffic.


Where requests meet
===================

Back-to-back updates to one bucket
   The way bypasses the results of the three older updates still in its
   pipeline. Each update sees all older ones, and the outcome is that of
   processing them one at a time in arrival order. Updates in different
   partitions never share a bucket.

Entry read against updates
   An entry read never takes a slot from an update. It goes into a way's
   pipeline in a cycle without an update, or on the macro port of the deep
   half that the cycle's update does not use, or with the update's read
   when both name the same bucket. In the last case the read returns the
   bucket as that update found it. It passes the same bucket compares as an
   update, so it sees all updates that entered the way before it and none
   after it. If none of these slots comes within 4,096 cycles of the read's
   arrival at its way, two cycles after ``cfg_req_valid``, the read is
   answered 4,100 cycles after ``cfg_req_valid``, with SLVERR and data 0,
   and counts in ``READ_TIMEOUTS``. That
   happens only when, for 4,096 cycles, each update uses the read's deep half
   in that way and a different bucket. A walk step never delays an entry
   read, because the read takes its slot first.

Walk step against updates and entry reads
   A walk step reads in a cycle without an update in its way, on the macro
   port of the deep half that the update does not use, or on the update's
   own half when the update takes its bucket from the bypass, and only when
   no entry read takes that cycle's slot or waits in that half. A step at
   the bucket of the update beside it counts as tested, and that update
   makes the test. A step takes no slot from an update. It passes the same
   bucket compares, so it sees every update that entered the way before it.
   It changes nothing but the reported flag, and it sets the flag only when
   it loads the report. An update or an entry read of the same bucket that
   enters the way after the step sees the flag, whatever the distance
   between them and whether or not the flag has been written yet, so the
   entry is reported once. An update that replaces the entry after the step
   gives the new entry a clear flag, and the updates and entry reads behind
   it see that entry's flag, not the step's.

Update against a carried entry
   A candidate that reaches a carried entry whose report is due, with the
   way's buffer empty, loads that report ahead of its own test and then
   takes the bucket. With the buffer busy it passes on unchanged, and the
   entry stays. A walk step of the same bucket after it sees the outcome.
   Which of the two makes a carried report first is free.

Light requests to one bank
   Up to four requests, one from each lane, can reach one bank's queue in a
   cycle. They take the free entries in lane order 0, 1, 2, 3, and the rest
   are dropped, each counted once in the bank's ``LDROP``. Free entries are
   counted at the start of the cycle, so an entry that the bank takes out in
   that cycle is free from the next. The two rows are independent, so one
   update can be dropped in one row and added in the other. Requests to one
   word, or to two counters of one word, are all added, because the bank
   bypasses the two older accesses still in its pipeline.

Sweep against requests
   A sweep step is a zero-increment write to a stale word. It goes through
   the bank pipeline with the same compares and bypass as a request, so it
   never overwrites a count still in the pipeline. A bypassed value of the
   old epoch counts as zero. The sweep takes idle bank slots. A step that
   has waited 64 cycles takes the next slot ahead of the queue. Each bank
   slot goes, in order of priority, to a sweep step that has waited 64
   cycles, an AXI light read, the queue head, and then a sweep step.

AXI light read against requests
   A light read is a read-only access through the same bank pipeline, and
   it sees all requests that took a bank slot before it. Which requests
   still in the queues or in flight it sees is free.

Reports at a full buffer or queue
   A report that finds its way buffer busy is deferred to the entry's next
   update or the walk. A way buffer moves to the partition
   queue only when the queue has room. The partition sends only while it holds a credit. It starts
   with 8 credits, one for each entry of its queue in the top, and the top
   returns a credit (one cycle of ``rpt_credit``) for each report that it
   takes out of that queue, so the top's queues cannot overflow. The output
   register at the pins loads when it is empty or when ``rpt_ready`` is
   high, so each report leaves once.

Interval start with traffic in flight
   Updates are taken in each cycle of an interval start. An update that
   entered way 0 before its partition flipped carries the old epoch, and a
   bucket that it writes after the flip stays stale. Because the banks
   switch before the partitions, a light request of the new epoch never
   meets a bank of the old one. A light request of the old epoch that
   leaves its queue after the switch is dropped and counted in ``LSTALE``.
   One that left its queue before the switch writes its word with the old
   epoch, so the word still reads as zero and is swept. Reports already in
   a buffer or queue are sent as usual. A partition flips two cycles
   after its ways were quiet, or settled with the count at 4,096 (see
   Intervals), so no owed entry is in flight at the flip, and an entry whose
   report still waits for a walk is carried over the start. From the flip
   on, an update of the old epoch makes no report. While a partition waits for its reports after the
   banks have switched, its light requests carry the old epoch and are
   counted in ``LSTALE``.

Register access against counting
   A counter read returns its value at some cycle between the request and
   the response. Which updates, reports or drops in flight it includes is
   free.

Which reports are deferred, when the walk makes them, which light requests
are dropped, and which updates fall into the old epoch at an interval start
all depend on cycle timing. A testbench must take them from the design's
counters and stream, or model the report and light paths cycle by cycle. The
outcome does not depend on timing in one respect. An entry whose report
comes due while it is live is reported exactly once from its way, before its
interval ends or, if it is carried over the start, after it, or from the
later way that keeps it after an eviction. The
exceptions are those listed in Reports: an owed entry that no later way
keeps, which ``REPORT_LOST`` counts, an entry whose report is deferred when
``THRESHOLD`` is raised above its positive votes or written to 0, and a core
reset.


Saturation
==========

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Behaviour
   * - Positive and negative votes
     - 24
     - Saturate at 16,777,215
   * - Eviction compare
     - 27
     - n >= 8 x positive. An entry with 2,097,152 or more positive votes is
       not evicted, because 8 x 2,097,152 exceeds the largest n.
   * - Report count
     - 24
     - The bucket's positive votes after the update, or when the walk step
       read it
   * - Light increment
     - 8
     - The candidate's count, saturated to 255
   * - Light counter
     - 8
     - Saturates at 255
   * - Register counters
     - 32
     - Wrap


Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each level, so a reset ends at the second rising edge of its
clock after the port rises. The top's own logic on ``clk`` takes the core
reset through two more register stages, so there it starts and ends two
``clk`` cycles later. The top passes ``rst_n`` to the ``rst_n`` port of
each partition. No port takes a transfer while the logic behind it is in
reset.

Core reset alone (``rst_n`` low, ``axi_rst_n`` high)
   Everything on ``clk`` is reset. Updates are ignored and ``rpt_valid`` is
   low. Work in flight is lost: updates in the ways, light requests, reports
   not yet transferred or still deferred, a pending interval start, and an
   entry read. After the reset all buckets are
   empty, all light words read as zero, ``THRESHOLD`` is 0, the counters
   and the entry capture are 0, both epochs are 0, each partition holds 8
   credits, and the light rows sweep. While the core is in reset the bridge
   takes no transaction. One that it has already taken is answered with
   SLVERR if the core had not answered it when the reset reached the bridge,
   and with OKAY if it had. The bridge learns of the reset through the
   register link, so it can still take a transaction at the first or second
   rising edge of ``axi_clk`` after ``rst_n`` falls, and that transaction is
   answered with SLVERR. A write of which only the address or only the data
   was taken at those edges is completed with its other half after the
   reset, takes effect and is answered with OKAY. The bridge's state is unchanged. The first update taken is
   the one sampled at the third rising edge of ``clk`` after ``rst_n``
   rises, and it finds all buckets empty. The bridge takes transactions
   again a few ``axi_clk`` cycles after the core reset ends, so a master
   that waits for the ready signals needs no other step.

AXI reset alone (``axi_rst_n`` low, ``rst_n`` high)
   Only the bridge is reset. The ready and response valid outputs go low,
   and a transaction in progress is abandoned without a response. A
   transaction that the bridge had already passed to the core still
   completes there, so a write whose response you did not receive may or may
   not have taken effect. The bridge passes a transaction on two
   ``axi_clk`` cycles after it takes it, and only if its reset was still
   high at the edge in between, so one taken at the last rising edge before
   the reset falls is abandoned. Updates, light requests, reports and all registers
   carry on. After the reset ends, the bridge holds ``s_axi_awready`` and
   ``s_axi_arready`` low until the core has finished the abandoned
   transaction, which takes up to 4,118 core cycles for an entry read.
   An answer meant for the abandoned transaction is not given to a new
   one.

Both resets
   Both of the above apply, and the bridge accepts a transaction once both
   resets have ended.


Partition interface
===================

``hhd_part`` runs on ``clk`` alone. Its inputs are registered in the first
flop stage after the pin, and its outputs come straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset
   * - ``upd_valid``, ``upd_key``
     - in
     - 1, 64
     - Update, as on a top lane
   * - ``lreq_valid``
     - out
     - 1
     - One cycle for each light request. The top takes all requests.
   * - ``lreq_epoch``
     - out
     - 1
     - Epoch of the request
   * - ``lreq_addr0``, ``lreq_addr1``
     - out
     - 13
     - Light row 0 and row 1 addresses
   * - ``lreq_inc``
     - out
     - 8
     - Increment
   * - ``rpt_valid``
     - out
     - 1
     - One cycle for each report sent
   * - ``rpt_data``
     - out
     - 91
     - Key [90:27], count [26:3], way [2:0]
   * - ``rpt_credit``
     - in
     - 1
     - One cycle returns one credit
   * - ``cfg_req_valid``
     - in
     - 1
     - One-cycle register request
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_req_addr``
     - in
     - 14
     - [13] = 0: entry, with way [12:10], bucket [9:2], word [1:0].
       [13] = 1: register, with index [5:0]. Bits [12:6] are ignored.
   * - ``cfg_req_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - One-cycle response
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - Read data, valid for a read answered without error
   * - ``cfg_rsp_err``
     - out
     - 1
     - Error. The top maps it to DECERR for a way slot at or above
       ``HEAVY_WAYS`` and to SLVERR otherwise.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains

At most one register request is outstanding, and exactly one
``cfg_rsp_valid`` pulse answers it. A write is answered within a few cycles,
and an entry read within 4,102 cycles, 4,100 when it times out.
A write with index 7
and bit 0 set is answered at once and arms an interval start. The partition
flips its epoch two cycles after the first cycle, from the one after the
write, in which its ways are quiet, or settled with the count at 4,096, as
described in Intervals, and ``STATUS``
bit 1 is set until the flip. A write with index 7 while a start is armed has
no further effect. An entry request for way slot ``HEAVY_WAYS`` or above, and
any entry write, is answered at once with ``cfg_rsp_err``. So is a write to a
read-only index, a read of index 7, and any access to indexes 9 to 63.

The partition sends a report only when it holds a credit, and its credit count
is 8 after reset. The top must return no more credits than the reports it
has taken.


Integration notes
=================

``axi_clk`` is divided by two from the source of ``clk``. Both clocks rise
together at time zero, and each rising edge of ``axi_clk`` coincides with
every second rising edge of ``clk``. Paths between the two clocks are timed
as synchronous paths, with no synchronizer.

The skew between the ``clk`` and ``axi_clk`` ports must not exceed 30 ps,
in either direction. The block's timing constraints add this to the
uncertainty of all paths between the two clocks, on top of the 20 ps setup
and 8 ps hold uncertainty, so those paths carry 50 ps for setup and 38 ps
for hold.

Both clocks must run while a reset is low, and each reset must stay low for
at least four ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``upd*``
     - 290 ps
     -
     - ``clk``
   * - ``rpt_valid``, ``rpt_data``
     -
     - 320 ps
     - ``clk``
   * - ``rpt_ready``
     - 320 ps
     -
     - ``clk``
   * - ``s_axi_*``
     - 700 ps
     - 700 ps
     - ``axi_clk``

The block has two modes. In functional mode you hold ``test_mode`` and
``scan_en`` low. In scan shift mode both are high, and both clocks run at
100 MHz.
