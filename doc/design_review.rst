========================
wukari-hhd design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Cases R1 to R10 come from that
review, and S1 to S3 from a second review of the revised plan. W1 to W13
come from the review of the report walk, which was added later to close S2.
V1 to V3 are faults that the project's own simulations found later in the
design. F1 to F3 come from the review of the floorplan revision that moved
the partitions' center-bound pins to their east edge. G1 and G2 come from
the change to six heavy ways and from the flat step of the top's routed
ECO. The specification carries the fixes. A case is closed when the runs
and checks that cover it pass, and the last column says what is still open.

Bench runs are the testbench's runs in the design's run list (``workload``,
``core_reset``, ``axi_reset``, ``light_bypass``, ``deep_half``, ``reports``,
``overflow``, ``registers``, ``way_paths``, ``deferred_report`` and
``report_walk``). Run records are those in
``runs/``, for example ``hhd_top`` run 05.

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 22 22 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A light request A reads word w at edge 5 and writes it at edge 7.
       Request C, two slots behind, reads w at edge 7, gets the old word and
       writes it back, so A's increment is lost. A sweep write two cycles
       ahead of a request loses a count in the same way.
     - High
     - The bank bypasses from its write-data register (distance 1) and a
       write-hold register (distance 2).
     - Bench run ``light_bypass``: requests to one word and to two counters
       of one word at distances 1, 2 and 3, and fresh words at several
       offsets from the sweep's front after a reset
     - Requests are covered. The bench cannot show that a request exactly
       two cycles behind a sweep write occurred, because the sweep's front
       is not visible at the ports (``signoff/pending``).
   * - R2
     - A scrub of 256 bucket slots a way after each interval start skipped
       one update for each slot. A flow of 10% of the traffic lost about 26
       votes at way 0 and took a second entry in way 1.
     - High
     - No scrub. Each bucket has an epoch bit in flops, and all of a way's
       bits go stale in one cycle. An entry read uses an idle cycle, the
       other deep half or the update's read, and returns SLVERR after
       4,096 cycles without one.
     - Bench runs ``workload`` (three intervals at full load with entry
       reads, then one in four of every partition's entries checked against
       the model; the probe runs check every entry) and ``deep_half``
       (reads that find a slot, and a blocked read that ends with SLVERR
       after its bound)
     - Closed when the runs pass
   * - R3
     - The core reset ends at cycle 0 and an entry read reaches way 0 at
       cycle 6, before a reset clear has written bucket 200. The read shows
       power-up contents as a key about half the time.
     - High
     - Follows from R2. A reset sets all epoch bits stale, so each bucket
       reads as empty from the first cycle after the reset, and updates are
       taken at once.
     - Bench run ``core_reset`` (the first update that can be taken, and an
       entry read as soon as the bridge takes transactions again), and the
       four-state simulation (``scripts/four_state.sh``) on the RTL and the
       synthesized netlists
     - Closed when the runs pass
   * - R4
     - Transaction T1 waits for its answer when ``axi_rst_n`` pulses. The
       bridge's tag returns to 0, T2 is taken with tag 0, and T2 receives
       T1's data.
     - High
     - The hub keeps an outstanding flag that only ``rst_n`` resets. After
       its own reset the bridge holds ``awready`` and ``arready`` low until
       the flag clears.
     - Bench run ``axi_reset``: AXI reset alone while an entry read is
       outstanding under full update load, then an access from the first
       cycle after it ends, with the data checked
     - Closed when the run passes
   * - R5
     - Nothing initialized the light rows. With the word epoch bits reset to
       the current epoch, the first request adds to power-up contents. Reset
       to stale, each untouched word comes back at the first interval
       start.
     - High
     - A reset marks all words stale and starts the sweep, and the hub
       holds the first interval start until the sweep ends.
     - Bench run ``core_reset`` (light words read as zero after the reset,
       counts after the first interval start), and the four-state
       simulation
     - Closed when the runs pass
   * - R6
     - With ``rpt_ready`` registered at the pin, a beat is taken on a stale
       ready and lost. Inside, a partition that learns of a transfer a
       cycle late sends the report twice.
     - High
     - Credits between partition and top (``rpt_credit``), with a merge
       queue at least as deep as the round trip. At the top pin,
       ``rpt_ready`` goes straight to the output register's load enable.
     - Bench runs ``reports`` (``rpt_ready`` toggling every cycle, at random
       and held low, each report seen once) and ``way_paths`` (reports from
       every way), and the port budget in sign-off timing
     - The ``rpt_ready`` paths meet at sign-off (``hhd_top`` runs 05 and
       14). Each queue's head reaches the front stage through a relay
       register since run 12, and the bench passes on it. The order between
       ways of one partition is free and not checked.
   * - R7
     - ``u_part0``'s east edge abuts ``u_part1``, and over a partition the
       top has only north-south M7, so about 214 center-bound pins and the
       clock could not be reached.
     - High
     - ``lreq_*``, ``rpt_*``, ``cfg_*`` and ``clk`` are on the partition's
       south edge at its center-facing end, on the south channel.
     - Floorplan check (``scripts/check_floorplan.tcl``, pin sides) and the
       routed top (``hhd_top`` run 05)
     - Closed for routing. The partition's abstract covers its own pins, so
       the top is routed on a copy with windows at the pins, which sign-off
       now reads too: its routing check passes (``hhd_top`` runs 06, 07 and
       14). The top's DRC reported M4.S.2 gaps of 29 nm between supply vias
       and the way-1 SRAMs' pin wires in runs 14 and 15. Partition run 17
       takes those vias out after routing, and the top's DRC passes
       (``hhd_top`` run 16).
   * - R8
     - About 308 east-west nets (213 center-bound, 95 of the register link)
       and the clock trunk under ``u_part1``, against 437 tracks on M4 and
       M6 before repeaters and power.
     - Medium
     - The register link runs in an 8 um north channel, and the
       specification gives the track budget of each channel.
     - Global routing of the top against the track budget (``hhd_top``
       run 05)
     - Closed. 1,831 tracks over the router's adjusted capacity, none over
       the tracks, and no router marker after detailed routing. The register
       link's two stages are held in the south channel since ``hhd_top`` run
       13, at a third and two thirds of the way from the bridge to the hub,
       and the top still routes with no marker (run 14).
   * - R9
     - ``rclk`` and ``wclk`` load 25 fF each. At SS the strongest LVT buffer
       (BUFx24) reaches 38.7 ps at 46 fF, so all 112 macros miss the 35 ps
       clock transition limit.
     - Medium
     - The SRAM wrapper gives each clock pin a clock gate of its own. The
       layout seats the gate at the pin with a BUFx16f between them, because
       no clock gate of the kit drives the pin within 35 ps
       (``hhd_part`` run 10).
     - Sign-off electrical and clock checks at every corner
     - Closed. The checks pass at both levels (``hhd_part`` run 12,
       ``hhd_top`` run 05).
   * - R10
     - A partition's timing view folds about 200 ps of insertion delay into
       its input hold arcs, so ``upd*`` at the top needs that much hold
       delay. The aging derate on the launch clock also ages the capture
       clock of a hold check. A setup miss claimed on the report output did
       not stand, because port budgets count from the mean clock arrival at
       the port registers.
     - Medium
     - Port registers were to take an early tap of the partition's tree.
       The tap was dropped, because it broke the skew limit or cost the
       input ports their setup (``hhd_part`` runs 10 and 12). Instead the
       top delivers the clock to each partition pin early by the
       partition's insertion delay (``hhd_top`` run 04). Aging is a late
       derate at SS, which makes the SS hold check stricter than required.
       Hold at FF is as required.
     - Flat timing script (``scripts/flat_timing.tcl``) at SS and FF in both
       modes, block skew script (``scripts/block_skew.tcl``), and the aged
       sign-off timing of each level
     - Met. On ``hhd_part`` runs 16 and 17 and ``hhd_top`` runs 15 and
       16, flat timing passes in both modes at SS and FF: setup +4.99 ps at
       func SS, hold
       +3.45 ps at worst, on ``upd*`` and the report links. Run 14 missed
       setup at func SS by 35.0 ps on the partitions' scan_out paths, which
       carried surplus hold buffers; the routed ECO of run 15 took them off
       (``hhd_top`` run 15 record). Block skew passes. Flat timing missed
       again on ``hhd_top`` run 54, which case G2 records.
   * - S1
     - A light request to a stale word w writes its count at edge 7. A
       sweep write to w, chosen at edge 6 while w still looked stale, lands
       at edge 8 and sets the count back to zero.
     - High
     - The sweep step is a zero-increment write through the bank pipeline,
       with the same compares and bypass as a request. A bypassed value of
       the old epoch counts as zero.
     - Bench runs ``light_bypass`` (requests around the sweep's front after
       a reset) and ``overflow`` (requests in flight when the banks switch)
     - As R1. The exact offset from the sweep's front is not shown at the
       ports (``signoff/pending``).
   * - S2
     - The partition queue is full when entry E's positive votes cross
       ``THRESHOLD``. The report is dropped, and because the test fires only
       on the crossing, E is never reported in that interval.
     - High
     - Each bucket has a reported flag, and the test passes whenever the
       votes are at or above ``THRESHOLD`` and the flag is clear. A busy way
       buffer defers the report to the bucket's next update, and no report
       is dropped.
     - Bench runs ``reports`` (``rpt_ready`` held low until the way buffers
       are busy, each deferred entry reported at its next update,
       ``REPORT_DEFERRED`` checked) and ``way_paths`` (a crossing that finds
       the way's buffer busy)
     - Closed by the report walk (W1 to W13). Bench run
       ``deferred_report`` (40 entries deferred and never updated again, all
       reported within 4,096 cycles) passes. One limit remains, stated in
       the interface guide: an owed entry that no later way keeps is counted
       in ``REPORT_LOST`` (W3).
   * - S3
     - The SDC creates ``clk`` and ``axi_clk`` aligned at their ports, so a
       skew between the two ports is in no timing check. A register-link
       path that meets hold by less than that skew passes sign-off and
       fails on the chip.
     - Medium
     - The integration notes allow at most 30 ps between the ports, and the
       SDC adds it to the setup and hold uncertainty of all paths between
       the two clocks.
     - Sign-off timing in ``func`` mode at every corner, and the flat timing
       script
     - Closed. The top's axi_clk scan chain ports are timed on ``axi_clk``,
       and no path between the clocks misses in sign-off (``hhd_top`` run 07).
   * - W1
     - A walk step loads KE's report, update V one slot later evicts KE, and
       update U of V's key a slot after that crosses. U matches the K5 flag
       by bucket index alone, takes the flag as its own and is never
       reported.
     - High
     - Each K-stage set bit is cleared at its next edge when an update that
       replaces the entry of that index is at W3. The entry read and the
       walk test use the same stages.
     - Bench run ``report_walk``: the eviction and the hit swept over 20
       offsets around the walk step of a bucket (the run fails with the
       clear taken out)
     - Fixed. The run passes.
   * - W2
     - A deferred entry evicted just after the last clean walk test is
       between ways when its partition flips. It reaches the next way with
       the old epoch, takes no report test, and is lost.
     - High
     - An owed bit travels with the candidate, and a way is not quiet while
       an owed candidate is in its stages or output register.
     - Bench run ``report_walk``: an entry deferred with ``rpt_ready`` low,
       evicted, kept by way 1 and reported from there once, while an
       interval start is held
     - Fixed. The run passes. The flip in the very cycle of the transit is
       not visible at the ports.
   * - W3
     - A deferred entry takes eight times its votes in misses, is evicted
       and is kept by no later way. It leaves the last way as a light
       request and is never reported.
     - High
     - Not reported, so that eviction stays exact. The partition counts it
       in ``REPORT_LOST``, and the interface guide states the case and its
       condition.
     - Bench run ``report_walk`` (an entry deferred, evicted and passed by
       six held ways, ``REPORT_LOST`` 1), and the model's count of
       ``REPORT_LOST`` in every run
     - Stated limit, counted
   * - W4
     - One flow at line rate keeps way 0's deep half 0 busy in every cycle,
       so the half's walk never gets a slot, its deferred report waits, and
       an interval start waits with it.
     - High
     - A walk step also reads beside an update that takes its bucket from
       the bypass, so one flow at line rate, or two or three in turn, leave
       the walk its reads. While every update of a half needs its read, the
       walk waits, and a partition stops waiting for its walks after 4,096
       settled cycles and carries the entries of that half over the start,
       whose reports the walk still makes (interface guide, Reports and
       Intervals). Every update is counted in every way that it reaches.
     - Bench run ``busy_half`` (a flow beside a walk, one flow, five flows
       and deferred crossings in one half at line rate, two flows held in
       way 1, each interval start within its bound and each due entry
       reported once) and the way bench
     - Fixed
   * - W5
     - A flip decided in the cycle of the last live tests needs the quiet
       flags of seven ways ANDed across the partition in front of about 300
       loads a way, estimated at 600 to 640 ps against 575 ps.
     - Medium
     - The flip is decided a cycle ahead into a register, and a way is
       quiet only when the update at its report test cannot be due, so of
       the two tests that stay live after the decision the first makes no
       report and the second finds the buffer empty. A second buffer entry
       was tried first and dropped for its 89 flops a way.
     - Bench runs ``workload``, ``overflow`` and ``registers`` (starts under
       traffic and idle) and ``report_walk`` (a start held by deferred
       reports)
     - Fixed in the RTL. Timing is estimated until the first placed run.
   * - W6
     - The late ``report_due`` as the select of the buffer's 88 data bits
       adds about 30 to 40 ps against a partition margin of 14.9 ps.
     - Medium
     - The walk loads only into an empty buffer and only when the update
       at W3 cannot be due, so the data select comes from that early test
       and ``report_due`` drives the enable only. An update's report and a
       walk step's never meet in one cycle.
     - Bench runs ``reports``, ``deferred_report`` and ``report_walk``
     - Fixed in the RTL. Timing is estimated until the first placed run.
   * - W7
     - A report deferred in the 8 cycles between the hub's read and the
       start's arrival holds one partition after the banks switch. Its
       light requests count in ``LSTALE`` until it flips, and its walk
       reports of the old interval follow the start.
     - Medium
     - Stated in the interface guide (Intervals, Where requests meet). The
       window is 8 cycles a start, and the requests are counted.
     - No run shows it.
     - Stated
   * - W8
     - The bound assumed no AXI transaction, which a host that polls
       ``STATUS`` never meets, and left out an entry read served between
       the hub's reads (up to 4,096 cycles).
     - Medium
     - The bound's conditions are ``rpt_ready`` high, no update and no
       ``THRESHOLD`` write. Each AXI transaction served adds its own time,
       up to 4,118 cycles for an entry read.
     - Bench run ``deferred_report`` (40 deferred entries reported within
       4,096 cycles)
     - Stated. The bound is derived, not measured.
   * - W9
     - Crossings at 0.9 a cycle spread over the ways keep the buffers busy,
       so the hub rarely reads all 28 empty at once, and a start waits
       although no report is deferred.
     - Medium
     - Stated in the interface guide (Intervals).
     - No run shows it.
     - Stated
   * - W10
     - ``THRESHOLD`` written to 0 while reports are deferred lets the walk
       finish a clean lap, and those crossings are never reported. A raised
       value drops a deferred report only if the buffer was busy at the
       crossing.
     - Medium
     - Both are listed as exceptions in the interface guide (Reports).
     - Bench run ``report_walk`` covers a lowered value only.
     - Stated
   * - W11
     - The guide said that no report is ever dropped and then listed three,
       said that every late update carries the old epoch, set top
       ``STATUS`` bit 3 for a partition that had already flipped, and said
       that the halves take turns.
     - Low
     - Reworded. Bit 3 in the second phase needs a partition that is still
       armed and has reports waiting.
     - Bench run ``report_walk`` (top and partition ``STATUS`` while a start
       is held)
     - Fixed
   * - W12
     - Selecting the side lane's read address with ``entry_grant`` puts a
       mux level on the W0 hash path (39.5 ps at placement 09).
     - Low
     - Each half's side address is chosen from registers (a pending entry
       read of that half, else the walk pointer), and the hash picks only
       the update's index.
     - Bench runs ``deep_half`` and ``workload`` (entry reads under traffic)
     - Fixed in the RTL
   * - W13
     - The mask's polarity rests on the project's model alone, and the
       newly driven mask pins need hold buffering in the 13 um pin gap.
     - Low
     - Mask bits 49 to 63 are tied high, and bits 0 to 48 come from one
       flop. The plan states the polarity and its source.
     - Every bench run, on the project's macro model
     - Open until the first placed run
   * - V1
     - In scan shift, the 301 clock gates that synthesis inferred in the
       partition keep their test enable on tie-low cells and follow their
       functional enables. The flops behind them hold instead of shifting,
       and every partition chain reads unknown at ``scan_out`` (scan shift
       01).
     - High
     - The partition's scan swap joins every clock gate's test enable to
       ``scan_en`` and drops the tie cells, as the top's does. A copy of the
       netlist with that change shifted all 44 chains as listed (scan shift
       01).
     - Scan shift simulation (``scripts/scan_shift.sh``) at both levels,
       and its case with two broken chains
     - Closed. The simulation passes on every chain of both routed levels
       (``hhd_part`` runs 13 to 16, ``hhd_top`` runs 11 and 14, and CI). The
       floorplan check holds only the flops' test enables, so the simulation
       is the only check of the gates' test enables.
   * - V2
     - At an interval start the bucket epoch bits were loaded stale, but
       the epoch bits already sampled for updates in W2 to W4 and in the
       write-hold register kept their value. A bucket never written since
       the reset then looked live to an update in flight, which used
       unwritten SRAM data. The four-state simulation showed an unknown
       light request after the first interval start.
     - High
     - In the way, every epoch bit that is sampled or carried across the
       start takes the stale value as well.
     - Four-state simulation on the RTL and the synthesized netlists, and
       bench runs with interval starts under traffic (``workload``,
       ``overflow``, ``registers``)
     - Fixed. The four-state simulation passes on the RTL and on the
       synthesized netlists (``hhd_top`` run 11 record). On the netlists of
       the report walk's RTL it fails again, with ``u_part0``'s
       ``rpt_valid`` unknown from cycle 195 (release run). A trace of every
       onset found one cause, in the RTL: the walk's early report test
       (``may_due3``) read a stale bucket's reported bit and count, whose
       SRAM words had never been written, so the walk's load or deferral
       and the way's quiet test followed the memories' power-up content.
       The RTL run hid it, because a branch on an unknown takes its else
       arm, and every later unknown followed from that point. With every
       SRAM word preset, the netlist run passed, and its light request
       count moved with the preset (1,502 or 1,499). The test now reads
       only a live bucket's flag and count (``7315812``), and the
       four-state run passes on the RTL and on the synthesized netlists
       with no unknown sample.
   * - V3
     - An update that took a bucket in the cycle in which ``THRESHOLD``
       went from 0 to 2 compared its count with 0 at W2 and found the test
       enabled at W3, so it reported a count of 1.
     - Medium
     - In that cycle the compare made at W2 is ignored, and the walk that
       the write starts makes the test.
     - Bench run ``report_walk``, which found it (it fails without the fix)
     - Fixed. The run passes.
   * - F1
     - ``u_part0``'s light requests leave its east-edge pins at y = 76 to
       81 um, fall about 72 um down the channel between the pair, and reach
       the channel stage in the south channel, whose box spans x = 230 to
       310 um. From there to the crossbar input registers of row 1 at x of
       about 579 um is about 300 um, more than the 180 um that the timing
       budget gave the leg.
     - Medium
     - The budget table gives the leg its real length, a path inside the
       top with 575 ps. The channel stage's box stays, because the timed
       layout meets both legs.
     - ``hhd_top`` run 41 sign-off at SS: ``u_channel0.lreq_addr1[10]`` to
       ``u_light_row1.lane_push[3]`` +18.8 ps, ``u_part3`` to
       ``u_channel3.lreq_valid`` +20.3 ps; worst setup of the top +4.9 ps
     - Closed by the run. The margin is small, so a larger partition needs
       the box moved toward the center.
   * - F2
     - ``clk`` is on M4 with the other center-bound pins, two layers below
       the trunk layers at both levels, so the trunk nets at the pin must
       land on M4.
     - Low
     - None. The trunk report allows pin landings of up to 1.5 um a pin,
       and the partition's root buffer and the top's last trunk buffer sit
       beside the pin.
     - ``make part-trunks`` and ``make hhd_top-trunks`` on ``hhd_part``
       run 33 and ``hhd_top`` run 64: both pass (M4 51.7 um and 162.4 um in
       all, pin landings only)
     - Closed by the runs.
   * - F3
     - The plan's partition outline table, the way slice table and the
       light request path still gave the outline of the seven-way netlist
       at 143.64 um, the macro x of 29.808 k and south-edge pins.
     - Low
     - The tables and text give the outline as built, now that of
       ``hhd_part`` run 33 (202.176 x 146.340 um, slices of 33.696 um), and
       the east-edge pins.
     - The floorplan check on the placed partition (pin sides, macro
       orientation, utilization 64.4% in ``hhd_part`` run 33)
     - Fixed in the plan.
   * - G1
     - At seven heavy ways the partition's outline came to 217.728 x
       157.140 um (34,214 um2, ``hhd_part`` run 30) and the die to
       1,062.720 x 177.120 um (188,229 um2, ``hhd_top`` run 54), past the
       die-area goals of 29,860 um2 a partition and 159,600 um2 for the
       block.
     - Medium
     - ``HEAVY_WAYS`` is 6, the planned value, so a partition holds 24 SRAMs
       and the block 112. The outline step's cell growth went from 1.255 to
       1.25, because 1.255 gave 29,966 um2 at six ways (``hhd_part`` run 31).
     - Sign-off's goals check at both levels
     - The partition passes (29,586 um2, ``hhd_part`` run 33). The
       block's die, 165,974 um2 in ``hhd_top`` run 64, is over its goal and
       is listed in ``signoff/pending`` with its cause.
   * - G2
     - Port paths timed at each level alone met, while flat timing across
       the levels missed. On ``hhd_top`` run 54 with ``hhd_part`` run 30,
       sign-off's flat check (``make levels-flat-timing``) read setup
       -14.84 ps from ``scan_in[5]`` into ``u_part0`` and hold -2.89 ps from
       ``upd2_valid`` into ``u_part2`` at SS, and the same sessions on the
       flow's own layouts read -10.48 ps and -5.99 ps. Timed alone, the top
       counts its port budgets from a register of its own tree. Timed flat,
       the reference register lies in a partition on a branch of its own,
       and no step of the routed ECO timed that view.
     - High
     - The last step of the top's routed ECO (``flow/hhd_top/eco_flat.tcl``)
       times every port and every end of the top flat and alone, in both
       modes at SS and FF. It takes hold buffers off, pads ends, thins out
       repeaters and swaps LVT cells to SLVT until an edit changes nothing.
       The ECO's first step balances the top's registers against the
       partitions' again on the routed wires.
     - ``make levels-flat-timing-layout`` in CI on the flow's own layouts,
       and ``make levels-flat-timing`` on sign-off's netlists and
       extraction, both modes at SS and FF
     - On ``hhd_part`` run 33 and ``hhd_top`` run 64 the layout check
       passes in every session (func SS setup +13.25 ps, hold +0.93 ps).
       ``make levels-flat-timing`` on sign-off's outputs misses: setup
       -3.01 ps at SS, hold -4.43 ps at FF. Open.

What was run and what was not:

- The bench runs execute on the RTL in CI, through the sign-off command's
  bench group, and in every whole sign-off run. Sign-off's gate-level
  simulation runs the same bench runs on the synthesized and routed
  netlists from all ones and from three random initial states. They pass at
  both levels (``hhd_part`` run 33 and ``hhd_top`` run 64).
- The four-state simulation passes on the RTL and on the synthesized
  netlists of both levels. It was not run on a layout netlist.
- The scan shift simulation passes on every chain of both routed levels
  (``hhd_part`` run 33, ``hhd_top`` run 64).
- Sign-off ran whole on both levels. ``hhd_part`` run 33 passes. The top
  (``hhd_top`` run 64) fails on slack, with setup -0.5 ps at SS
  (``rpt_ready`` into the report merge's spare valid flag) and hold -0.6 ps
  at FF (the bridge to the first register link stage), and on the port
  register skew of ``axi_clk`` (73.4 ps against 71.4 ps). Its IR figures
  at the partition terminals (1.74% and 1.64%) are ``tool:`` rows, and its
  die-area goal is open.
- Flat timing on the flow's own layouts passes in every session. Flat
  timing on sign-off's netlists misses (setup -3.01 ps at SS, hold
  -4.43 ps at FF), and block skew is 120.25 ps at SS against 120 ps. The
  flat IR analysis passes on both rails; the IR split fails on sign-off's
  terminal figures (a ``tool:`` row).
- The project's transition check passes at both levels, at SS, TT and FF
  in both modes, and so does the M4 spacing check at the SRAMs (``hhd_part``
  run 33, ``hhd_top`` run 64). SLVT cells are 14.6% of the placed
  partition's cells (``hhd_part`` run 33).
- In CI the flow gate (``scripts/flow_gate.tcl``) holds each routed level
  to its constraints, macros, supply connections, routing and slack at SS.
  A miss that ``signoff/pending`` lists does not fail it. In functional
  mode it read setup +9.9 ps and hold +4.4 ps on ``hhd_part`` run 33 and
  passed. On ``hhd_top`` run 64 it read setup -0.5 ps on the same path as
  sign-off and hold +3.5 ps, and it fails, because ``signoff/pending`` does
  not list the miss.

Smaller points were also taken into the plan. The W2 budget counts the
macro's clock-to-output in place of a flop's (714 - 20 - 40 - 259 = 395 ps).
The south-row macros are R180 and MX, so that their read data faces the
middle band. The partition outline follows ``HEAVY_WAYS``, so the die stays
6:1. The light request table counts clock edges, 7 cycles against the limit
of 8.
