// Heavy partition

module hhd_part #(
  parameter HEAVY_WAYS = 6
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        upd_valid,
  input  wire [63:0] upd_key,

  output reg         lreq_valid,
  output reg         lreq_epoch,
  output reg  [12:0] lreq_addr0,
  output reg  [12:0] lreq_addr1,
  output reg  [7:0]  lreq_inc,

  output wire        rpt_valid,
  output wire [90:0] rpt_data,
  input  wire        rpt_credit,

  input  wire        cfg_req_valid,
  input  wire        cfg_req_write,
  input  wire [13:0] cfg_req_addr,
  input  wire [31:0] cfg_req_wdata,
  output reg         cfg_rsp_valid,
  output reg  [31:0] cfg_rsp_rdata,
  output reg         cfg_rsp_err,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam [2:0] WAY_COUNT = HEAVY_WAYS;

  localparam [5:0] INDEX_THRESHOLD = 6'd0;
  localparam [5:0] INDEX_STATUS = 6'd1;
  localparam [5:0] INDEX_UPDATES = 6'd2;
  localparam [5:0] INDEX_REPORTS = 6'd3;
  localparam [5:0] INDEX_REPORT_DEFERRED = 6'd4;
  localparam [5:0] INDEX_LREQS = 6'd5;
  localparam [5:0] INDEX_READ_TIMEOUTS = 6'd6;
  localparam [5:0] INDEX_CTRL = 6'd7;
  localparam [5:0] INDEX_REPORT_LOST = 6'd8;

  localparam [11:0] WALK_WAIT_LAST = 12'd4095;

  // The CRC starts from zero, so each hash bit is the parity of the key
  // under a constant mask. Build the masks at elaboration so that
  // synthesis sees flat XOR trees rather than a 64-step shift chain.
  function [1023:0] crc16_masks;
    input [15:0] poly;
    integer key_bit;
    integer step;
    integer hash_bit;
    reg [15:0] crc;
    reg feedback;
    begin
      crc16_masks = {1024{1'b0}};
      for (key_bit = 0; key_bit < 64; key_bit = key_bit + 1) begin
        crc = 16'h0000;
        for (step = 63; step >= 0; step = step - 1) begin
          feedback = crc[15] ^ (step == key_bit);
          crc = {crc[14:0], 1'b0} ^ (poly & {16{feedback}});
        end
        for (hash_bit = 0; hash_bit < 16; hash_bit = hash_bit + 1) begin
          crc16_masks[64*hash_bit + key_bit] = crc[hash_bit];
        end
      end
    end
  endfunction

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Reset synchronizer
  wire rst_sync_n;

  hhd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Register the inputs at the pins
  reg        update_valid;
  reg [63:0] update_key;
  reg        credit_return;
  reg        request_valid;
  reg        request_write;
  reg [13:0] request_address;
  reg [31:0] request_data;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      update_valid <= 1'b0;
      credit_return <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      update_valid <= upd_valid;
      credit_return <= rpt_credit;
      request_valid <= cfg_req_valid;
    end
  end

  always @(posedge clk) begin
    update_key <= upd_key;
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // Interval state
  reg        epoch;
  reg        interval_start;
  reg        start_armed;
  reg        reports_waiting;
  reg        walk_all;
  reg [11:0] walk_wait;
  reg [23:0] threshold;

  // Way chain
  wire [HEAVY_WAYS:0]        chain_valid;
  wire [64*HEAVY_WAYS+63:0]  chain_key;
  wire [24*HEAVY_WAYS+23:0]  chain_count;
  wire [HEAVY_WAYS:0]        chain_epoch;
  wire [HEAVY_WAYS:0]        chain_owed;
  wire [HEAVY_WAYS-1:0]      way_settled;
  wire [HEAVY_WAYS-1:0]      way_quiet;

  wire [HEAVY_WAYS-1:0]      way_report_valid;
  wire [64*HEAVY_WAYS-1:0]   way_report_key;
  wire [24*HEAVY_WAYS-1:0]   way_report_count;
  wire [3*HEAVY_WAYS-1:0]    way_report_way;
  wire [HEAVY_WAYS-1:0]      way_report_take;
  wire [HEAVY_WAYS-1:0]      way_report_deferred;

  reg  [HEAVY_WAYS-1:0]      entry_start;
  reg  [7:0]                 entry_bucket;
  wire [HEAVY_WAYS-1:0]      way_entry_done;
  wire [HEAVY_WAYS-1:0]      way_entry_error;
  wire [128*HEAVY_WAYS-1:0]  way_entry_data;

  assign chain_valid[0] = update_valid;
  assign chain_key[63:0] = update_key;
  assign chain_count[23:0] = 24'd1;
  assign chain_epoch[0] = epoch;
  assign chain_owed[0] = 1'b0;

  genvar way;
  generate
    for (way = 0; way < HEAVY_WAYS; way = way + 1) begin : g_way
      hhd_way #(
        .WAY_INDEX (way)
      ) u_way (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (scan_en),
        .epoch             (epoch),
        .interval_start    (interval_start),
        .threshold         (threshold),
        .walk_all          (walk_all),
        .in_valid          (chain_valid[way]),
        .in_key            (chain_key[64*way +: 64]),
        .in_count          (chain_count[24*way +: 24]),
        .in_epoch          (chain_epoch[way]),
        .in_owed           (chain_owed[way]),
        .out_valid         (chain_valid[way+1]),
        .out_key           (chain_key[64*(way+1) +: 64]),
        .out_count         (chain_count[24*(way+1) +: 24]),
        .out_epoch         (chain_epoch[way+1]),
        .out_owed          (chain_owed[way+1]),
        .report_valid      (way_report_valid[way]),
        .report_key        (way_report_key[64*way +: 64]),
        .report_count      (way_report_count[24*way +: 24]),
        .report_way        (way_report_way[3*way +: 3]),
        .report_take       (way_report_take[way]),
        .report_deferred   (way_report_deferred[way]),
        .way_settled       (way_settled[way]),
        .way_quiet         (way_quiet[way]),
        .entry_read_start  (entry_start[way]),
        .entry_read_bucket (entry_bucket),
        .entry_read_done   (way_entry_done[way]),
        .entry_read_error  (way_entry_error[way]),
        .entry_read_data   (way_entry_data[128*way +: 128])
      );
    end
  endgenerate

  // Light request from the last way
  wire        last_valid = chain_valid[HEAVY_WAYS];
  wire [63:0] last_key = chain_key[64*HEAVY_WAYS +: 64];
  wire [23:0] last_count = chain_count[24*HEAVY_WAYS +: 24];
  wire        last_epoch = chain_epoch[HEAVY_WAYS];
  wire        last_owed = chain_owed[HEAVY_WAYS];
  localparam [1023:0] LIGHT_MASKS0 = crc16_masks(16'h755B);
  localparam [1023:0] LIGHT_MASKS1 = crc16_masks(16'h5935);

  wire [12:0] light_hash0;
  wire [12:0] light_hash1;

  genvar hash_bit;
  generate
    for (hash_bit = 0; hash_bit < 13; hash_bit = hash_bit + 1) begin : g_light_hash
      assign light_hash0[hash_bit] = ^(last_key & LIGHT_MASKS0[64*hash_bit +: 64]);
      assign light_hash1[hash_bit] = ^(last_key & LIGHT_MASKS1[64*hash_bit +: 64]);
    end
  endgenerate

  // Reset only the valid of each output transfer. The reset asserts at any
  // point of a cycle, so at that edge a field with a reset of its own could
  // split from a valid that the top still takes.
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      lreq_valid <= 1'b0;
    end else begin
      lreq_valid <= last_valid;
    end
  end

  always @(posedge clk) begin
    if (last_valid) begin
      lreq_epoch <= last_epoch;
      lreq_addr0 <= light_hash0;
      lreq_addr1 <= light_hash1;
      lreq_inc <= (|last_count[23:8]) ? 8'hFF : last_count[7:0];
    end
  end

  // Pick the next way report, round robin
  reg [2:0] drain_pointer;
  reg [2:0] drain_way;
  reg       drain_found;
  integer   scan_way;

  always @(*) begin
    drain_found = 1'b0;
    drain_way = 3'd0;
    for (scan_way = HEAVY_WAYS - 1; scan_way >= 0; scan_way = scan_way - 1) begin
      if (way_report_valid[scan_way]) begin
        drain_found = 1'b1;
        drain_way = scan_way[2:0];
      end
    end
    for (scan_way = HEAVY_WAYS - 1; scan_way >= 0; scan_way = scan_way - 1) begin
      if (way_report_valid[scan_way] && (scan_way >= drain_pointer)) begin
        drain_way = scan_way[2:0];
      end
    end
  end

  wire queue_ready;
  wire drain = drain_found & queue_ready;

  // Select the drained report
  reg [90:0] drain_data;
  integer    pick_way;

  always @(*) begin
    drain_data = 91'd0;
    for (pick_way = 0; pick_way < HEAVY_WAYS; pick_way = pick_way + 1) begin
      if (drain_way == pick_way) begin
        drain_data = {way_report_key[64*pick_way +: 64], way_report_count[24*pick_way +: 24], way_report_way[3*pick_way +: 3]};
      end
    end
  end

  genvar take_way;
  generate
    for (take_way = 0; take_way < HEAVY_WAYS; take_way = take_way + 1) begin : g_take
      assign way_report_take[take_way] = drain & (drain_way == take_way);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      drain_pointer <= 3'd0;
    end else if (drain) begin
      drain_pointer <= (drain_way == WAY_COUNT - 3'd1) ? 3'd0 : drain_way + 3'd1;
    end
  end

  // Report queue toward the top
  hhd_report_queue u_report_queue (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .push_valid    (drain),
    .push_data     (drain_data),
    .push_ready    (queue_ready),
    .credit_return (credit_return),
    .send_valid    (rpt_valid),
    .send_data     (rpt_data)
  );

  // Register request decode
  wire [5:0] register_index = request_address[5:0];
  wire       register_access = request_address[13];
  wire [2:0] entry_way = request_address[12:10];
  wire [1:0] entry_word = request_address[1:0];
  wire       way_present = (entry_way < WAY_COUNT);
  wire       entry_access = request_valid & ~register_access;
  wire       entry_fetch = entry_access & ~request_write & way_present & (entry_word == 2'd0);

  // Counters
  reg [31:0] updates_count;
  reg [31:0] reports_count;
  reg [31:0] deferred_count;
  reg [31:0] lreqs_count;
  reg [31:0] timeouts_count;
  reg [31:0] lost_count;

  reg [2:0] deferred_now;
  integer   count_way;

  always @(*) begin
    deferred_now = 3'd0;
    for (count_way = 0; count_way < HEAVY_WAYS; count_way = count_way + 1) begin
      deferred_now = deferred_now + {2'd0, way_report_deferred[count_way]};
    end
  end

  // Entry read in flight
  reg        entry_busy;
  reg [2:0]  entry_selected;
  reg [127:0] entry_capture;

  reg         entry_way_done;
  reg         entry_error;
  reg [127:0] entry_data;
  integer     select_way;

  // Select the answering way
  always @(*) begin
    entry_way_done = 1'b0;
    entry_error = 1'b0;
    entry_data = 128'd0;
    for (select_way = 0; select_way < HEAVY_WAYS; select_way = select_way + 1) begin
      if (entry_selected == select_way[2:0]) begin
        entry_way_done = way_entry_done[select_way];
        entry_error = way_entry_error[select_way];
        entry_data = way_entry_data[128*select_way +: 128];
      end
    end
  end

  wire entry_done = entry_busy & entry_way_done;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      updates_count <= 32'd0;
      reports_count <= 32'd0;
      deferred_count <= 32'd0;
      lreqs_count <= 32'd0;
      timeouts_count <= 32'd0;
      lost_count <= 32'd0;
    end else begin
      if (update_valid) begin
        updates_count <= updates_count + 32'd1;
      end
      if (drain) begin
        reports_count <= reports_count + 32'd1;
      end
      deferred_count <= deferred_count + {29'd0, deferred_now};
      if (last_valid) begin
        lreqs_count <= lreqs_count + 32'd1;
      end
      if (last_valid & last_owed) begin
        lost_count <= lost_count + 32'd1;
      end
      if (entry_done & entry_error) begin
        timeouts_count <= timeouts_count + 32'd1;
      end
    end
  end

  // Start an entry read and wait for its way
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_busy <= 1'b0;
      entry_start <= {HEAVY_WAYS{1'b0}};
      entry_capture <= 128'd0;
    end else begin
      entry_start <= {HEAVY_WAYS{1'b0}};
      if (entry_fetch & ~entry_busy) begin
        entry_busy <= 1'b1;
        entry_start[entry_way] <= 1'b1;
      end else if (entry_done) begin
        entry_busy <= 1'b0;
        if (!entry_error) begin
          entry_capture <= entry_data;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (entry_fetch & ~entry_busy) begin
      entry_bucket <= request_address[9:2];
      entry_selected <= entry_way;
    end
  end

  // Thresholds and interval start
  // The flip is decided a cycle ahead from the ways' settled test, which
  // also requires that no update at W3 can be due. The test of the next
  // cycle then finds its buffer empty, so no report is deferred into a
  // bucket that goes stale outside a running walk. The partition waits for
  // its walks too, but only for WALK_WAIT_LAST settled cycles, because a
  // walk gets no read in a half that every update reads.
  wire threshold_write = request_valid & register_access & request_write & (register_index == INDEX_THRESHOLD);
  wire start_write = request_valid & register_access & request_write & (register_index == INDEX_CTRL) & request_data[0];
  wire ways_quiet = &way_quiet;
  wire ways_settled = &way_settled;
  wire walks_overdue = (walk_wait == WALK_WAIT_LAST);
  wire ways_ready = ways_quiet | (ways_settled & walks_overdue);
  wire start_now = start_armed & ways_ready & ~threshold_write;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      threshold <= 24'd0;
      interval_start <= 1'b0;
      start_armed <= 1'b0;
      reports_waiting <= 1'b0;
      walk_all <= 1'b0;
      walk_wait <= 12'd0;
      epoch <= 1'b0;
    end else begin
      interval_start <= start_now;
      reports_waiting <= ~ways_ready;
      if (ways_quiet) begin
        walk_wait <= 12'd0;
      end else if (ways_settled && !walks_overdue) begin
        walk_wait <= walk_wait + 12'd1;
      end
      walk_all <= threshold_write;
      if (start_armed) begin
        start_armed <= ~start_now;
      end else begin
        start_armed <= start_write;
      end
      if (threshold_write) begin
        threshold <= request_data[23:0];
      end
      if (interval_start) begin
        epoch <= ~epoch;
      end
    end
  end

  // Register read data
  reg [31:0] register_data;
  reg        register_error;

  always @(*) begin
    register_data = 32'd0;
    register_error = 1'b0;
    if (request_write) begin
      register_error = (register_index != INDEX_THRESHOLD) && (register_index != INDEX_CTRL);
    end else begin
      case (register_index)
        INDEX_THRESHOLD:       register_data = {8'd0, threshold};
        INDEX_STATUS:          register_data = {25'd0, WAY_COUNT, 1'b0, reports_waiting, start_armed | interval_start, epoch};
        INDEX_UPDATES:         register_data = updates_count;
        INDEX_REPORTS:         register_data = reports_count;
        INDEX_REPORT_DEFERRED: register_data = deferred_count;
        INDEX_LREQS:           register_data = lreqs_count;
        INDEX_READ_TIMEOUTS:   register_data = timeouts_count;
        INDEX_REPORT_LOST:     register_data = lost_count;
        default:               register_error = 1'b1;
      endcase
    end
  end

  // Entry words 1 to 3 come from the capture
  reg [31:0] capture_word;

  always @(*) begin
    case (entry_word)
      2'd1:    capture_word = entry_capture[63:32];
      2'd2:    capture_word = entry_capture[95:64];
      2'd3:    capture_word = entry_capture[127:96];
      default: capture_word = entry_capture[31:0];
    endcase
  end

  // Answer each request once
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= entry_done | (request_valid & register_access) | (entry_access & ~entry_fetch);
    end
  end

  always @(posedge clk) begin
    if (entry_done) begin
      cfg_rsp_rdata <= entry_error ? 32'd0 : entry_data[31:0];
    end else if (request_valid & register_access) begin
      cfg_rsp_rdata <= register_data;
    end else if (entry_access & ~entry_fetch) begin
      cfg_rsp_rdata <= (request_write | ~way_present) ? 32'd0 : capture_word;
    end
  end

  // Load the error flag in every cycle
  // It has no reset of its own, so that it cannot split from its valid. Its
  // terms are gated by flops that the reset clears, so it is known from the
  // second edge of a reset on and reads 0 between answers.
  wire response_error = entry_done ? entry_error :
                        (request_valid & register_access) ? register_error :
                        entry_access & ~entry_fetch & (request_write | ~way_present);

  always @(posedge clk) begin
    cfg_rsp_err <= response_error;
  end

endmodule
