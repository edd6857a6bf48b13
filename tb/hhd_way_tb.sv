// Heavy way testbench

`timescale 1ns/1ps

module hhd_way_tb;

  import hhd_model_pkg::*;

  localparam int VOTE_MAX = 16777215;
  localparam longint WAIT_LIMIT = 5000;
  localparam int WALK_STEPS = 128;
  localparam int WALK_THRESHOLD = 1000000;
  localparam int STARVE_CYCLES = 2000;

  // Cycles of a walk outside its steps: one from the THRESHOLD write or the
  // traffic's end to the first grant, three from a grant to its test, one
  // for the pending flag, two for the steps granted behind the last one to
  // drain before way_quiet, and one for the last update ahead of an idle lane
  localparam int WALK_PIPELINE = 8;

  typedef struct {
    bit        live;
    bit        carried;
    bit [63:0] key;
    int        positive;
    int        negative;
    bit        evicted;
    bit        reported;
  } bucket_t;

  typedef struct {
    bit [63:0] key;
    int        count;
    bit        epoch;
  } candidate_t;

  typedef struct {
    bit [127:0] data;
    bit         error;
  } read_t;

  typedef struct {
    bit [127:0] data;
    int         bucket;
    string      what;
  } read_expected_t;

  typedef struct {
    longint    drive_cycle;
    bit [63:0] key;
    int        positive;
  } history_t;

  logic         clk;
  logic         rst_sync_n;
  logic         epoch;
  logic         interval_start;
  logic [23:0]  threshold;
  logic         walk_all;
  logic         in_valid;
  logic [63:0]  in_key;
  logic [23:0]  in_count;
  logic         in_epoch;
  wire          out_valid;
  wire  [63:0]  out_key;
  wire  [23:0]  out_count;
  wire          out_epoch;
  wire          out_owed;
  wire          report_valid;
  wire  [63:0]  report_key;
  wire  [23:0]  report_count;
  wire  [2:0]   report_way;
  wire          report_take;
  wire          report_deferred;
  wire          way_settled;
  wire          way_quiet;
  logic         entry_read_start;
  logic [7:0]   entry_read_bucket;
  wire          entry_read_done;
  wire          entry_read_error;
  wire  [127:0] entry_read_data;
  logic         take_enable;

  hhd_way #(
    .WAY_INDEX (3'd0)
  ) dut (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (1'b0),
    .epoch             (epoch),
    .interval_start    (interval_start),
    .threshold         (threshold),
    .walk_all          (walk_all),
    .in_valid          (in_valid),
    .in_key            (in_key),
    .in_count          (in_count),
    .in_epoch          (in_epoch),
    .in_owed           (1'b0),
    .out_valid         (out_valid),
    .out_key           (out_key),
    .out_count         (out_count),
    .out_epoch         (out_epoch),
    .out_owed          (out_owed),
    .report_valid      (report_valid),
    .report_key        (report_key),
    .report_count      (report_count),
    .report_way        (report_way),
    .report_take       (report_take),
    .report_deferred   (report_deferred),
    .way_settled       (way_settled),
    .way_quiet         (way_quiet),
    .entry_read_start  (entry_read_start),
    .entry_read_bucket (entry_read_bucket),
    .entry_read_done   (entry_read_done),
    .entry_read_error  (entry_read_error),
    .entry_read_data   (entry_read_data)
  );

  // The partition takes the buffer whenever its queue has room
  assign report_take = report_valid & take_enable;

  hhd_ref_model   model;
  bucket_t        expected [256];
  candidate_t     passed_seen [$];
  candidate_t     passed_expected [$];
  candidate_t     reports_seen [$];
  longint         report_cycles [$];
  candidate_t     reports_expected [$];
  read_t          reads_seen [$];
  read_expected_t reads_expected [$];
  history_t       flow_history [$];
  bit [63:0]      flow_keys [$];
  int             flow_step;
  bit [1:0]       carry_halves;
  longint         walk_tests [2];
  int             deferred_seen;
  int             errors;
  longint         cycle;
  bit [63:0]      random_state;

  task automatic fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endtask

  function automatic int sat24(longint value);
    return value > VOTE_MAX ? VOTE_MAX : int'(value);
  endfunction

  // Clock and watchdog
  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  initial begin
    cycle = 0;
    wait (cycle >= 400000);
    $display("ERROR [cycle %0d] watchdog expired", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Collect candidates passed on, reports, deferrals, entry reads and walk tests
  always @(posedge clk) begin
    candidate_t item;
    read_t      result;
    if (rst_sync_n) begin
      if (out_valid) begin
        item.key = out_key;
        item.count = out_count;
        item.epoch = out_epoch;
        passed_seen.push_back(item);
        if (out_owed) fail($sformatf("key %016h passed on with out_owed high", out_key));
      end

      if (report_valid && report_take) begin
        item.key = report_key;
        item.count = report_count;
        item.epoch = 1'b0;
        reports_seen.push_back(item);
        report_cycles.push_back(cycle);
        if (report_way != 3'd0) fail($sformatf("report from way %0d", report_way));
      end

      if (report_deferred) deferred_seen++;

      if (entry_read_done) begin
        result.data = entry_read_data;
        result.error = entry_read_error;
        reads_seen.push_back(result);
      end

      if (dut.entry3_walk) walk_tests[dut.entry3_index[7]]++;
    end
    cycle++;
  end

  // A key whose way-0 bucket is given
  task automatic key_in(input bit [7:0] bucket, output bit [63:0] key);
    bit ok;
    model.constraints_clear();
    model.constrain_bits(0, 0, 8, {8'd0, bucket});
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    ok = model.solve_key(random_state, key);
    if (!ok || model.bucket_of(0, key) != bucket) fail($sformatf("no key for bucket %0d", bucket));
  endtask

  // Bucket model: report test and entry image
  function automatic bit due(int bucket);
    return (expected[bucket].live || expected[bucket].carried) && threshold != 0 &&
           expected[bucket].positive >= int'(threshold) && !expected[bucket].reported;
  endfunction

  function automatic bit [127:0] image_of(int bucket);
    if (!expected[bucket].live) return 128'd0;
    return {1'b1, 13'd0, expected[bucket].reported, expected[bucket].evicted, 24'(expected[bucket].negative),
            24'(expected[bucket].positive), expected[bucket].key};
  endfunction

  task automatic expect_report(int bucket);
    candidate_t item;
    item.key = expected[bucket].key;
    item.count = expected[bucket].positive;
    item.epoch = 1'b0;
    reports_expected.push_back(item);
    expected[bucket].reported = 1'b1;
  endtask

  // Candidate through the interface guide's rules, in arrival order. A busy
  // buffer is given only where the test holds it full.
  task automatic expect_candidate(bit [63:0] key, int count, bit busy = 1'b0);
    int         bucket;
    int         votes;
    bit         loaded;
    candidate_t item;
    bucket = model.bucket_of(0, key);
    item.epoch = epoch;
    loaded = busy;

    // Carried entry: its report first, or kept whole with the buffer busy
    if (expected[bucket].carried) begin
      if (due(bucket)) begin
        if (busy) begin
          item.key = key;
          item.count = count;
          passed_expected.push_back(item);
          return;
        end
        expect_report(bucket);
        loaded = 1'b1;
      end
      expected[bucket].carried = 1'b0;
      expected[bucket].live = 1'b0;
    end

    // Place, hit or miss
    if (!expected[bucket].live) begin
      expected[bucket] = '{1'b1, 1'b0, key, count, 0, 1'b0, 1'b0};
    end else if (expected[bucket].key == key) begin
      expected[bucket].positive = sat24(longint'(expected[bucket].positive) + count);
    end else begin
      votes = sat24(longint'(expected[bucket].negative) + count);
      if (longint'(votes) >= 8 * longint'(expected[bucket].positive)) begin
        item.key = expected[bucket].key;
        item.count = expected[bucket].positive;
        passed_expected.push_back(item);
        expected[bucket] = '{1'b1, 1'b0, key, count, 0, 1'b1, 1'b0};
      end else begin
        expected[bucket].negative = votes;
        item.key = key;
        item.count = count;
        passed_expected.push_back(item);
      end
    end

    // Report test on the bucket as the update leaves it; a deferred one waits for the walk
    if (due(bucket) && !loaded) expect_report(bucket);
  endtask

  // Interval start: entries of a half whose walk goes on are carried, the rest empty
  task automatic model_interval(bit [1:0] halves);
    for (int bucket = 0; bucket < 256; bucket++) begin
      if ((expected[bucket].live || expected[bucket].carried) && halves[bucket >> 7]) begin
        expected[bucket].carried = 1'b1;
      end else begin
        expected[bucket].carried = 1'b0;
      end
      expected[bucket].live = 1'b0;
    end
  endtask

  // Reports of the walk, then the end of every lap
  task automatic expect_walk_reports();
    for (int bucket = 0; bucket < 256; bucket++) begin
      if (due(bucket)) expect_report(bucket);
    end
  endtask

  task automatic expect_half_reports(int half);
    for (int bucket = half * 128; bucket < half * 128 + 128; bucket++) begin
      if (due(bucket)) expect_report(bucket);
    end
  endtask

  task automatic model_walk_end();
    for (int bucket = 0; bucket < 256; bucket++) expected[bucket].carried = 1'b0;
  endtask

  // Next cycle: end the one-cycle controls, and flip the epoch after a start
  task automatic next_cycle();
    @(negedge clk);
    walk_all = 1'b0;
    entry_read_start = 1'b0;
    if (interval_start) begin
      interval_start = 1'b0;
      epoch = ~epoch;
      model_interval(carry_halves);
    end
  endtask

  // Drive one update or none in this cycle
  task automatic put(bit valid, bit [63:0] key = 64'd0, int count = 0, bit busy = 1'b0);
    history_t entry;
    in_valid = valid;
    in_key = key;
    in_count = 24'(count);
    in_epoch = epoch;
    if (valid) begin
      expect_candidate(key, count, busy);
      entry.drive_cycle = cycle;
      entry.key = key;
      entry.positive = expected[model.bucket_of(0, key)].positive;
      flow_history.push_back(entry);
    end
  endtask

  // Next key of the rotation, with count 1, 2 or 3
  task automatic put_flow();
    put(1'b1, flow_keys[flow_step % flow_keys.size()], 1 + flow_step % 3);
    flow_step++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      put(1'b0);
    end
  endtask

  // Drive one candidate, then the given idle cycles
  task automatic send(bit [63:0] key, int count, int idle_cycles);
    next_cycle();
    put(1'b1, key, count);
    idle(1 + idle_cycles);
  endtask

  // Entry read in this cycle, checked against the model as it stands
  task automatic start_read(bit [7:0] bucket, string what);
    read_expected_t item;
    entry_read_start = 1'b1;
    entry_read_bucket = bucket;
    item.data = image_of(bucket);
    item.bucket = bucket;
    item.what = what;
    reads_expected.push_back(item);
  endtask

  // Compare the entry reads that have finished, in order
  task automatic check_reads(bit quiet = 1'b0);
    read_t          result;
    read_expected_t want;
    while (reads_seen.size() > 0 && reads_expected.size() > 0) begin
      result = reads_seen.pop_front();
      want = reads_expected.pop_front();
      if (!quiet) begin
        $display("[cycle %0d] %s: bucket %0d key %016h positive %0d negative %0d evicted %0d reported %0d live %0d",
                 cycle, want.what, want.bucket, result.data[63:0], result.data[87:64], result.data[111:88],
                 result.data[112], result.data[113], result.data[127]);
      end
      if (result.error) fail($sformatf("%s: entry read of bucket %0d timed out", want.what, want.bucket));
      if (result.data != want.data) begin
        fail($sformatf("%s: bucket %0d reads key %016h positive %0d negative %0d flags %0d%0d live %0d, expected key %016h positive %0d negative %0d flags %0d%0d live %0d",
                       want.what, want.bucket, result.data[63:0], result.data[87:64], result.data[111:88],
                       result.data[113], result.data[112], result.data[127], want.data[63:0], want.data[87:64],
                       want.data[111:88], want.data[113], want.data[112], want.data[127]));
      end
    end
  endtask

  // Entry read with the lanes idle
  task automatic check_bucket(bit [7:0] bucket, string what, bit quiet = 1'b0);
    longint start;
    next_cycle();
    start_read(bucket, what);
    put(1'b0);
    start = cycle;
    while (reads_seen.size() < reads_expected.size()) begin
      idle(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: entry read of bucket %0d never finished", what, bucket));
        reads_expected.delete();
        return;
      end
    end
    check_reads(quiet);
  endtask

  // Candidates passed on in order
  task automatic check_passed(string what);
    if (passed_seen.size() != passed_expected.size()) begin
      fail($sformatf("%s: %0d candidates passed on, expected %0d", what, passed_seen.size(), passed_expected.size()));
    end
    for (int index = 0; index < passed_seen.size() && index < passed_expected.size(); index++) begin
      if (passed_seen[index] != passed_expected[index]) begin
        fail($sformatf("%s: candidate %0d passed on as key %016h count %0d epoch %0d, expected key %016h count %0d epoch %0d",
                       what, index, passed_seen[index].key, passed_seen[index].count, passed_seen[index].epoch,
                       passed_expected[index].key, passed_expected[index].count, passed_expected[index].epoch));
      end
    end
  endtask

  // Candidates passed on and reports, in order
  task automatic check_streams(string what);
    idle(10);
    check_passed(what);
    if (reports_seen.size() != reports_expected.size()) begin
      fail($sformatf("%s: %0d reports, expected %0d", what, reports_seen.size(), reports_expected.size()));
    end
    for (int index = 0; index < reports_seen.size() && index < reports_expected.size(); index++) begin
      if (reports_seen[index] != reports_expected[index]) begin
        fail($sformatf("%s: report %0d has key %016h count %0d, expected key %016h count %0d", what, index,
                       reports_seen[index].key, reports_seen[index].count, reports_expected[index].key,
                       reports_expected[index].count));
      end
    end
    $display("[cycle %0d] %s: %0d candidates passed on and %0d reports as expected", cycle, what, passed_seen.size(),
             reports_seen.size());
  endtask

  // Cycle count, or none
  function automatic string figure(longint value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  // Candidates passed on in order, and each expected report seen exactly once
  task automatic check_walk_streams(string what);
    bit used [$];
    bit found;
    int errors_before;
    idle(10);
    errors_before = errors;
    check_passed(what);

    // Match each expected report to one report seen
    used.delete();
    for (int seen = 0; seen < reports_seen.size(); seen++) used.push_back(1'b0);
    for (int index = 0; index < reports_expected.size(); index++) begin
      found = 1'b0;
      for (int seen = 0; seen < reports_seen.size() && !found; seen++) begin
        if (!used[seen] && reports_seen[seen] == reports_expected[index]) begin
          used[seen] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: no report of key %016h count %0d (bucket %0d)", what, reports_expected[index].key,
                       reports_expected[index].count, model.bucket_of(0, reports_expected[index].key)));
      end
    end
    for (int seen = 0; seen < reports_seen.size(); seen++) begin
      if (!used[seen]) begin
        fail($sformatf("%s: report of key %016h count %0d (bucket %0d) at cycle %0d is a second report or was not due",
                       what, reports_seen[seen].key, reports_seen[seen].count, model.bucket_of(0, reports_seen[seen].key),
                       report_cycles[seen]));
      end
    end
    if (errors == errors_before) begin
      $display("[cycle %0d] %s: %0d candidates passed on and %0d reports as expected", cycle, what, passed_seen.size(),
               reports_seen.size());
    end
  endtask

  // Wait for both walks to end and the way to go quiet
  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!way_quiet) begin
      idle(1);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: way_quiet still low %0d cycles on", what, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // THRESHOLD write: the new value and its walk in one cycle
  task automatic write_threshold(int value);
    next_cycle();
    threshold = 24'(value);
    walk_all = 1'b1;
    put(1'b0);
    idle(1);
  endtask

  // Reset the way and the model between cases
  task automatic reset_way();
    rst_sync_n = 1'b0;
    epoch = 1'b0;
    interval_start = 1'b0;
    threshold = 24'd0;
    walk_all = 1'b0;
    in_valid = 1'b0;
    in_key = 64'd0;
    in_count = 24'd0;
    in_epoch = 1'b0;
    take_enable = 1'b1;
    entry_read_start = 1'b0;
    entry_read_bucket = 8'd0;
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int bucket = 0; bucket < 256; bucket++) expected[bucket] = '{1'b0, 1'b0, 64'd0, 0, 0, 1'b0, 1'b0};
    passed_seen.delete();
    passed_expected.delete();
    reports_seen.delete();
    report_cycles.delete();
    reports_expected.delete();
    reads_seen.delete();
    reads_expected.delete();
    flow_history.delete();
    flow_keys.delete();
    flow_step = 0;
    walk_tests[0] = 0;
    walk_tests[1] = 0;
    deferred_seen = 0;
  endtask

  // One entry with reports disabled, checked by an entry read
  task automatic entry_at(int bucket, int votes, string what, output bit [63:0] key);
    key_in(8'(bucket), key);
    send(key, votes, 6);
    check_bucket(8'(bucket), what);
  endtask

  // Six entries of one half with reports disabled: four at or above
  // WALK_THRESHOLD (one by two hits, one with negative votes) and two below.
  // Offsets come in that order.
  task automatic fill_entries(int half, int offsets [$], string what, output bit [63:0] keys [$]);
    bit [63:0] key;
    bit [63:0] other;
    int        bucket;
    $display("[cycle %0d] %s: entries of half %0d", cycle, what, half);
    keys.delete();
    for (int index = 0; index < 6; index++) begin
      bucket = half * 128 + offsets[index];
      key_in(8'(bucket), key);
      case (index)
        0: send(key, 1500000, 6);
        1: begin
          send(key, 700000, 6);
          send(key, 800000, 6);
        end
        2: begin
          send(key, 1200000, 6);
          key_in(8'(bucket), other);
          send(other, 100, 6);
        end
        3: send(key, WALK_THRESHOLD, 6);
        4: send(key, 500, 6);
        default: send(key, WALK_THRESHOLD - 1, 6);
      endcase
      keys.push_back(key);
      check_bucket(8'(bucket), $sformatf("%s: entry", what));
    end
  endtask

  // Reports seen since the given index whose bucket is in the given half
  function automatic int reports_of_half(int half, int from);
    int total;
    total = 0;
    for (int seen = from; seen < reports_seen.size(); seen++) begin
      if (model.bucket_of(0, reports_seen[seen].key) >> 7 == half) total++;
    end
    return total;
  endfunction

  // Keys of a rotation, one bucket each, at the given offsets of one half
  task automatic rotation_keys(int half, int offsets [$]);
    bit [63:0] key;
    flow_keys.delete();
    foreach (offsets[index]) begin
      key_in(8'(half * 128 + offsets[index]), key);
      flow_keys.push_back(key);
    end
    flow_step = 0;
  endtask

  // One key, or two or three keys rotating, at line rate in one half across
  // a THRESHOLD write. From the fourth update on, each update's bucket has a
  // write in flight, so it takes the bypass and leaves its half's read to
  // the walk. Both halves then step in turn, one step a cycle, and the two
  // laps take 2 x 128 cycles. Each report loaded leaves the buffer full for
  // the next cycle, in which no step is granted, so the walk ends within
  // 2 x 128 + R + WALK_PIPELINE cycles of the write for R reports (the walk's
  // and the due key's own).
  // The entries are spaced so that no two due entries meet at the test stage
  // in consecutive cycles, which would defer one and restart its lap. With
  // flow_miss the first key misses an entry one vote below the value in its
  // bucket, so it is passed on in every cycle and can never be due.
  task automatic flows_across_write(int half, int key_count, bit flow_due, bit flow_miss, string what);
    bit [63:0] entries [$];
    bit [63:0] other_entries [$];
    bit [63:0] flow;
    bit [63:0] incumbent;
    int        offsets [$];
    int        other_offsets [$];
    int        flow_offsets [$];
    int        other;
    int        reports_before;
    int        walk_reports;
    int        flow_reports;
    longint    write_cycle;
    longint    clear [2];
    longint    quiet;
    longint    bound;
    longint    elapsed;
    longint    tests_before [2];
    string     variant;

    reset_way();
    other = 1 - half;
    variant = "";
    if (flow_due) variant = ", the first key due at the new value";
    if (flow_miss) variant = ", the first key missing an entry one vote below the value";
    $display("[cycle %0d] %s: %0d key(s) at line rate in half %0d across a THRESHOLD write%s", cycle, what, key_count,
             half, variant);

    // Entries of both halves; E is the first entry of the flows' half
    offsets = {10, 42, 74, 106, 26, 90};
    other_offsets = {20, 52, 84, 116, 36, 100};
    fill_entries(half, offsets, what, entries);
    fill_entries(other, other_offsets, what, other_entries);
    $display("[cycle %0d] %s: idle due entry E in bucket %0d, key %016h", cycle, what, half * 128 + offsets[0],
             entries[0]);

    // Flow keys, the first one due at the new value when asked
    flow_offsets = {5, 60, 61};
    while (flow_offsets.size() > key_count) void'(flow_offsets.pop_back());
    rotation_keys(half, flow_offsets);
    if (flow_due) send(flow_keys[0], 1100000, 6);
    if (flow_miss) begin
      key_in(8'(half * 128 + flow_offsets[0]), incumbent);
      send(incumbent, WALK_THRESHOLD - 1, 6);
      check_bucket(8'(half * 128 + flow_offsets[0]), $sformatf("%s: entry missed by the flow", what));
    end

    // Line rate, with the write after 10 cycles
    reports_before = reports_seen.size();
    tests_before[0] = walk_tests[0];
    tests_before[1] = walk_tests[1];
    repeat (10) begin
      next_cycle();
      put_flow();
    end
    next_cycle();
    threshold = 24'(WALK_THRESHOLD);
    walk_all = 1'b1;
    put_flow();
    write_cycle = cycle;

    // Count the reports ahead, for the bound
    walk_reports = flow_due ? 1 : 0;
    for (int bucket = 0; bucket < 256; bucket++) begin
      if (due(bucket)) walk_reports++;
    end
    bound = 2 * WALK_STEPS + walk_reports + WALK_PIPELINE;

    // Run until the way has been quiet for 40 cycles, or past the bound
    clear[0] = -1;
    clear[1] = -1;
    quiet = -1;
    forever begin
      next_cycle();
      put_flow();
      elapsed = cycle - write_cycle;
      if (clear[0] < 0 && !dut.walk_pending0) clear[0] = elapsed;
      if (clear[1] < 0 && !dut.walk_pending1) clear[1] = elapsed;
      if (quiet < 0 && way_quiet) quiet = elapsed;
      if (quiet >= 0 && elapsed >= quiet + 40) break;
      if (quiet < 0 && elapsed > bound + 40) break;
    end
    $display("[cycle %0d] %s: walks end %s (half 0) and %s (half 1) cycles after the write, way_quiet after %s, bound %0d for %0d reports",
             cycle, what, figure(clear[0]), figure(clear[1]), figure(quiet), bound, walk_reports);
    $display("[cycle %0d] %s: %0d steps of half 0 and %0d of half 1 tested", cycle, what,
             walk_tests[0] - tests_before[0], walk_tests[1] - tests_before[1]);
    if (quiet < 0 || quiet > bound) begin
      fail($sformatf("%s: the way was not quiet within %0d cycles of the THRESHOLD write (walks end %s and %s, quiet %s)",
                     what, bound, figure(clear[0]), figure(clear[1]), figure(quiet)));
    end

    // Stop, then drain
    next_cycle();
    put(1'b0);
    wait_quiet(what);
    idle(8);

    // The due flow reports once, with its votes after one update near the write
    if (flow_due) begin
      flow = flow_keys[0];
      for (int index = reports_expected.size() - 1; index >= 0; index--) begin
        if (reports_expected[index].key == flow) reports_expected.delete(index);
      end
      flow_reports = 0;
      for (int seen = reports_seen.size() - 1; seen >= 0; seen--) begin
        if (reports_seen[seen].key == flow) begin
          bit near;
          flow_reports++;
          near = 1'b0;
          foreach (flow_history[index]) begin
            if (flow_history[index].key == flow && flow_history[index].positive == reports_seen[seen].count &&
                flow_history[index].drive_cycle >= write_cycle - 4 && flow_history[index].drive_cycle <= write_cycle + 4) begin
              near = 1'b1;
            end
          end
          $display("[cycle %0d] %s: due flow reported with count %0d at cycle %0d", cycle, what,
                   reports_seen[seen].count, report_cycles[seen]);
          if (!near) begin
            fail($sformatf("%s: due flow reported with count %0d, not its votes after an update within 4 cycles of the write",
                           what, reports_seen[seen].count));
          end
          reports_seen.delete(seen);
          report_cycles.delete(seen);
        end
      end
      if (flow_reports != 1) fail($sformatf("%s: the due flow was reported %0d times", what, flow_reports));
    end

    // Reports, votes and entries
    expect_walk_reports();
    for (int index = 0; index < flow_keys.size(); index++) begin
      check_bucket(model.bucket_of(0, flow_keys[index]), $sformatf("%s: flow key %0d", what, index));
    end
    for (int index = 0; index < 6; index++) begin
      check_bucket(8'(half * 128 + offsets[index]), $sformatf("%s: entry", what));
      check_bucket(8'(other * 128 + other_offsets[index]), $sformatf("%s: entry", what));
    end
    check_walk_streams(what);
  endtask

  // Four or five keys rotating in distinct buckets of one half. No update
  // takes the bypass, so every update reads its half, and that half's walk
  // makes no step while they run. Two of the keys miss idle entries, one due
  // and one below the value, and are passed on in every cycle. The due one is
  // reported by the first of those misses that finds the buffer empty. The
  // other half's walk runs alone, one step a cycle, and ends within
  // 128 + R + WALK_PIPELINE cycles of the write. Once the traffic stops, the
  // starved half's walk runs alone too and ends within the same bound of it.
  // With near_miss the second miss is on the entry one vote below the value,
  // else on the entry of 500 votes.
  task automatic starved_walk(int half, int key_count, bit near_miss, string what);
    bit [63:0] entries [$];
    bit [63:0] other_entries [$];
    bit [63:0] key;
    int        offsets [$];
    int        other_offsets [$];
    int        flow_offsets [$];
    int        other;
    int        reports_other;
    int        reports_half;
    int        first_report;
    longint    write_cycle;
    longint    stop_cycle;
    longint    other_clear;
    longint    quiet;
    longint    elapsed;
    longint    tests_before;
    longint    bound;
    bit        quiet_seen;

    reset_way();
    other = 1 - half;
    $display("[cycle %0d] %s: %0d keys rotating in distinct buckets of half %0d across a THRESHOLD write, one missing the entry of %0d votes",
             cycle, what, key_count, half, near_miss ? WALK_THRESHOLD - 1 : 500);

    // Entries of both halves
    offsets = {10, 42, 74, 106, 26, 90};
    other_offsets = {20, 52, 84, 116, 36, 100};
    fill_entries(half, offsets, what, entries);
    fill_entries(other, other_offsets, what, other_entries);

    // Two new buckets, a miss on the due entry with negative votes, a miss
    // on the entry just below the value, and a fifth bucket when asked
    flow_offsets = {5, 60, 120};
    rotation_keys(half, flow_offsets);
    void'(flow_keys.pop_back());
    key_in(8'(half * 128 + offsets[2]), key);
    flow_keys.push_back(key);
    key_in(8'(half * 128 + offsets[near_miss ? 5 : 4]), key);
    flow_keys.push_back(key);
    if (key_count > 4) begin
      key_in(8'(half * 128 + flow_offsets[2]), key);
      flow_keys.push_back(key);
    end

    // Traffic, with the write after 10 cycles
    repeat (10) begin
      next_cycle();
      put_flow();
    end
    next_cycle();
    threshold = 24'(WALK_THRESHOLD);
    walk_all = 1'b1;
    put_flow();
    write_cycle = cycle;
    first_report = reports_seen.size();
    tests_before = walk_tests[half];
    reports_other = 0;
    for (int bucket = other * 128; bucket < other * 128 + 128; bucket++) begin
      if (due(bucket)) reports_other++;
    end
    bound = WALK_STEPS + reports_other + WALK_PIPELINE;

    // The starved half makes no step and the way is never quiet
    other_clear = -1;
    quiet_seen = 1'b0;
    for (int step = 0; step < STARVE_CYCLES; step++) begin
      next_cycle();
      put_flow();
      elapsed = cycle - write_cycle;
      if (other_clear < 0 && !(other == 0 ? dut.walk_pending0 : dut.walk_pending1)) other_clear = elapsed;
      if (elapsed > 2 && way_quiet) quiet_seen = 1'b1;
    end
    stop_cycle = cycle;
    next_cycle();
    put(1'b0);
    reports_half = reports_of_half(half, first_report);
    $display("[cycle %0d] %s: after %0d cycles of traffic, %0d steps of half %0d tested, %0d reports of half %0d, other half's walk ended after %s cycles (bound %0d)",
             cycle, what, STARVE_CYCLES, walk_tests[half] - tests_before, half, reports_half, half, figure(other_clear),
             bound);
    if (walk_tests[half] != tests_before) begin
      fail($sformatf("%s: the walk of half %0d tested %0d buckets while every update read that half", what, half,
                     walk_tests[half] - tests_before));
    end
    if (quiet_seen) fail($sformatf("%s: way_quiet high while the walk of half %0d was starved", what, half));
    if (reports_half != 1) begin
      fail($sformatf("%s: %0d reports of half %0d while the walk was starved, expected 1 (the missed due entry)", what,
                     reports_half, half));
    end
    for (int seen = first_report; seen < reports_seen.size(); seen++) begin
      if (model.bucket_of(0, reports_seen[seen].key) >> 7 == half &&
          (reports_seen[seen].key != entries[2] || reports_seen[seen].count != 1200000)) begin
        fail($sformatf("%s: report of key %016h count %0d from half %0d while its walk was starved, expected only the missed due entry %016h",
                       what, reports_seen[seen].key, reports_seen[seen].count, half, entries[2]));
      end
    end
    if (other_clear < 0 || other_clear > bound) begin
      fail($sformatf("%s: the walk of half %0d ended after %s cycles, bound %0d", what, other, figure(other_clear),
                     bound));
    end

    // Once the traffic stops, the starved half walks alone
    reports_half = 0;
    for (int bucket = half * 128; bucket < half * 128 + 128; bucket++) begin
      if (due(bucket)) reports_half++;
    end
    bound = WALK_STEPS + reports_half + WALK_PIPELINE;
    quiet = -1;
    while (quiet < 0 && cycle - stop_cycle <= bound + 40) begin
      idle(1);
      if (way_quiet) quiet = cycle - stop_cycle;
    end
    $display("[cycle %0d] %s: way_quiet %s cycles after the traffic stopped, bound %0d for %0d walk reports", cycle,
             what, figure(quiet), bound, reports_half);
    if (quiet < 0 || quiet > bound) fail($sformatf("%s: way_quiet not within %0d cycles of the traffic's end", what, bound));
    wait_quiet(what);

    // Reports, votes and entries
    expect_walk_reports();
    for (int index = 0; index < flow_keys.size(); index++) begin
      check_bucket(model.bucket_of(0, flow_keys[index]), $sformatf("%s: flow key %0d", what, index));
    end
    for (int index = 0; index < 6; index++) begin
      check_bucket(8'(half * 128 + offsets[index]), $sformatf("%s: entry", what));
      check_bucket(8'(other * 128 + other_offsets[index]), $sformatf("%s: entry", what));
    end
    check_walk_streams(what);
  endtask

  // Wait with the rotation running until the given read results are in
  task automatic flows_until_reads(string what);
    longint start;
    start = cycle;
    while (reads_seen.size() < reads_expected.size()) begin
      next_cycle();
      put_flow();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: entry read never finished under traffic", what));
        reads_expected.delete();
        return;
      end
    end
    check_reads();
  endtask

  // Entries carried across an interval start while the walk of their half
  // is starved. An entry read in an idle cycle of the traffic sees them
  // empty, an update that reaches a due one with the buffer empty reports it
  // and takes the bucket, and one that reaches a due one with the buffer
  // held full passes on unchanged and leaves the entry to the walk.
  task automatic carried_entries(int half, string what);
    bit [63:0] key;
    bit [63:0] entry_e;
    bit [63:0] entry_f;
    bit [63:0] entry_g;
    bit [63:0] entry_c;
    bit [63:0] other_due;
    bit [63:0] other_below;
    bit [63:0] fresh_f;
    bit [63:0] fresh_g;
    int        bucket_e;
    int        bucket_f;
    int        bucket_g;
    int        bucket_c;
    int        other;
    int        first_report;
    int        deferred_before;
    int        reports_half;
    longint    write_cycle;
    longint    stop_cycle;
    longint    start;
    longint    quiet;
    longint    tests_before;
    longint    bound;
    int        flow_offsets [$];

    reset_way();
    other = 1 - half;
    bucket_e = half * 128 + 12;
    bucket_f = half * 128 + 50;
    bucket_g = half * 128 + 88;
    bucket_c = half * 128 + 110;
    $display("[cycle %0d] %s: carried entries in half %0d, E bucket %0d, F bucket %0d, G bucket %0d, C bucket %0d", cycle,
             what, half, bucket_e, bucket_f, bucket_g, bucket_c);

    // Idle entries: E, F and G due at the new value, C just below, and one of each in the other half
    entry_at(bucket_e, 1500000, $sformatf("%s: entry E", what), entry_e);
    entry_at(bucket_f, 1200000, $sformatf("%s: entry F", what), entry_f);
    entry_at(bucket_g, WALK_THRESHOLD, $sformatf("%s: entry G", what), entry_g);
    entry_at(bucket_c, WALK_THRESHOLD - 1, $sformatf("%s: entry C", what), entry_c);
    entry_at(other * 128 + 30, 1500000, $sformatf("%s: other half, due", what), other_due);
    entry_at(other * 128 + 70, 500, $sformatf("%s: other half, below", what), other_below);

    // Four keys rotating in distinct buckets, with the write after 10 cycles
    flow_offsets = {5, 31, 67, 101};
    rotation_keys(half, flow_offsets);
    repeat (10) begin
      next_cycle();
      put_flow();
    end
    next_cycle();
    threshold = 24'(WALK_THRESHOLD);
    walk_all = 1'b1;
    put_flow();
    write_cycle = cycle;
    tests_before = walk_tests[half];

    // Run until the other half's walk has ended and its report is taken
    start = cycle;
    while ((other == 0 ? dut.walk_pending0 : dut.walk_pending1) || report_valid || cycle - start < 300) begin
      next_cycle();
      put_flow();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: the walk of half %0d did not end under traffic in half %0d", what, other, half));
        break;
      end
    end
    $display("[cycle %0d] %s: walk of half %0d ended under traffic; way_settled %0d, way_quiet %0d, walk of half %0d pending %0d",
             cycle, what, other, way_settled, way_quiet, half, half == 0 ? dut.walk_pending0 : dut.walk_pending1);
    if (!(half == 0 ? dut.walk_pending0 : dut.walk_pending1)) fail($sformatf("%s: no walk pending in half %0d", what, half));
    if (way_quiet) fail($sformatf("%s: way_quiet high with the walk of half %0d pending", what, half));
    expect_half_reports(other);

    // Interval start in the cycle after a settled one, as the partition does
    start = cycle;
    while (!way_settled) begin
      next_cycle();
      put_flow();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: way_settled never high under traffic", what));
        break;
      end
    end
    next_cycle();
    interval_start = 1'b1;
    carry_halves = 2'b00;
    carry_halves[half] = 1'b1;
    put_flow();
    $display("[cycle %0d] %s: interval start with the walk of half %0d pending", cycle, what, half);
    first_report = reports_seen.size();
    deferred_before = deferred_seen;
    repeat (20) begin
      next_cycle();
      put_flow();
    end

    // Entry reads in idle cycles of the traffic: E and the other half's entry read as empty
    next_cycle();
    start_read(8'(bucket_e), $sformatf("%s: carried E under traffic", what));
    put(1'b0);
    repeat (6) begin
      next_cycle();
      put_flow();
    end
    next_cycle();
    start_read(8'(other * 128 + 30), $sformatf("%s: other half after the start", what));
    put(1'b0);
    flows_until_reads(what);
    repeat (20) begin
      next_cycle();
      put_flow();
    end
    if (reports_seen.size() != first_report) fail($sformatf("%s: %0d reports before any update reached a carried entry", what,
                                                            reports_seen.size() - first_report));

    // An update reaches F with the buffer empty: F's report first, then the
    // update takes the bucket, and its own report at the new value is deferred.
    // The buffer is then held full.
    take_enable = 1'b0;
    key_in(8'(bucket_f), fresh_f);
    if (report_valid) fail($sformatf("%s: buffer busy before the update of F", what));
    next_cycle();
    put(1'b1, fresh_f, WALK_THRESHOLD + 5000);
    repeat (20) begin
      next_cycle();
      put_flow();
    end
    if (!report_valid || report_key != entry_f || report_count != 24'd1200000) begin
      fail($sformatf("%s: buffer holds valid %0d key %016h count %0d after the update of F, expected key %016h count 1200000",
                     what, report_valid, report_key, report_count, entry_f));
    end
    if (deferred_seen - deferred_before != 1) begin
      fail($sformatf("%s: %0d deferrals after the update of F, expected 1 (its own report)", what,
                     deferred_seen - deferred_before));
    end
    next_cycle();
    start_read(8'(bucket_f), $sformatf("%s: F after its update", what));
    put(1'b0);
    flows_until_reads(what);

    // An update reaches G with the buffer full: it passes on unchanged, and G stays carried
    key_in(8'(bucket_g), fresh_g);
    next_cycle();
    put(1'b1, fresh_g, 7, 1'b1);
    repeat (20) begin
      next_cycle();
      put_flow();
    end
    if (deferred_seen - deferred_before != 2) begin
      fail($sformatf("%s: %0d deferrals after the update of G, expected 2", what, deferred_seen - deferred_before));
    end
    next_cycle();
    start_read(8'(bucket_g), $sformatf("%s: carried G after its update", what));
    put(1'b0);
    flows_until_reads(what);

    // Release the buffer; the starved walk still makes no step
    take_enable = 1'b1;
    repeat (40) begin
      next_cycle();
      put_flow();
    end
    stop_cycle = cycle;
    next_cycle();
    put(1'b0);
    reports_half = reports_of_half(half, first_report);
    $display("[cycle %0d] %s: %0d steps of half %0d tested under traffic, %0d reports of half %0d since the start", cycle,
             what, walk_tests[half] - tests_before, half, reports_half, half);
    if (walk_tests[half] != tests_before) begin
      fail($sformatf("%s: the walk of half %0d tested %0d buckets under traffic", what, half,
                     walk_tests[half] - tests_before));
    end
    if (reports_half != 1) fail($sformatf("%s: %0d reports of half %0d under traffic, expected F's", what, reports_half,
                                          half));

    // With the traffic stopped, the walk reports E, G and F's new entry and ends
    reports_half = 0;
    for (int bucket = half * 128; bucket < half * 128 + 128; bucket++) begin
      if (due(bucket)) reports_half++;
    end
    bound = WALK_STEPS + reports_half + WALK_PIPELINE;
    quiet = -1;
    while (quiet < 0 && cycle - stop_cycle <= bound + 40) begin
      idle(1);
      if (way_quiet) quiet = cycle - stop_cycle;
    end
    $display("[cycle %0d] %s: way_quiet %s cycles after the traffic stopped, bound %0d for %0d walk reports", cycle,
             what, figure(quiet), bound, reports_half);
    if (quiet < 0 || quiet > bound) fail($sformatf("%s: way_quiet not within %0d cycles of the traffic's end", what, bound));
    wait_quiet(what);
    expect_walk_reports();
    model_walk_end();

    // Entries after the walk
    check_bucket(8'(bucket_e), $sformatf("%s: E after the walk", what));
    check_bucket(8'(bucket_f), $sformatf("%s: F after the walk", what));
    check_bucket(8'(bucket_g), $sformatf("%s: G after the walk", what));
    check_bucket(8'(bucket_c), $sformatf("%s: C after the walk", what));
    check_bucket(8'(other * 128 + 30), $sformatf("%s: other half due", what));
    check_bucket(8'(other * 128 + 70), $sformatf("%s: other half below", what));
    for (int index = 0; index < flow_keys.size(); index++) begin
      check_bucket(model.bucket_of(0, flow_keys[index]), $sformatf("%s: flow key %0d", what, index));
    end
    check_walk_streams(what);

    // The walk's end cleared the carried bits: a walk at C's votes reports nothing
    $display("[cycle %0d] %s: THRESHOLD %0d after the walk, no entry left to report", cycle, what, WALK_THRESHOLD - 1);
    write_threshold(WALK_THRESHOLD - 1);
    wait_quiet(what);
    expect_walk_reports();
    check_walk_streams($sformatf("%s: after the carried bits cleared", what));
  endtask

  // One key, then two and three keys rotating, in each half
  task automatic line_rate_test();
    for (int half = 0; half < 2; half++) begin
      flows_across_write(half, 1, 1'b0, 1'b0, $sformatf("half %0d, one key", half));
      flows_across_write(half, 1, 1'b1, 1'b0, $sformatf("half %0d, one due key", half));
      flows_across_write(half, 1, 1'b0, 1'b1, $sformatf("half %0d, one missing key", half));
    end
  endtask

  task automatic rotation_test();
    for (int half = 0; half < 2; half++) begin
      flows_across_write(half, 2, 1'b0, 1'b0, $sformatf("half %0d, two keys", half));
      flows_across_write(half, 3, 1'b0, 1'b0, $sformatf("half %0d, three keys", half));
    end
  endtask

  task automatic starved_test();
    for (int half = 0; half < 2; half++) begin
      starved_walk(half, 4, 1'b0, $sformatf("half %0d, four keys", half));
      starved_walk(half, 4, 1'b1, $sformatf("half %0d, four keys, near miss", half));
      starved_walk(half, 5, 1'b1, $sformatf("half %0d, five keys, near miss", half));
    end
  endtask

  task automatic carried_test();
    for (int half = 0; half < 2; half++) carried_entries(half, $sformatf("half %0d, carried", half));
  endtask

  // Votes near saturation
  task automatic saturation_test();
    bit [63:0] incumbent;
    bit [63:0] challenger;
    bit [63:0] other;
    bit [63:0] flow;

    // Positive votes saturate at 16,777,215
    $display("[cycle %0d] positive votes to saturation", cycle);
    key_in(8'd10, flow);
    send(flow, 16777000, 6);
    send(flow, 1000, 6);
    check_bucket(8'd10, "hit past the top");
    send(flow, 5, 6);
    check_bucket(8'd10, "hit at the top");

    // Back-to-back hits through the bypass past the top
    $display("[cycle %0d] back-to-back hits past the top", cycle);
    key_in(8'd50, flow);
    next_cycle();
    put(1'b1, flow, 16777200);
    next_cycle();
    put(1'b1, flow, 100);
    next_cycle();
    put(1'b1, flow, 100);
    idle(7);
    check_bucket(8'd50, "bypassed hits past the top");

    // Eviction at 8 x 2,097,151 = 16,777,208 negative votes, and not one vote short
    $display("[cycle %0d] eviction compare at 8 x 2,097,151", cycle);
    key_in(8'd20, incumbent);
    key_in(8'd20, challenger);
    key_in(8'd20, other);
    send(incumbent, 2097151, 6);
    send(challenger, 16777207, 6);
    check_bucket(8'd20, "one vote short of eviction");
    send(other, 1, 6);
    check_bucket(8'd20, "evicted at 16,777,208");

    // An entry of 2,097,152 votes is never evicted, and negative votes saturate
    $display("[cycle %0d] no eviction at 2,097,152 positive votes", cycle);
    key_in(8'd30, incumbent);
    key_in(8'd30, challenger);
    key_in(8'd30, other);
    send(incumbent, 2097152, 6);
    send(challenger, 16777215, 6);
    check_bucket(8'd30, "negative votes at the top");
    send(other, 10, 6);
    check_bucket(8'd30, "negative votes past the top");
    next_cycle();
    put(1'b1, challenger, 16777215);
    next_cycle();
    put(1'b1, other, 16777215);
    idle(7);
    check_bucket(8'd30, "back-to-back misses at the top");
    check_streams("eviction compare");

    // Reports at the top of the threshold's range
    $display("[cycle %0d] threshold 16,777,215", cycle);
    next_cycle();
    threshold = 24'hFFFFFF;
    put(1'b0);
    key_in(8'd40, flow);
    send(flow, 16777214, 6);
    send(flow, 1, 6);
    send(flow, 100, 6);
    check_bucket(8'd40, "reported at the top");
    send(expected[10].key, 1, 6);
    check_bucket(8'd10, "saturated entry reported on its next hit");
    check_streams("threshold at the top");
  endtask

  initial begin
    string test;
    model = new();
    errors = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;

    // Reset with the lanes idle
    reset_way();

    // Test by name
    if (!$value$plusargs("test=%s", test)) test = "saturation";
    $display("[cycle %0d] way bench test %s", cycle, test);
    if (test == "saturation") begin
      saturation_test();
    end else if (test == "line_rate") begin
      line_rate_test();
    end else if (test == "rotation") begin
      rotation_test();
    end else if (test == "starved") begin
      starved_test();
    end else if (test == "carried") begin
      carried_test();
    end else begin
      fail($sformatf("no way bench test named %s", test));
    end

    $display("[cycle %0d] way bench finished with %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
