// Heavy way testbench for votes near saturation

`timescale 1ns/1ps

module hhd_way_tb;

  import hhd_model_pkg::*;

  localparam int VOTE_MAX = 16777215;
  localparam longint WAIT_LIMIT = 5000;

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

  logic         clk;
  logic         rst_sync_n;
  logic         epoch;
  logic         interval_start;
  logic [23:0]  threshold;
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
    .walk_all          (1'b0),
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
    if (rst_sync_n) begin
      if (out_valid) begin
        item.key = out_key;
        item.count = out_count;
        item.epoch = out_epoch;
        passed_seen.push_back(item);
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
    in_key = key;
    in_count = 24'(count);
    in_epoch = epoch;
    expect_candidate(key, count);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  // Entry read against the expected bucket
  task automatic check_bucket(bit [7:0] bucket, string what);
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
    $display("[cycle %0d] %s: bucket %0d key %016h positive %0d negative %0d evicted %0d reported %0d", cycle, what,
             bucket, image[63:0], image[87:64], image[111:88], image[112], image[113]);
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

  initial begin
    bit [63:0] incumbent;
    bit [63:0] challenger;
    bit [63:0] other;
    bit [63:0] flow;
    model = new();
    errors = 0;
    random_state = 64'h2545_F491_4F6C_DD1D;
    for (int bucket = 0; bucket < 256; bucket++) expected[bucket].live = 1'b0;

    // Reset with the lanes idle
    rst_sync_n = 1'b0;
    epoch = 1'b0;
    interval_start = 1'b0;
    threshold = 24'd0;
    in_valid = 1'b0;
    in_key = 64'd0;
    in_count = 24'd0;
    in_epoch = 1'b0;
    report_take = 1'b0;
    entry_read_start = 1'b0;
    entry_read_bucket = 8'd0;
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);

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

    $display("[cycle %0d] way bench finished with %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
