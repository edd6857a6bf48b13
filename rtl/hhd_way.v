// Heavy way

module hhd_way #(
  parameter [2:0] WAY_INDEX = 3'd0
) (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,

  input  wire         epoch,
  input  wire         interval_start,
  input  wire [23:0]  threshold,
  input  wire         walk_all,

  input  wire         in_valid,
  input  wire [63:0]  in_key,
  input  wire [23:0]  in_count,
  input  wire         in_epoch,
  input  wire         in_owed,

  output reg          out_valid,
  output reg  [63:0]  out_key,
  output reg  [23:0]  out_count,
  output reg          out_epoch,
  output reg          out_owed,

  output reg          report_valid,
  output reg  [63:0]  report_key,
  output reg  [23:0]  report_count,
  output wire [2:0]   report_way,
  input  wire         report_take,
  output reg          report_deferred,
  output wire         way_settled,
  output wire         way_quiet,

  input  wire         entry_read_start,
  input  wire [7:0]   entry_read_bucket,
  output wire         entry_read_done,
  output wire         entry_read_error,
  output wire [127:0] entry_read_data
);

  // Hash polynomial of this way
  localparam [15:0] POLY = (WAY_INDEX == 0) ? 16'h8005 :
                           (WAY_INDEX == 1) ? 16'h1021 :
                           (WAY_INDEX == 2) ? 16'h3D65 :
                           (WAY_INDEX == 3) ? 16'h8BB7 :
                           (WAY_INDEX == 4) ? 16'hA097 :
                           (WAY_INDEX == 5) ? 16'hC867 :
                                              16'h0589;

  localparam [11:0] READ_WAIT_LAST = 12'd4095;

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

  assign report_way = WAY_INDEX;

  // Stage registers
  reg         w0_valid;
  reg  [63:0] w0_key;
  reg  [23:0] w0_count;
  reg         w0_epoch;
  reg         w0_owed;

  reg         w1_valid;
  reg  [63:0] w1_key;
  reg  [23:0] w1_count;
  reg         w1_epoch;
  reg  [7:0]  w1_index;
  reg  [2:0]  w1_bypass;
  reg         w1_owed;

  reg         w2_valid;
  reg  [63:0] w2_key;
  reg  [23:0] w2_count;
  reg         w2_epoch;
  reg  [7:0]  w2_index;
  reg  [2:0]  w2_bypass;
  reg         w2_stored_epoch;
  reg         w2_stored_carried;
  reg         w2_owed;

  reg         w3_valid;
  reg  [63:0] w3_key;
  reg  [23:0] w3_count;
  reg         w3_epoch;
  reg  [7:0]  w3_index;
  reg         w3_count_reaches;
  reg         w3_key_match;
  reg  [63:0] w3_bucket_key;
  reg  [23:0] w3_bucket_positive;
  reg  [23:0] w3_bucket_negative;
  reg         w3_bucket_evicted;
  reg         w3_bucket_reported;
  reg         w3_bucket_epoch;
  reg         w3_bucket_carried;
  reg         w3_owed;

  reg         w4_valid;
  reg  [7:0]  w4_index;
  reg  [63:0] w4_key;
  reg  [23:0] w4_positive;
  reg  [23:0] w4_negative;
  reg         w4_evicted;
  reg         w4_reported;
  reg         w4_epoch;
  reg         w4_carried;
  reg         w4_write_half0;
  reg         w4_write_half1;
  reg         write_high0;
  reg         write_high1;

  reg  [63:0] hold_key;
  reg  [23:0] hold_positive;
  reg  [23:0] hold_negative;
  reg         hold_evicted;
  reg         hold_reported;
  reg         hold_epoch;
  reg         hold_carried;

  reg         read_half0;
  reg  [6:0]  read_address0;
  reg         read_half1;
  reg  [6:0]  read_address1;

  reg  [255:0] bucket_epoch;
  reg  [255:0] bucket_carried;

  reg         entry_pending;
  reg  [11:0] entry_wait;
  reg         entry_timeout;
  reg         entry1_valid;
  reg         entry1_walk;
  reg         entry1_skip;
  reg  [7:0]  entry1_index;
  reg  [2:0]  entry1_bypass;
  reg         entry2_valid;
  reg         entry2_walk;
  reg         entry2_skip;
  reg  [7:0]  entry2_index;
  reg  [2:0]  entry2_bypass;
  reg         entry2_stored_epoch;
  reg         entry2_stored_carried;
  reg         entry3_valid;
  reg         entry3_walk;
  reg         entry3_skip;
  reg  [7:0]  entry3_index;
  reg  [63:0] entry3_key;
  reg  [23:0] entry3_positive;
  reg  [23:0] entry3_negative;
  reg         entry3_evicted;
  reg         entry3_reported;
  reg         entry3_epoch;
  reg         entry3_carried;

  reg  [6:0]  walk_pointer0;
  reg  [6:0]  walk_pointer1;
  reg         walk_pending0;
  reg         walk_pending1;
  reg  [6:0]  walk_clean0;
  reg  [6:0]  walk_clean1;
  reg         walk_turn;
  reg         deferred_half;
  reg         walk4_set;
  reg         walk4_write0;
  reg         walk4_write1;
  reg  [7:0]  walk4_index;
  reg         walk5_set;
  reg  [7:0]  walk5_index;
  reg         walk6_set;
  reg  [7:0]  walk6_index;

  wire        rewind0;
  wire        rewind1;
  wire        entry1_drop;
  wire        entry2_drop;

  wire [63:0] half0_low;
  wire [63:0] half0_high;
  wire [63:0] half1_low;
  wire [63:0] half1_high;

  // W0: hash and index compares
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      w0_valid <= 1'b0;
      w0_owed <= 1'b0;
    end else begin
      w0_valid <= in_valid;
      w0_owed <= in_valid & in_owed;
    end
  end

  always @(posedge clk) begin
    w0_key <= in_key;
    w0_count <= in_count;
    w0_epoch <= in_epoch;
  end

  localparam [1023:0] HASH_MASKS = crc16_masks(POLY);

  wire [7:0] w0_index;

  genvar hash_bit;
  generate
    for (hash_bit = 0; hash_bit < 8; hash_bit = hash_bit + 1) begin : g_hash
      assign w0_index[hash_bit] = ^(w0_key & HASH_MASKS[64*hash_bit +: 64]);
    end
  endgenerate

  // The slots now in W1, W2 and W3 are the W3 result, the W4 register
  // and the write-hold register when this candidate reaches W2.
  wire w0_match1 = w0_valid & w1_valid & (w1_index == w0_index);
  wire w0_match2 = w0_valid & w2_valid & (w2_index == w0_index);
  wire w0_match3 = w0_valid & w3_valid & (w3_index == w0_index);

  wire [2:0] w0_bypass;
  assign w0_bypass[0] = w0_match1;
  assign w0_bypass[1] = w0_match2 & ~w0_match1;
  assign w0_bypass[2] = w0_match3 & ~w0_match2 & ~w0_match1;

  // Entry read slot: idle cycle, other deep half or the same bucket
  wire entry_grant = entry_pending & (~w0_valid | (w0_index[7] != entry_read_bucket[7]) | (w0_index == entry_read_bucket));

  // Walk slot: the read of a pending half that the update leaves free, with
  // the report buffer empty and no entry read granted or waiting there. An
  // update whose bucket has a write in flight takes its bucket from the
  // bypass, so it leaves the read of its half free.
  wire update_half0 = w0_valid & ~w0_index[7];
  wire update_half1 = w0_valid & w0_index[7];
  wire update_read0 = update_half0 & ~(|w0_bypass);
  wire update_read1 = update_half1 & ~(|w0_bypass);
  wire buffer_empty = ~report_valid;
  wire entry_half0 = entry_pending & ~entry_read_bucket[7];
  wire entry_half1 = entry_pending & entry_read_bucket[7];
  wire walk_ready0 = walk_pending0 & buffer_empty & ~update_read0 & ~entry_half0;
  wire walk_ready1 = walk_pending1 & buffer_empty & ~update_read1 & ~entry_half1;
  wire walk_grant = ~entry_grant & (walk_ready0 | walk_ready1);
  wire walk_half = walk_ready1 & (~walk_ready0 | walk_turn);

  // A step at the bucket of the update beside it counts as clean, because
  // that update tests the bucket as it leaves it, after the step's read.
  wire walk_meets0 = update_half0 & (w0_index[6:0] == walk_pointer0);
  wire walk_meets1 = update_half1 & (w0_index[6:0] == walk_pointer1);
  wire walk_skip = walk_half ? walk_meets1 : walk_meets0;

  wire entry0_match1 = w1_valid & (w1_index == entry_read_bucket);
  wire entry0_match2 = w2_valid & (w2_index == entry_read_bucket);
  wire entry0_match3 = w3_valid & (w3_index == entry_read_bucket);

  wire [2:0] entry0_bypass;
  assign entry0_bypass[0] = entry0_match1;
  assign entry0_bypass[1] = entry0_match2 & ~entry0_match1;
  assign entry0_bypass[2] = entry0_match3 & ~entry0_match2 & ~entry0_match1;

  // Compare both walk pointers, then pick by the grant
  wire [7:0] walk_index0 = {1'b0, walk_pointer0};
  wire [7:0] walk_index1 = {1'b1, walk_pointer1};

  wire walk0_match1 = w1_valid & (w1_index == walk_index0);
  wire walk0_match2 = w2_valid & (w2_index == walk_index0);
  wire walk0_match3 = w3_valid & (w3_index == walk_index0);
  wire walk1_match1 = w1_valid & (w1_index == walk_index1);
  wire walk1_match2 = w2_valid & (w2_index == walk_index1);
  wire walk1_match3 = w3_valid & (w3_index == walk_index1);

  wire [2:0] walk0_bypass;
  assign walk0_bypass[0] = walk0_match1;
  assign walk0_bypass[1] = walk0_match2 & ~walk0_match1;
  assign walk0_bypass[2] = walk0_match3 & ~walk0_match2 & ~walk0_match1;

  wire [2:0] walk1_bypass;
  assign walk1_bypass[0] = walk1_match1;
  assign walk1_bypass[1] = walk1_match2 & ~walk1_match1;
  assign walk1_bypass[2] = walk1_match3 & ~walk1_match2 & ~walk1_match1;

  wire [2:0] walk_bypass = walk_half ? walk1_bypass : walk0_bypass;
  wire [7:0] walk_index = walk_half ? walk_index1 : walk_index0;

  // Side-lane read address of each half, chosen from registers
  wire [6:0] side_address0 = entry_half0 ? entry_read_bucket[6:0] : walk_pointer0;
  wire [6:0] side_address1 = entry_half1 ? entry_read_bucket[6:0] : walk_pointer1;

  // Track the pending entry read and its time-out
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_pending <= 1'b0;
      entry_wait <= 12'd0;
      entry_timeout <= 1'b0;
    end else begin
      entry_timeout <= 1'b0;
      if (entry_read_start) begin
        entry_pending <= 1'b1;
        entry_wait <= 12'd0;
      end else if (entry_grant) begin
        entry_pending <= 1'b0;
      end else if (entry_pending) begin
        if (entry_wait == READ_WAIT_LAST) begin
          entry_pending <= 1'b0;
          entry_timeout <= 1'b1;
        end else begin
          entry_wait <= entry_wait + 12'd1;
        end
      end
    end
  end

  // W1: read address and enables
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      w1_valid <= 1'b0;
      w1_bypass <= 3'b000;
      w1_owed <= 1'b0;
      entry1_valid <= 1'b0;
      entry1_walk <= 1'b0;
      entry1_skip <= 1'b0;
      entry1_bypass <= 3'b000;
      read_half0 <= 1'b0;
      read_half1 <= 1'b0;
    end else begin
      w1_valid <= w0_valid;
      w1_bypass <= w0_bypass;
      w1_owed <= w0_owed;
      entry1_valid <= entry_grant | walk_grant;
      entry1_walk <= walk_grant;
      entry1_skip <= walk_grant & walk_skip;
      entry1_bypass <= entry_grant ? entry0_bypass : (walk_bypass & {3{walk_grant}});
      read_half0 <= update_half0 | (entry_grant & ~entry_read_bucket[7]) | (walk_grant & ~walk_half);
      read_half1 <= update_half1 | (entry_grant & entry_read_bucket[7]) | (walk_grant & walk_half);
    end
  end

  always @(posedge clk) begin
    w1_key <= w0_key;
    w1_count <= w0_count;
    w1_epoch <= w0_epoch;
    w1_index <= w0_index;
    entry1_index <= entry_grant ? entry_read_bucket : walk_index;
    read_address0 <= (update_half0 & ~(walk_grant & ~walk_half)) ? w0_index[6:0] : side_address0;
    read_address1 <= (update_half1 & ~(walk_grant & walk_half)) ? w0_index[6:0] : side_address1;
  end

  // High-word write port: the update's write, or a walk step's flag alone
  // through the bit mask. The flag waits for a cycle in which the update at
  // W4 is of the other half or has a younger update of its bucket behind it.
  // That younger update holds its result through the bypass and writes the
  // bucket later, so its own high-word write is left out. The enable has a
  // register of its own, because the walk's flag register also drives 49
  // mask bits, and their buffer chain made the clock gate's enable late.
  wire [6:0]  write_address_high0 = walk4_write0 ? walk4_index[6:0] : w4_index[6:0];
  wire [6:0]  write_address_high1 = walk4_write1 ? walk4_index[6:0] : w4_index[6:0];
  wire [63:0] write_mask_high0 = {15'h7FFF, {49{~walk4_write0}}};
  wire [63:0] write_mask_high1 = {15'h7FFF, {49{~walk4_write1}}};
  wire [63:0] write_data_high0 = {14'd0, w4_reported | walk4_write0, w4_evicted, w4_negative, w4_positive};
  wire [63:0] write_data_high1 = {14'd0, w4_reported | walk4_write1, w4_evicted, w4_negative, w4_positive};

  // Bucket memories
  hhd_sram_1r1w_128x64 u_mem_d0_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (read_half0),
    .read_addr    (read_address0),
    .read_data    (half0_low),
    .write_enable (w4_write_half0),
    .write_addr   (w4_index[6:0]),
    .write_mask   ({64{1'b1}}),
    .write_data   (w4_key)
  );

  hhd_sram_1r1w_128x64 u_mem_d0_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (read_half0),
    .read_addr    (read_address0),
    .read_data    (half0_high),
    .write_enable (write_high0),
    .write_addr   (write_address_high0),
    .write_mask   (write_mask_high0),
    .write_data   (write_data_high0)
  );

  hhd_sram_1r1w_128x64 u_mem_d1_lo (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (read_half1),
    .read_addr    (read_address1),
    .read_data    (half1_low),
    .write_enable (w4_write_half1),
    .write_addr   (w4_index[6:0]),
    .write_mask   ({64{1'b1}}),
    .write_data   (w4_key)
  );

  hhd_sram_1r1w_128x64 u_mem_d1_hi (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (read_half1),
    .read_addr    (read_address1),
    .read_data    (half1_high),
    .write_enable (write_high1),
    .write_addr   (write_address_high1),
    .write_mask   (write_mask_high1),
    .write_data   (write_data_high1)
  );

  // An interval start flips the epoch, so the old epoch is the new stale
  // value. Every epoch bit that is sampled or carried across the start takes
  // it too, as the flops do, because a bucket never written before the start
  // would otherwise look live to an update in flight and hand it unwritten
  // memory data.
  wire stale_epoch = epoch;

  // Bucket epoch bits
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bucket_epoch <= {256{1'b1}};
    end else if (interval_start) begin
      bucket_epoch <= {256{stale_epoch}};
    end else if (w4_valid) begin
      bucket_epoch[w4_index] <= w4_epoch;
    end
  end

  // Carry a sampled bit of a bucket of either half across the start
  function carry_sample;
    input       sample_epoch;
    input       sample_carried;
    input       sample_half;
    begin
      carry_sample = (~(sample_epoch ^ epoch) | sample_carried) & (sample_half ? walk_pending1 : walk_pending0);
    end
  endfunction

  // W2: read data and epoch bit, timed like the macro read
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      w2_valid <= 1'b0;
      w2_bypass <= 3'b000;
      w2_owed <= 1'b0;
      entry2_valid <= 1'b0;
      entry2_walk <= 1'b0;
      entry2_skip <= 1'b0;
      entry2_bypass <= 3'b000;
    end else begin
      w2_valid <= w1_valid;
      w2_bypass <= w1_bypass;
      w2_owed <= w1_owed;
      entry2_valid <= entry1_valid & ~entry1_drop;
      entry2_walk <= entry1_walk & ~entry1_drop;
      entry2_skip <= entry1_skip;
      entry2_bypass <= entry1_bypass;
    end
  end

  always @(posedge clk) begin
    w2_key <= w1_key;
    w2_count <= w1_count;
    w2_epoch <= w1_epoch;
    w2_index <= w1_index;
    w2_stored_epoch <= interval_start ? stale_epoch : bucket_epoch[w1_index];
    w2_stored_carried <= interval_start ? carry_sample(bucket_epoch[w1_index], bucket_carried[w1_index], w1_index[7]) :
                                          bucket_carried[w1_index];
    entry2_index <= entry1_index;
    entry2_stored_epoch <= interval_start ? stale_epoch : bucket_epoch[entry1_index];
    entry2_stored_carried <= interval_start ? carry_sample(bucket_epoch[entry1_index], bucket_carried[entry1_index], entry1_index[7]) :
                                              bucket_carried[entry1_index];
  end

  // W3 result, also the youngest bypass source
  wire        result_replace;
  wire [63:0] result_key;
  wire [23:0] result_positive;
  wire [23:0] result_negative;
  wire        result_evicted;
  wire        result_reported;
  wire        result_epoch;
  wire        result_carried;

  // Select the bucket for the update
  wire [63:0] w2_memory_key = w2_index[7] ? half1_low : half0_low;
  wire [49:0] w2_memory_high = w2_index[7] ? half1_high[49:0] : half0_high[49:0];
  wire        w2_from_memory = ~(|w2_bypass);

  wire [63:0] w2_bucket_key = ({64{w2_bypass[0]}} & result_key) |
                              ({64{w2_bypass[1]}} & w4_key) |
                              ({64{w2_bypass[2]}} & hold_key) |
                              ({64{w2_from_memory}} & w2_memory_key);
  wire [23:0] w2_bucket_positive = ({24{w2_bypass[0]}} & result_positive) |
                                   ({24{w2_bypass[1]}} & w4_positive) |
                                   ({24{w2_bypass[2]}} & hold_positive) |
                                   ({24{w2_from_memory}} & w2_memory_high[23:0]);
  wire [23:0] w2_bucket_negative = ({24{w2_bypass[0]}} & result_negative) |
                                   ({24{w2_bypass[1]}} & w4_negative) |
                                   ({24{w2_bypass[2]}} & hold_negative) |
                                   ({24{w2_from_memory}} & w2_memory_high[47:24]);
  wire        w2_bucket_evicted = (w2_bypass[0] & result_evicted) |
                                  (w2_bypass[1] & w4_evicted) |
                                  (w2_bypass[2] & hold_evicted) |
                                  (w2_from_memory & w2_memory_high[48]);
  wire        w2_bucket_reported = (w2_bypass[0] & result_reported) |
                                   (w2_bypass[1] & w4_reported) |
                                   (w2_bypass[2] & hold_reported) |
                                   (w2_from_memory & w2_memory_high[49]);
  wire        w2_bucket_epoch = (w2_bypass[0] & result_epoch) |
                                (w2_bypass[1] & w4_epoch) |
                                (w2_bypass[2] & hold_epoch) |
                                (w2_from_memory & w2_stored_epoch);
  wire        w2_bucket_carried = (w2_bypass[0] & result_carried) |
                                  (w2_bypass[1] & w4_carried) |
                                  (w2_bypass[2] & hold_carried) |
                                  (w2_from_memory & w2_stored_carried);

  // Compare the key against every source in parallel. The W3 result key
  // is either W3's candidate or W3's bucket, so only that choice stays
  // in the W3-to-W2 loop.
  wire w2_match_candidate3 = (w2_key == w3_key);
  wire w2_match_bucket3 = (w2_key == w3_bucket_key);
  wire w2_match_write = (w2_key == w4_key);
  wire w2_match_hold = (w2_key == hold_key);
  wire w2_match_memory = (w2_key == w2_memory_key);
  wire w2_match_result = result_replace ? w2_match_candidate3 : w2_match_bucket3;

  wire w2_key_match = (w2_bypass[0] & w2_match_result) |
                      (w2_bypass[1] & w2_match_write) |
                      (w2_bypass[2] & w2_match_hold) |
                      (w2_from_memory & w2_match_memory);

  // Select the bucket for the entry read
  wire [63:0] entry2_memory_key = entry2_index[7] ? half1_low : half0_low;
  wire [49:0] entry2_memory_high = entry2_index[7] ? half1_high[49:0] : half0_high[49:0];
  wire        entry2_from_memory = ~(|entry2_bypass);

  wire [63:0] entry2_key = ({64{entry2_bypass[0]}} & result_key) |
                           ({64{entry2_bypass[1]}} & w4_key) |
                           ({64{entry2_bypass[2]}} & hold_key) |
                           ({64{entry2_from_memory}} & entry2_memory_key);
  wire [23:0] entry2_positive = ({24{entry2_bypass[0]}} & result_positive) |
                                ({24{entry2_bypass[1]}} & w4_positive) |
                                ({24{entry2_bypass[2]}} & hold_positive) |
                                ({24{entry2_from_memory}} & entry2_memory_high[23:0]);
  wire [23:0] entry2_negative = ({24{entry2_bypass[0]}} & result_negative) |
                                ({24{entry2_bypass[1]}} & w4_negative) |
                                ({24{entry2_bypass[2]}} & hold_negative) |
                                ({24{entry2_from_memory}} & entry2_memory_high[47:24]);
  wire        entry2_evicted = (entry2_bypass[0] & result_evicted) |
                               (entry2_bypass[1] & w4_evicted) |
                               (entry2_bypass[2] & hold_evicted) |
                               (entry2_from_memory & entry2_memory_high[48]);
  wire        entry2_reported = (entry2_bypass[0] & result_reported) |
                                (entry2_bypass[1] & w4_reported) |
                                (entry2_bypass[2] & hold_reported) |
                                (entry2_from_memory & entry2_memory_high[49]);
  wire        entry2_epoch = (entry2_bypass[0] & result_epoch) |
                             (entry2_bypass[1] & w4_epoch) |
                             (entry2_bypass[2] & hold_epoch) |
                             (entry2_from_memory & entry2_stored_epoch);
  wire        entry2_carried = (entry2_bypass[0] & result_carried) |
                               (entry2_bypass[1] & w4_carried) |
                               (entry2_bypass[2] & hold_carried) |
                               (entry2_from_memory & entry2_stored_carried);

  // Register the bucket into W3
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      w3_valid <= 1'b0;
      w3_owed <= 1'b0;
      entry3_valid <= 1'b0;
      entry3_walk <= 1'b0;
      entry3_skip <= 1'b0;
    end else begin
      w3_valid <= w2_valid;
      w3_owed <= w2_owed;
      entry3_valid <= entry2_valid & ~entry2_drop;
      entry3_walk <= entry2_walk & ~entry2_drop;
      entry3_skip <= entry2_skip;
    end
  end

  always @(posedge clk) begin
    w3_key <= w2_key;
    w3_count <= w2_count;
    w3_epoch <= w2_epoch;
    w3_index <= w2_index;
    w3_count_reaches <= (w2_count >= threshold);
    w3_key_match <= w2_key_match;
    w3_bucket_key <= w2_bucket_key;
    w3_bucket_positive <= w2_bucket_positive;
    w3_bucket_negative <= w2_bucket_negative;
    w3_bucket_evicted <= w2_bucket_evicted;
    w3_bucket_reported <= w2_bucket_reported;
    w3_bucket_epoch <= interval_start ? stale_epoch : w2_bucket_epoch;
    w3_bucket_carried <= interval_start ? carry_sample(w2_bucket_epoch, w2_bucket_carried, w2_index[7]) : w2_bucket_carried;
    entry3_index <= entry2_index;
    entry3_key <= entry2_key;
    entry3_positive <= entry2_positive;
    entry3_negative <= entry2_negative;
    entry3_evicted <= entry2_evicted;
    entry3_reported <= entry2_reported;
    entry3_epoch <= interval_start ? stale_epoch : entry2_epoch;
    entry3_carried <= interval_start ? carry_sample(entry2_epoch, entry2_carried, entry2_index[7]) : entry2_carried;
  end

  // W3: epoch check and key compare
  wire w3_live = ~(w3_bucket_epoch ^ epoch);
  wire w3_hit = w3_live & w3_key_match;
  wire w3_miss = w3_live & ~w3_key_match;

  // Add the votes
  wire [24:0] positive_sum = {1'b0, w3_bucket_positive} + {1'b0, w3_count};
  wire [24:0] negative_sum = {1'b0, w3_bucket_negative} + {1'b0, w3_count};
  wire [23:0] positive_saturated = positive_sum[24] ? 24'hFFFFFF : positive_sum[23:0];
  wire [23:0] negative_saturated = negative_sum[24] ? 24'hFFFFFF : negative_sum[23:0];

  // Test eviction as one three-input sum so that no adder feeds a
  // comparator. A saturated sum can still lose against eight times a
  // count of 2^21 or more, which the unsaturated sign does not see.
  wire [27:0] evict_margin = {4'd0, w3_bucket_negative} + {4'd0, w3_count} - {1'b0, w3_bucket_positive, 3'b000};
  wire        evict_reach = ~evict_margin[27] & ~(negative_sum[24] & (|w3_bucket_positive[23:21]));
  wire        w3_evict = w3_miss & evict_reach;

  // Flag of a walk step that loaded its report, for the updates and side
  // steps of that bucket that read it before the write landed
  wire w3_at_walk4 = (w3_index == walk4_index);
  wire w3_at_walk5 = (w3_index == walk5_index);
  wire w3_at_walk6 = (w3_index == walk6_index);
  wire w3_walk_flag = (walk4_set & w3_at_walk4) | (walk5_set & w3_at_walk5) | (walk6_set & w3_at_walk6);

  // Test the report threshold on each possible new count
  wire [25:0] hit_margin = {2'd0, w3_bucket_positive} + {2'd0, w3_count} - {2'd0, threshold};
  wire        hit_reaches = ~hit_margin[25];
  wire        held_reaches = (w3_bucket_positive >= threshold);
  wire        report_enabled = |threshold;
  wire        w3_current = ~(w3_epoch ^ epoch);

  // A carried entry that is due makes its report ahead of the update. With
  // the buffer busy, the entry keeps its bucket and its votes, the update
  // passes on as after a miss, and the report is deferred.
  wire        w3_unreported = ~(w3_bucket_reported | w3_walk_flag);
  wire        carried_due = w3_valid & w3_bucket_carried & report_enabled & held_reaches & w3_unreported;
  wire        carried_load = carried_due & ~report_valid;
  wire        carried_hold = carried_due & report_valid;

  // A carried entry is never live, so a hold never meets an eviction, and the
  // late eviction term keeps its single gate to the loop.
  assign result_replace = (~w3_live & ~carried_hold) | w3_evict;

  // The placed count was compared at W2. In the cycle in which a new
  // THRESHOLD takes effect that compare used the old value, so the test
  // is left to the walk that the write starts.
  wire        w3_placed_reaches = w3_count_reaches & ~walk_all;
  wire        report_room = report_enabled & w3_current & ~report_valid & ~carried_due;
  wire        count_reaches = result_replace ? w3_placed_reaches : (w3_hit ? hit_reaches : held_reaches);
  wire        already_reported = ~result_replace & (w3_bucket_reported | w3_walk_flag);
  wire        report_due = w3_valid & report_enabled & w3_current & count_reaches & ~already_reported & ~carried_hold;

  // An early superset of report_due, without the eviction compare, for the
  // buffer's data select, the walk's turn at the buffer and the quiet test.
  // Read the stored flag and count of a live bucket only, because a stale
  // bucket's words may never have been written. A miss adds no positive
  // votes, so only a hit is tested on its new count.
  wire        may_due3 = w3_valid & report_enabled & w3_current &
                         (w3_placed_reaches | (w3_live & w3_unreported & ((w3_key_match & hit_reaches) | held_reaches)));

  // An evicted entry still owes its report when it was due and not made
  wire        incumbent_owed = report_enabled & held_reaches & ~w3_bucket_reported & ~w3_walk_flag;

  // Form the new bucket
  assign result_key = result_replace ? w3_key : w3_bucket_key;
  assign result_positive = result_replace ? w3_count : (w3_hit ? positive_saturated : w3_bucket_positive);
  assign result_negative = result_replace ? 24'd0 : (w3_miss ? negative_saturated : w3_bucket_negative);
  assign result_evicted = w3_evict | (~result_replace & w3_bucket_evicted);
  assign result_reported = already_reported | (count_reaches & report_room);
  assign result_epoch = carried_hold ? w3_bucket_epoch : w3_epoch;
  assign result_carried = carried_hold;

  // W4: write data, out-candidate and report
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      w4_valid <= 1'b0;
      w4_write_half0 <= 1'b0;
      w4_write_half1 <= 1'b0;
      out_valid <= 1'b0;
      out_owed <= 1'b0;
      report_deferred <= 1'b0;
    end else begin
      w4_valid <= w3_valid;
      w4_write_half0 <= w3_valid & ~w3_index[7];
      w4_write_half1 <= w3_valid & w3_index[7];
      out_valid <= w3_valid & (w3_miss | carried_hold);
      out_owed <= w3_valid & (w3_miss | carried_hold) & (w3_evict ? incumbent_owed : w3_owed);
      report_deferred <= (report_due & (report_valid | carried_load)) | carried_hold;
    end
  end

  always @(posedge clk) begin
    w4_index <= w3_index;
    w4_key <= result_key;
    w4_positive <= result_positive;
    w4_negative <= result_negative;
    w4_evicted <= result_evicted;
    w4_reported <= result_reported;
    w4_epoch <= interval_start ? stale_epoch : result_epoch;
    w4_carried <= interval_start ? carry_sample(result_epoch, result_carried, w3_index[7]) : result_carried;
    out_key <= w3_evict ? w3_bucket_key : w3_key;
    out_count <= w3_evict ? w3_bucket_positive : w3_count;
    out_epoch <= w3_epoch;
    deferred_half <= w3_index[7];
  end

  // K3: walk test from the side-lane registers, without votes
  // A step loads only with the buffer empty, no update of the cycle able to
  // be due, and the flag register free or writing in this cycle.
  wire entry3_live = ~(entry3_epoch ^ epoch);
  wire entry3_alive = entry3_live | entry3_carried;
  wire side_flag = (walk4_set & (entry3_index == walk4_index)) |
                   (walk5_set & (entry3_index == walk5_index)) |
                   (walk6_set & (entry3_index == walk6_index));
  wire flag_writing = walk4_write0 | walk4_write1;
  wire walk_due = entry3_walk & ~entry3_skip & entry3_alive & report_enabled & (entry3_positive >= threshold) &
                  ~(entry3_reported | side_flag);
  wire walk_load = walk_due & buffer_empty & ~may_due3 & ~carried_due & (~walk4_set | flag_writing);
  wire walk_defer = walk_due & ~walk_load;
  wire walk_clean = entry3_walk & ~walk_defer;

  // Rewind a half whose step deferred, and drop its younger steps
  assign rewind0 = walk_defer & ~entry3_index[7];
  assign rewind1 = walk_defer & entry3_index[7];
  assign entry1_drop = entry1_walk & (entry1_index[7] ? rewind1 : rewind0);
  assign entry2_drop = entry2_walk & (entry2_index[7] ? rewind1 : rewind0);

  // Deferrals on each half, from the update's test a cycle late
  wire defer0 = walk_all | rewind0 | (report_deferred & ~deferred_half);
  wire defer1 = walk_all | rewind1 | (report_deferred & deferred_half);
  wire clean0 = walk_clean & ~entry3_index[7];
  wire clean1 = walk_clean & entry3_index[7];

  // Walk pointers, pending flags and clean counts
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      walk_pointer0 <= 7'd0;
      walk_pointer1 <= 7'd0;
      walk_pending0 <= 1'b0;
      walk_pending1 <= 1'b0;
      walk_clean0 <= 7'd0;
      walk_clean1 <= 7'd0;
      walk_turn <= 1'b0;
    end else begin
      if (defer0) begin
        walk_pending0 <= 1'b1;
        walk_clean0 <= 7'd0;
      end else if (clean0) begin
        walk_clean0 <= walk_clean0 + 7'd1;
        if (walk_clean0 == 7'd127) begin
          walk_pending0 <= 1'b0;
        end
      end

      if (defer1) begin
        walk_pending1 <= 1'b1;
        walk_clean1 <= 7'd0;
      end else if (clean1) begin
        walk_clean1 <= walk_clean1 + 7'd1;
        if (walk_clean1 == 7'd127) begin
          walk_pending1 <= 1'b0;
        end
      end

      if (rewind0) begin
        walk_pointer0 <= entry3_index[6:0];
      end else if (walk_grant & ~walk_half) begin
        walk_pointer0 <= walk_pointer0 + 7'd1;
      end

      if (rewind1) begin
        walk_pointer1 <= entry3_index[6:0];
      end else if (walk_grant & walk_half) begin
        walk_pointer1 <= walk_pointer1 + 7'd1;
      end

      if (walk_defer) begin
        walk_turn <= entry3_index[7];
      end else if (walk_grant) begin
        walk_turn <= ~walk_half;
      end
    end
  end

  // Carried entries: at an interval start, each entry that is live or still
  // carried in a half whose walk is pending is carried. It reads as empty,
  // and the walk and the updates that reach it still make its report. Every
  // epoch and carried bit that is sampled or held across the start is
  // carried in the same way, as the stale epoch is. The pending flags are
  // registers, so a half whose lap ends in the cycle of the start loses its
  // carried bits a cycle later, as every half does once its walk has ended.
  // No deferral can start a walk in that cycle, because the ways were
  // settled in the cycle before.

  // Store each bucket's carried bit. At the start the W4 write of that cycle
  // enters through its own result, as its epoch bit would.
  wire [255:0] bucket_live = ~(bucket_epoch ^ {256{epoch}});
  wire [255:0] carry_halves = {{128{walk_pending1}}, {128{walk_pending0}}};

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      bucket_carried <= 256'd0;
    end else begin
      if (interval_start) begin
        bucket_carried <= (bucket_live | bucket_carried) & carry_halves;
      end else begin
        bucket_carried <= bucket_carried & carry_halves;
      end
      if (w4_valid) begin
        bucket_carried[w4_index] <= interval_start ? carry_sample(w4_epoch, w4_carried, w4_index[7]) : w4_carried;
      end
    end
  end

  // K4: flag register, held until the high-word port of its half is free.
  // The port is free at W4 in the next cycle when the update now at W3 is of
  // the other half or a younger update of its bucket is behind it.
  wire       w3_superseded = w2_bypass[0] | w1_bypass[1] | w0_match3;
  wire       flag_free0 = ~(w3_valid & ~w3_index[7]) | w3_superseded;
  wire       flag_free1 = ~(w3_valid & w3_index[7]) | w3_superseded;
  wire       flag_cancel = w3_valid & result_replace & w3_at_walk4;
  wire       flag_next = walk_load | (walk4_set & ~flag_writing & ~flag_cancel);
  wire [7:0] flag_index = walk_load ? entry3_index : walk4_index;
  wire       flag_write0 = flag_next & ~flag_index[7] & flag_free0;
  wire       flag_write1 = flag_next & flag_index[7] & flag_free1;

  // K5 and K6: the bucket that the flag went to. A younger update that
  // replaces the entry of that bucket ends the stage's match, because the
  // flag belongs to the entry that was reported.
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      walk4_set <= 1'b0;
      walk4_write0 <= 1'b0;
      walk4_write1 <= 1'b0;
      walk5_set <= 1'b0;
      walk6_set <= 1'b0;
      write_high0 <= 1'b0;
      write_high1 <= 1'b0;
    end else begin
      walk4_set <= flag_next;
      walk4_write0 <= flag_write0;
      walk4_write1 <= flag_write1;
      write_high0 <= (w3_valid & ~w3_index[7]) | flag_write0;
      write_high1 <= (w3_valid & w3_index[7]) | flag_write1;
      walk5_set <= flag_writing & ~flag_cancel;
      walk6_set <= walk5_set & ~(w3_valid & result_replace & w3_at_walk5);
    end
  end

  always @(posedge clk) begin
    walk4_index <= flag_index;
    walk5_index <= walk4_index;
    walk6_index <= walk5_index;
  end

  // One-entry report buffer. A walk step loads only when no update of the
  // cycle can be due, so the data select needs only the early may_due3 and
  // the carried test.
  wire buffer_load = ((report_due | carried_due) & ~report_valid) | walk_load;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      report_valid <= 1'b0;
    end else if (buffer_load) begin
      report_valid <= 1'b1;
    end else if (report_take) begin
      report_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (buffer_load) begin
      report_key <= carried_due ? w3_bucket_key : (may_due3 ? result_key : entry3_key);
      report_count <= carried_due ? w3_bucket_positive : (may_due3 ? result_positive : entry3_positive);
    end
  end

  // Hold the last write for the read at the same edge
  always @(posedge clk) begin
    hold_key <= w4_key;
    hold_positive <= w4_positive;
    hold_negative <= w4_negative;
    hold_evicted <= w4_evicted;
    hold_reported <= w4_reported;
    hold_epoch <= interval_start ? stale_epoch : w4_epoch;
    hold_carried <= interval_start ? carry_sample(w4_epoch, w4_carried, w4_index[7]) : w4_carried;
  end

  // Settled: nothing owed, buffered, or about to load the buffer
  assign way_settled = ~walk_all & buffer_empty & ~may_due3 & ~carried_due & ~entry3_walk &
                       ~w0_owed & ~w1_owed & ~w2_owed & ~w3_owed & ~out_owed;

  // Quiet: settled, with no walk running or in flight
  assign way_quiet = way_settled & ~walk_pending0 & ~walk_pending1 & ~entry1_walk & ~entry2_walk;

  // Entry read result, zero for a bucket that is not live
  assign entry_read_done = (entry3_valid & ~entry3_walk) | entry_timeout;
  assign entry_read_error = entry_timeout;
  assign entry_read_data = {128{entry3_live}} & {1'b1, 13'd0, entry3_reported | side_flag, entry3_evicted, entry3_negative, entry3_positive, entry3_key};

endmodule
