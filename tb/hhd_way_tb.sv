// Heavy way testbench

`timescale 1ns/1ps

module hhd_way_tb;

  import hhd_model_pkg::*;

  localparam int VOTE_MAX = 16777215;
  localparam longint WAIT_LIMIT = 5000;
  localparam int PASS_LATENCY = 4;
  localparam int WALK_WAIT = 65;
  localparam int WALK_STEPS = 128;
  localparam longint WALK_BOUND = WALK_STEPS * WALK_WAIT + 16;
  localparam int WALK_THRESHOLD = 1000000;

  typedef struct {
    bit        live;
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
    bit [63:0] key;
    int        count;
    bit        epoch;
    bit        pass;
  } update_t;

  typedef struct {
    bit [63:0] key;
    int        count;
    longint    edge_index;
  } stream_t;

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
  logic         in_pass;
  wire          out_valid;
  wire  [63:0]  out_key;
  wire  [23:0]  out_count;
  wire          out_epoch;
  wire          out_owed;
  wire          out_pass;
  wire          report_valid;
  wire  [63:0]  report_key;
  wire  [23:0]  report_count;
  wire  [2:0]   report_way;
  logic         report_take;
  wire          report_deferred;
  wire          way_quiet;
  logic         entry_read_start;
  logic [7:0]   entry_read_bucket;
  wire          entry_read_done;
  wire          entry_read_error;
  wire  [127:0] entry_read_data;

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
    .in_pass           (in_pass),
    .out_valid         (out_valid),
    .out_key           (out_key),
    .out_count         (out_count),
    .out_epoch         (out_epoch),
    .out_owed          (out_owed),
    .out_pass          (out_pass),
    .report_valid      (report_valid),
    .report_key        (report_key),
    .report_count      (report_count),
    .report_way        (report_way),
    .report_take       (report_take),
    .report_deferred   (report_deferred),
    .way_quiet         (way_quiet),
    .entry_read_start  (entry_read_start),
    .entry_read_bucket (entry_read_bucket),
    .entry_read_done   (entry_read_done),
    .entry_read_error  (entry_read_error),
    .entry_read_data   (entry_read_data)
  );

  hhd_ref_model model;
  bucket_t      expected [256];
  candidate_t   passed_seen [$];
  candidate_t   passed_expected [$];
  candidate_t   reports_seen [$];
  candidate_t   reports_expected [$];
  candidate_t   pass_seen [$];
  update_t      sampled [longint];
  bit           taken [longint];
  int           errors;
  longint       cycle;
  bit [63:0]    random_state;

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
    wait (cycle >= 200000);
    $display("ERROR [cycle %0d] watchdog expired", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Collect candidates passed on and reports, taking every report at once
  always @(posedge clk) begin
    candidate_t item;
    update_t    update;
    longint     origin;
    if (rst_sync_n) begin
      // Updates sampled at this edge
      if (in_valid) begin
        update.key = in_key;
        update.count = in_count;
        update.epoch = in_epoch;
        update.pass = in_pass;
        sampled[cycle] = update;
      end

      // The output seen at this edge was registered at the edge before,
      // PASS_LATENCY edges after the update that it carries
      origin = cycle - 1 - PASS_LATENCY;
      if (out_pass && !out_valid) fail("out_pass high without out_valid");
      if (out_valid) begin
        item.key = out_key;
        item.count = out_count;
        item.epoch = out_epoch;
        if (!out_pass) begin
          passed_seen.push_back(item);
        end else begin
          pass_seen.push_back(item);
          if (out_owed) fail($sformatf("update of key %016h passed on with out_owed high", out_key));
          if (!sampled.exists(origin)) begin
            fail($sformatf("key %016h count %0d passed on with out_pass, but no update was sent %0d cycles before",
                           out_key, out_count, PASS_LATENCY));
          end else if (sampled[origin].key != out_key || sampled[origin].count != int'(out_count) ||
                       sampled[origin].epoch != out_epoch) begin
            fail($sformatf("passed on key %016h count %0d epoch %0d, but the update sent %0d cycles before was key %016h count %0d epoch %0d",
                           out_key, out_count, out_epoch, PASS_LATENCY, sampled[origin].key, sampled[origin].count,
                           sampled[origin].epoch));
          end else if (!sampled[origin].pass) begin
            taken[origin] = 1'b1;
          end
        end
      end
      if (sampled.exists(origin)) begin
        if (sampled[origin].pass && !(out_valid && out_pass)) begin
          fail($sformatf("update of key %016h sent with in_pass did not come out %0d cycles later", sampled[origin].key,
                         PASS_LATENCY));
        end
        sampled.delete(origin);
      end

      if (report_valid && report_take) begin
        item.key = report_key;
        item.count = report_count;
        item.epoch = 1'b0;
        reports_seen.push_back(item);
        if (report_way != 3'd0) fail($sformatf("report from way %0d", report_way));
      end
    end
    cycle++;
  end

  always @(negedge clk) begin
    report_take = report_valid;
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

  // Candidate through the interface guide's rules, in arrival order
  task automatic expect_candidate(bit [63:0] key, int count);
    int         bucket;
    int         votes;
    candidate_t item;
    bucket = model.bucket_of(0, key);
    item.epoch = epoch;
    if (!expected[bucket].live) begin
      expected[bucket] = '{1'b1, key, count, 0, 1'b0, 1'b0};
    end else if (expected[bucket].key == key) begin
      expected[bucket].positive = sat24(longint'(expected[bucket].positive) + count);
    end else begin
      votes = sat24(longint'(expected[bucket].negative) + count);
      if (longint'(votes) >= 8 * longint'(expected[bucket].positive)) begin
        item.key = expected[bucket].key;
        item.count = expected[bucket].positive;
        passed_expected.push_back(item);
        expected[bucket] = '{1'b1, key, count, 0, 1'b1, 1'b0};
      end else begin
        expected[bucket].negative = votes;
        item.key = key;
        item.count = count;
        passed_expected.push_back(item);
      end
    end

    // The report test, with the buffer always taken at once
    if (threshold != 0 && expected[bucket].positive >= threshold && !expected[bucket].reported) begin
      item.key = expected[bucket].key;
      item.count = expected[bucket].positive;
      item.epoch = 1'b0;
      reports_expected.push_back(item);
      expected[bucket].reported = 1'b1;
    end
  endtask

  // Drive one candidate, then the given idle cycles
  task automatic send(bit [63:0] key, int count, int idle);
    @(negedge clk);
    in_valid = 1'b1;
    in_pass = 1'b0;
    in_key = key;
    in_count = 24'(count);
    in_epoch = epoch;
    expect_candidate(key, count);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  // Drive candidates back to back, those marked pass with in_pass
  task automatic send_row(bit [63:0] keys [$], int counts [$], bit passes [$], int idle);
    for (int index = 0; index < keys.size(); index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_pass = passes[index];
      in_key = keys[index];
      in_count = 24'(counts[index]);
      in_epoch = epoch;
      if (!passes[index]) expect_candidate(keys[index], counts[index]);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_pass = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  // Entry read against the expected bucket
  task automatic check_bucket(bit [7:0] bucket, string what, bit quiet = 1'b0);
    bit [127:0] image;
    bit [127:0] want;
    longint     start;
    @(negedge clk);
    entry_read_start = 1'b1;
    entry_read_bucket = bucket;
    @(negedge clk);
    entry_read_start = 1'b0;
    start = cycle;
    while (!entry_read_done) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: entry read of bucket %0d never finished", what, bucket));
        return;
      end
    end
    image = entry_read_data;
    if (entry_read_error) fail($sformatf("%s: entry read of bucket %0d timed out", what, bucket));
    want = 128'd0;
    if (expected[bucket].live) begin
      want = {1'b1, 13'd0, expected[bucket].reported, expected[bucket].evicted, 24'(expected[bucket].negative),
              24'(expected[bucket].positive), expected[bucket].key};
    end
    if (!quiet) begin
      $display("[cycle %0d] %s: bucket %0d key %016h positive %0d negative %0d evicted %0d reported %0d", cycle, what,
               bucket, image[63:0], image[87:64], image[111:88], image[112], image[113]);
    end
    if (image != want) begin
      fail($sformatf("%s: bucket %0d reads positive %0d negative %0d flags %0d%0d live %0d, expected positive %0d negative %0d flags %0d%0d",
                     what, bucket, image[87:64], image[111:88], image[113], image[112], image[127],
                     expected[bucket].positive, expected[bucket].negative, expected[bucket].reported, expected[bucket].evicted));
    end
  endtask

  // Candidates passed on and reports, in order
  task automatic check_streams(string what);
    repeat (10) @(negedge clk);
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

  // Candidates passed on in order, and reports in any order
  task automatic check_walk_streams(string what);
    bit used [$];
    bit found;
    int errors_before;
    repeat (10) @(negedge clk);
    errors_before = errors;
    if (taken.size() != 0) fail($sformatf("%s: %0d updates passed on outside a stream", what, taken.size()));
    taken.delete();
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
        fail($sformatf("%s: no report of key %016h count %0d", what, reports_expected[index].key,
                       reports_expected[index].count));
      end
    end
    for (int seen = 0; seen < reports_seen.size(); seen++) begin
      if (!used[seen]) begin
        fail($sformatf("%s: report of key %016h count %0d is a second report or was not due", what,
                       reports_seen[seen].key, reports_seen[seen].count));
      end
    end
    if (errors == errors_before) begin
      $display("[cycle %0d] %s: %0d candidates passed on and %0d reports as expected", cycle, what, passed_seen.size(),
               reports_seen.size());
    end
  endtask

  // Wait for both walk flags to clear and the way to go quiet
  task automatic wait_quiet(string what);
    longint start;
    start = cycle;
    while (!way_quiet) begin
      @(negedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: way_quiet still low %0d cycles on", what, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // THRESHOLD write: the new value and its walk in one cycle
  task automatic write_threshold(int value);
    @(negedge clk);
    threshold = 24'(value);
    walk_all = 1'b1;
    @(negedge clk);
    walk_all = 1'b0;
  endtask

  // Reports of the walk in the bucket model
  task automatic expect_walk_reports();
    candidate_t item;
    for (int bucket = 0; bucket < 256; bucket++) begin
      if (threshold != 0 && expected[bucket].live && !expected[bucket].reported &&
          expected[bucket].positive >= threshold) begin
        item.key = expected[bucket].key;
        item.count = expected[bucket].positive;
        item.epoch = 1'b0;
        reports_expected.push_back(item);
        expected[bucket].reported = 1'b1;
      end
    end
  endtask

  // Six entries of one half with reports disabled: four at or above
  // WALK_THRESHOLD (one by two hits, one with negative votes) and two below
  task automatic fill_entries(int half, int offsets [$], string what);
    bit [63:0] key;
    bit [63:0] other;
    bit [7:0]  bucket;
    $display("[cycle %0d] %s: entries of half %0d", cycle, what, half);
    for (int index = 0; index < 6; index++) begin
      bucket = 8'(half * 128 + offsets[index]);
      key_in(bucket, key);
      case (index)
        0: send(key, 1500000, 6);
        1: begin
          send(key, 700000, 6);
          send(key, 800000, 6);
        end
        2: begin
          send(key, 1200000, 6);
          key_in(bucket, other);
          send(other, 100, 6);
        end
        3: send(key, WALK_THRESHOLD, 6);
        4: send(key, 500, 6);
        default: send(key, WALK_THRESHOLD - 1, 6);
      endcase
      check_bucket(bucket, $sformatf("%s: entry", what));
    end
  endtask

  // Updates of one half in every cycle across a THRESHOLD write. Each
  // walk step of that half takes an update's slot, and that update leaves
  // with out_pass instead of being applied.
  task automatic walk_under_stream(int half, bit [63:0] keys [$], string what);
    stream_t log [$];
    stream_t item;
    longint  pulse;
    longint  half_clear [2];
    longint  quiet;
    longint  previous;
    longint  closest;
    longint  gap;
    int      step;
    int      passes;
    bit      missed;

    wait_quiet(what);
    $display("[cycle %0d] %s: updates of half %0d in every cycle, THRESHOLD write after 10", cycle, what, half);
    pulse = -1;
    half_clear[0] = -1;
    half_clear[1] = -1;
    quiet = -1;
    missed = 1'b0;
    step = 0;
    forever begin
      @(negedge clk);
      walk_all = 1'b0;

      // Walk flags and quiet after the write
      if (pulse >= 0) begin
        if (half_clear[0] < 0 && !dut.walk_pending0) half_clear[0] = cycle - pulse;
        if (half_clear[1] < 0 && !dut.walk_pending1) half_clear[1] = cycle - pulse;
        if (quiet < 0 && half_clear[0] >= 0 && half_clear[1] >= 0 && way_quiet) quiet = cycle - pulse;
        if (quiet >= 0 && cycle - pulse >= quiet + 2 * WALK_WAIT) break;
        if (quiet < 0 && cycle - pulse > WALK_BOUND) begin
          if (half_clear[0] < 0 || half_clear[1] < 0) begin
            fail($sformatf("%s: walk flags still set (half 0 %0d, half 1 %0d) %0d cycles after the THRESHOLD write",
                           what, dut.walk_pending0, dut.walk_pending1, WALK_BOUND));
          end else begin
            fail($sformatf("%s: way_quiet still low %0d cycles after the THRESHOLD write", what, WALK_BOUND));
          end
          missed = 1'b1;
          break;
        end
      end

      // THRESHOLD write with its walk
      if (step == 10) begin
        threshold = 24'(WALK_THRESHOLD);
        walk_all = 1'b1;
        pulse = cycle;
      end

      // Next update
      item.key = keys[step % keys.size()];
      item.count = 1 + step % 3;
      item.edge_index = cycle;
      in_valid = 1'b1;
      in_pass = 1'b0;
      in_key = item.key;
      in_count = 24'(item.count);
      in_epoch = epoch;
      log.push_back(item);
      step++;
    end
    in_valid = 1'b0;

    // Drain, and let a walk that missed the bound finish with the lanes idle
    repeat (2 * PASS_LATENCY) @(negedge clk);
    if (missed) wait_quiet(what);
    repeat (2 * PASS_LATENCY) @(negedge clk);

    // Apply the updates that did not leave with out_pass
    passes = 0;
    previous = -1;
    closest = -1;
    foreach (log[index]) begin
      if (taken.exists(log[index].edge_index)) begin
        passes++;
        if (model.bucket_of(0, log[index].key) >> 7 != 8'(half)) begin
          fail($sformatf("%s: update of the other half passed on at cycle %0d", what, log[index].edge_index));
        end
        if (log[index].edge_index <= pulse) begin
          fail($sformatf("%s: update passed on at cycle %0d, before the THRESHOLD write", what, log[index].edge_index));
        end
        if (previous >= 0) begin
          gap = log[index].edge_index - previous;
          if (gap < WALK_WAIT) begin
            fail($sformatf("%s: updates of half %0d passed on at cycles %0d and %0d, fewer than %0d apart", what, half,
                           previous, log[index].edge_index, WALK_WAIT));
          end
          if (closest < 0 || gap < closest) closest = gap;
        end
        previous = log[index].edge_index;
        taken.delete(log[index].edge_index);
      end else begin
        expect_candidate(log[index].key, log[index].count);
      end
    end

    // Bound figures
    $display("[cycle %0d] %s: walk flags clear %s (half 0) and %s (half 1) cycles after the THRESHOLD write, way_quiet after %s, bound %0d",
             cycle, what, figure(half_clear[0]), figure(half_clear[1]), figure(quiet), WALK_BOUND);
    $display("[cycle %0d] %s: %0d of %0d updates passed on in %s cycles of the walk (one in %0d gives %s), closest two %s cycles apart",
             cycle, what, passes, log.size(), figure(half_clear[half]), WALK_WAIT,
             figure(half_clear[half] < 0 ? -1 : half_clear[half] / WALK_WAIT), figure(closest));
    if (passes < WALK_STEPS) begin
      fail($sformatf("%s: %0d updates passed on, fewer than the %0d walk steps of half %0d", what, passes, WALK_STEPS,
                     half));
    end
    if (half_clear[half] >= 0 && passes > half_clear[half] / WALK_WAIT + 1) begin
      fail($sformatf("%s: %0d updates passed on in %0d cycles of the walk", what, passes, half_clear[half]));
    end

    // Reports and buckets
    expect_walk_reports();
    for (int index = 0; index < keys.size(); index++) begin
      check_bucket(model.bucket_of(0, keys[index]), $sformatf("%s: stream key", what));
    end
    check_walk_streams(what);
  endtask

  // Walk steps that take update slots, and updates sent with in_pass
  task automatic walk_take_test();
    bit [63:0] keys [$];
    bit [63:0] key;
    bit [63:0] miss;
    bit [63:0] fresh;
    bit [63:0] other;
    bit [63:0] row_keys [$];
    int        row_counts [$];
    bit        row_passes [$];
    int        offsets [$];
    int        sent;
    int        pass_before;
    string     what;

    for (int half = 0; half < 2; half++) begin
      // One key repeated
      what = $sformatf("half %0d, one key", half);
      if (threshold != 0) write_threshold(0);
      wait_quiet(what);
      offsets = {3, 17, 50, 64, 99, 126};
      fill_entries(half, offsets, what);
      key_in(8'(half * 128 + 30), key);
      keys = {key};
      walk_under_stream(half, keys, what);
      for (int index = 0; index < 6; index++) check_bucket(8'(half * 128 + offsets[index]), $sformatf("%s: entry", what));

      // Five keys in turn, each in its own bucket, so every read is from the macro
      what = $sformatf("half %0d, five keys", half);
      write_threshold(0);
      wait_quiet(what);
      offsets = {4, 18, 51, 65, 100, 127};
      fill_entries(half, offsets, what);
      keys.delete();
      key_in(8'(half * 128 + 31), key);
      keys.push_back(key);
      key_in(8'(half * 128 + 32), key);
      keys.push_back(key);
      key_in(8'(half * 128 + 70), key);
      keys.push_back(key);
      key_in(8'(half * 128 + 71), key);
      keys.push_back(key);
      key_in(8'(half * 128 + 110), key);
      keys.push_back(key);
      walk_under_stream(half, keys, what);
      for (int index = 0; index < 6; index++) check_bucket(8'(half * 128 + offsets[index]), $sformatf("%s: entry", what));
    end

    // Updates sent with in_pass: a miss, a hit and a placement if applied
    what = "in_pass";
    $display("[cycle %0d] %s: updates passed on by an earlier way", cycle, what);
    wait_quiet(what);
    pass_before = pass_seen.size();
    sent = 0;
    key_in(8'd3, miss);
    key = expected[128 + 30].key;
    key_in(8'd200, fresh);
    row_keys = {miss};
    row_counts = {77};
    row_passes = {1'b1};
    send_row(row_keys, row_counts, row_passes, 6);
    row_keys = {key};
    send_row(row_keys, row_counts, row_passes, 6);
    row_keys = {fresh};
    send_row(row_keys, row_counts, row_passes, 6);
    sent += 3;

    // Back to back, in both halves
    key_in(8'd201, other);
    row_keys = {miss, key, fresh, expected[17].key, other, expected[128 + 31].key};
    row_counts = {1, 2, 3, 4000000, 5, 16777215};
    row_passes = {1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
    send_row(row_keys, row_counts, row_passes, 6);
    sent += 6;

    // Between applied updates of the same bucket, through the bypass
    key = expected[30].key;
    key_in(8'd30, miss);
    key_in(8'd202, other);
    row_keys = {key, key, key, miss, key, fresh, other, fresh, other};
    row_counts = {10, 20, 30, 40000, 50, 60, 70, 80, 90};
    row_passes = {1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    send_row(row_keys, row_counts, row_passes, 10);
    sent += 4;
    if (pass_seen.size() - pass_before != sent) begin
      fail($sformatf("%s: %0d updates came out with out_pass, %0d were sent with in_pass", what,
                     pass_seen.size() - pass_before, sent));
    end
    check_bucket(8'd3, what);
    check_bucket(8'd17, what);
    check_bucket(8'd30, what);
    check_bucket(8'd158, what);
    check_bucket(8'd159, what);
    check_bucket(8'd200, what);
    check_bucket(8'd201, what);
    check_bucket(8'd202, what);
    check_walk_streams(what);

    // Whole table
    for (int bucket = 0; bucket < 256; bucket++) check_bucket(8'(bucket), "whole table", 1'b1);
    $display("[cycle %0d] whole table: 256 buckets read", cycle);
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
    send(flow, 16777200, 0);
    send(flow, 100, 0);
    send(flow, 100, 6);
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
    send(challenger, 16777215, 0);
    send(other, 16777215, 6);
    check_bucket(8'd30, "back-to-back misses at the top");
    check_streams("eviction compare");

    // Reports at the top of the threshold's range
    $display("[cycle %0d] threshold 16,777,215", cycle);
    @(negedge clk);
    threshold = 24'hFFFFFF;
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
    for (int bucket = 0; bucket < 256; bucket++) expected[bucket].live = 1'b0;

    // Reset with the lanes idle
    rst_sync_n = 1'b0;
    epoch = 1'b0;
    interval_start = 1'b0;
    threshold = 24'd0;
    walk_all = 1'b0;
    in_valid = 1'b0;
    in_pass = 1'b0;
    in_key = 64'd0;
    in_count = 24'd0;
    in_epoch = 1'b0;
    report_take = 1'b0;
    entry_read_start = 1'b0;
    entry_read_bucket = 8'd0;
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);

    // Test by name
    if (!$value$plusargs("test=%s", test)) test = "saturation";
    $display("[cycle %0d] way bench test %s", cycle, test);
    if (test == "saturation") begin
      saturation_test();
    end else if (test == "walk_take") begin
      walk_take_test();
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
