// Top-level testbench

`timescale 1ns/1ps

module hhd_tb;

  import hhd_model_pkg::*;

  localparam int LANES = 4;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam longint AXI_TIMEOUT = 20000;
  localparam longint WATCHDOG_CYCLES = 1200000;
  localparam int CHAIN_SPAN = 128;
  localparam int MAX_PRINTED = 25;

  // Power variant of the workload (+power): cycles at full load before and in the measured window,
  // and the share of entries and light words that its short end checks read
  localparam longint POWER_WARMUP = 1000;
  localparam longint POWER_WINDOW = 3000;
  localparam int POWER_ENTRY_SAMPLES = 4;
  localparam int POWER_LIGHT_ONE_IN = 64;

  // The workload's end check reads one in four of every partition's entries (about 450 each),
  // so that all runs together stay within sign-off's budget of 40 s. Reading all 7,168 took
  // 616,000 cycles, three quarters of the whole bench time. +all_entries reads every entry, as
  // the probe runs do.
  localparam int WORKLOAD_ENTRY_ONE_IN = 4;

  // Reports that each partition must still hold for its queue in the top to stay filled
  // through the credit round trip. With fewer, a queue may run dry and lose its turn.
  localparam int ROUND_ROBIN_MARGIN = 12;
  localparam int HELD_REPORTS = 4;

  // Reports that a partition can hold in its path to the pins (top queue, partition queue, way
  // buffers). Further reports held back by rpt_ready were deferred, and the walk makes them at
  // its own pace, so the round robin is checked only over the reports that were in the path.
  localparam int PATH_REPORTS = 8 + 16 + 7;

  // Deferred report run: entries that cross in way 0 of partition 0 with rpt_ready low, more than
  // the report path holds (9 at the top, 16 in the partition queue, 1 way buffer), and the time
  // allowed after rpt_ready rises for every crossing to come out
  localparam int DEFERRED_KEYS = 40;
  localparam int DEFERRED_THRESHOLD = 2;
  localparam longint DEFERRED_WAIT = 4096;

  // Busy deep half run: the interval start's bound under traffic (interface guide, Intervals),
  // 4,096 settled cycles of walks and 600 for the start, with at most two reports held (R = 2),
  // its service time for the polling reads, and the longest that the run waits before it calls
  // the start lost
  localparam longint BUSY_START_BOUND = 4096 + 600 + 2;
  localparam longint BUSY_POLL_GAP = 200;

  // With nothing deferred the start waits only for the walks that the THRESHOLD write started,
  // and for at most 4,096 cycles of them, counted from the write
  localparam longint BUSY_LAP_BOUND = 4096 + 600;
  localparam longint BUSY_GIVE_UP = 60000;
  localparam int BUSY_FLOWS = 5;

  // Votes of each way-0 entry in front of a flow held in way 1: eight times as many misses outlast
  // the flow at every other cycle through the whole run (about 9,300 cycles)
  localparam int BUSY_SCAFFOLD_VOTES = 1000;

  // Walk beside a flow: updates of one flow at line rate, the THRESHOLD write after WALK_FLOW_WRITE of
  // them, and the threshold base of the run in which each lane's flow crosses its own THRESHOLD
  localparam int WALK_FLOW_UPDATES = 12000;
  localparam int WALK_FLOW_WRITE = 126;
  localparam int WALK_CROSS_BASE = 9000;

  // AXI reset edge run: the wait after its second interval start, longer than a start takes when
  // the lanes are idle (a sweep of 128 stale words a bank, then the hub's reads)
  localparam longint EDGE_START_WAIT = 3000;

  // Report walk run: offsets of the eviction after the THRESHOLD write that straddle the walk step,
  // and the crossings that fill the report path ahead of the deferred entries
  localparam int WALK_FIRST_OFFSET = 2;
  localparam int WALK_OFFSETS = 20;
  localparam int WALK_CROSSERS = 60;

  // Walks that meet after a core reset: a pair of buckets k and 128 + k, a span of buckets in both
  // halves close enough that each half defers and goes back, and the scaffold buckets that lead
  // to ways 1 and 2, which the walk reaches after the others
  localparam bit [7:0] MEET_PAIR [2] = '{8'd9, 8'd137};
  localparam bit [7:0] MEET_SPAN [8] = '{8'd16, 8'd19, 8'd22, 8'd23, 8'd24, 8'd147, 8'd150, 8'd152};
  localparam bit [7:0] MEET_SCAFFOLD = 8'd120;

  // Entry reads beside a walk step: the entry's place in each deep half, and the cycles after the
  // THRESHOLD write at which the reads start, which straddle the step
  localparam bit [6:0] BESIDE_PLACE = 7'd24;
  localparam int BESIDE_FIRST = 24;
  localparam int BESIDE_OFFSETS = 16;

  // Walk step behind an update of its bucket: the cycles after the THRESHOLD write at which the
  // holder's last update is sent. They straddle the step when the holder's place in its deep half
  // is 70 in way 2 and 77 in way 5, whose updates arrive 15 cycles later. A place of 64 or more
  // also tests bit 6 of the walk pointer in the bucket compares.
  localparam int BEHIND_FIRST = 138;
  localparam int BEHIND_OFFSETS = 9;

  // Later way flows: the way of each partition, the cycles of each stream of K, E's votes, which
  // are also its THRESHOLD, and the rounds of the four keys in turn. K's votes and the flows' stay
  // below THRESHOLD, and so do the scaffold entries.
  localparam int LATER_WAY [LANES] = '{3, 4, 6, 5};
  localparam int LATER_STREAM = 200;
  localparam int LATER_THRESHOLD = 400;
  localparam int LATER_ROUNDS = 150;

  // Carried step at the flip: the later way of partitions 1 to 3 (lane 0 carries the marker), the
  // scaffold votes on each route, the cycles that a walk of way 0 is held for the start's count,
  // the cycles before the start, and the AXI cycles by which the CTRL write waits. Then the clock
  // cycles from the AXI edge before that wait to the end of flows aimed at way 0, and the updates
  // from their last update to the flip. Each way is five cycles further on, so its flows stop five
  // cycles sooner. The last two follow the start's latency in this design, and the run fails when
  // the flip lands elsewhere.
  localparam int CARRY_WAY [LANES] = '{0, 4, 3, 5};
  localparam int CARRY_SCAFFOLD = 120;
  localparam longint CARRY_HOLD = 4200;
  localparam longint CARRY_SETTLE = 300;
  localparam int CARRY_DELAY = 4;
  localparam int CARRY_STOP = 29;
  localparam int CARRY_LEAD = 4;

  localparam int BG_IDLE = 0;
  localparam int BG_WORKLOAD = 1;
  localparam int BG_MARKER = 2;
  localparam int BG_HALF0 = 3;
  localparam int BG_RANDOM = 4;
  localparam int BG_ROTATE = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [1:0] DECERR = 2'b11;

  // Clocks and resets
  real  period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // Design ports
  logic        upd_valid [LANES];
  logic [63:0] upd_key [LANES];
  wire         rpt_valid;
  wire  [95:0] rpt_data;
  logic        rpt_ready;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [17:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [17:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [43:0] scan_in;
  wire  [43:0] scan_out;

  hhd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd0_valid    (upd_valid[0]),
    .upd0_key      (upd_key[0]),
    .upd1_valid    (upd_valid[1]),
    .upd1_key      (upd_key[1]),
    .upd2_valid    (upd_valid[2]),
    .upd2_key      (upd_key[2]),
    .upd3_valid    (upd_valid[3]),
    .upd3_key      (upd_key[3]),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  hhd_ref_model model;

  // Run state
  string  test_name;
  bit     power_run;
  bit     all_entries;
  longint cycle;
  int     errors;
  longint accept_from;
  bit     core_in_reset;
  bit [63:0] random_state;

  // Update lanes
  int        background [LANES];
  bit [64:0] lane_queue [LANES][$];
  longint    lane_sent [LANES];
  longint    full_cycles;
  bit        count_full;
  bit [63:0] flow_key [LANES][64];
  bit [63:0] marker_key [LANES];
  longint    marker_last [LANES];
  int        exclude_bucket [LANES];
  bit [63:0] half_key [LANES][8];
  bit [63:0] rotate_key [LANES][BUSY_FLOWS];
  int        rotate_count [LANES];
  longint    rotate_last [LANES][BUSY_FLOWS];

  // Exact replay at an interval start, from the probes when they are compiled in
`ifdef HHD_PROBES
  localparam bit EXACT_BOUNDARY = 1'b1;
`else
  localparam bit EXACT_BOUNDARY = 1'b0;
`endif

  // Model hold across an interval start under traffic
  bit        model_hold;
  longint    flip_at [LANES];
  bit [63:0] pending_key [LANES][$];
  longint    pending_index [LANES][$];
  longint    optional_requests [LANES];

  // Light request log
  bit        touched [2][1024];
  bit        log_requests;
  int        log_part [$];
  bit [12:0] log_address0 [$];
  bit [12:0] log_address1 [$];
  longint    log_index [$];

  // Reports seen at the pins
  bit [95:0] report_seen [$];
  longint    report_cycle [$];
  int        reports_matched;
  longint    reports_per_part [LANES];
  int        ready_mode;
  int        ready_percent;

  // AXI handshake times of the last transfer
  longint    last_request_cycle;
  longint    last_response_cycle;

  // Light paths through the heavy ways
  bit [7:0]  path_group [LANES][7];
  bit [7:0]  scaffold_bucket [LANES][7];
  int        path_reps [LANES];
  int        reserved [LANES][7][256];

  // Report an error
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
    end

    // Stop once the run has clearly failed, so that a broken design does not wait out every time-out
    if (errors == MAX_PRINTED) begin
      $display("[cycle %0d] test %s stopped after %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    bit [63:0] value;
    value = random64();
    return int'(value[62:31] % limit);
  endfunction

  // Keys never have a zero low half, so one word-0 read tells an empty bucket
  function automatic bit [63:0] random_key();
    bit [63:0] key;
    key = random64();
    if (key[31:0] == 32'd0) begin
      key[0] = 1'b1;
    end
    return key;
  endfunction

  // Generate the clocks
  initial begin
    period_ns = 0.714;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns given, using %0.3f ns", period_ns);
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    cycle = 0;
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR [cycle %0d] watchdog expired in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Pick the next update of a lane
  task automatic next_update(input int lane, input longint index, output bit valid, output bit [63:0] key);
    int choice;
    valid = 1'b0;
    key = random64();
    if (index >= accept_from && lane_queue[lane].size() > 0) begin
      bit [64:0] entry;
      entry = lane_queue[lane].pop_front();
      valid = entry[64];
      key = entry[63:0];
      return;
    end
    case (background[lane])
      BG_WORKLOAD: begin
        valid = 1'b1;
        choice = random_below(100);
        if (choice < 70) begin
          key = random_key();
          while (exclude_bucket[lane] >= 0 && model.bucket_of(0, key) == exclude_bucket[lane]) begin
            key = random_key();
          end
        end else if (choice < 82) begin
          key = flow_key[lane][random_below(4)];
        end else if (choice < 92) begin
          key = flow_key[lane][4 + random_below(12)];
        end else begin
          key = flow_key[lane][random_below(64)];
        end
      end
      BG_MARKER: begin
        valid = 1'b1;
        key = marker_key[lane];
        marker_last[lane] = index;
      end
      BG_HALF0: begin
        valid = 1'b1;
        key = half_key[lane][random_below(8)];
      end
      BG_RANDOM: begin
        valid = 1'b1;
        key = random_key();
      end
      BG_ROTATE: begin
        int turn;
        turn = int'(index % longint'(rotate_count[lane]));
        valid = 1'b1;
        key = rotate_key[lane][turn];
        rotate_last[lane][turn] = index;
      end
      default: begin
        valid = 1'b0;
      end
    endcase
  endtask

  // Give an accepted update to the model
  task automatic apply_update(int lane, bit [63:0] key, longint index, int stop_way = -1);
    bit        passed;
    bit [12:0] address0;
    bit [12:0] address1;
    bit [7:0]  increment;
    model.process_update(lane, key, index, passed, address0, address1, increment, stop_way);
    if (passed) begin
      touched[0][address0[12:3]] = 1'b1;
      touched[1][address1[12:3]] = 1'b1;
      if (log_requests) begin
        log_part.push_back(lane);
        log_address0.push_back(address0);
        log_address1.push_back(address1);
        log_index.push_back(index);
      end
    end
  endtask

  task automatic take_update(int lane, bit [63:0] key, longint index);
    if (index < accept_from) begin
      return;
    end
    lane_sent[lane]++;
    if (model_hold) begin
      pending_key[lane].push_back(key);
      pending_index[lane].push_back(index);
    end else begin
      apply_update(lane, key, index);
    end
  endtask

  // Watch the report stream at the rising edge
  always @(posedge clk) begin
    if (rst_n === 1'b1 && !core_in_reset) begin
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
        fail("rpt_valid is unknown");
      end else if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        report_seen.push_back(rpt_data);
        report_cycle.push_back(cycle);
      end
    end
    cycle = cycle + 1;
  end

  // Drive the lanes and the report ready at the falling edge
  // Every input of the design changes half a cycle away from the edge that samples it, so no
  // simulator can order a bench assignment ahead of the design's own sampling.
  always @(negedge clk) begin
    bit        valid;
    bit [63:0] key;
    int        lanes_valid;
    lanes_valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_update(lane, cycle + 1, valid, key);
      upd_valid[lane] = valid;
      upd_key[lane] = key;
      if (valid) begin
        lanes_valid++;
        take_update(lane, key, cycle + 1);
      end
    end
    if (count_full && lanes_valid == LANES) begin
      full_cycles++;
    end
    case (ready_mode)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_TOGGLE: rpt_ready = cycle[0];
      READY_RANDOM: rpt_ready = random_below(100) < ready_percent;
      default: rpt_ready = 1'b0;
    endcase
  end

  // Waiting
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_queue[lane].size() > 0) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic quiesce(longint drain);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_IDLE;
    end
    wait_lanes_empty();
    wait_cycles(drain);
  endtask

  // AXI master: one process runs every transfer, so the tasks that call it stay small
  bit        axi_go;
  bit        axi_done;
  bit        axi_is_write;
  bit [17:0] axi_address;
  bit [31:0] axi_write_data;
  bit [3:0]  axi_strobe;
  bit [31:0] axi_read_data;
  bit [1:0]  axi_response;

  // Channel timing of the next transfers
  // A positive write_gap offers the address that many cycles ahead of the data, and a negative
  // one the data ahead of the address. response_wait holds the response ready low for that many
  // AXI cycles after the response is valid.
  int        write_gap;
  int        response_wait;

  initial begin
    axi_go = 1'b0;
    axi_done = 1'b0;
    forever begin
      wait (axi_go);
      axi_go = 1'b0;
      if (axi_is_write) begin
        run_write();
      end else begin
        run_read();
      end
      axi_done = 1'b1;
    end
  end

  task automatic run_read();
    longint start;
    @(negedge clk);
    s_axi_araddr <= axi_address;
    s_axi_arvalid <= 1'b1;
    start = cycle;
    axi_read_data = 32'd0;
    axi_response = DECERR;
    forever begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1) begin
        break;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read 0x%05h: no arready", axi_address));
        s_axi_arvalid <= 1'b0;
        return;
      end
    end
    last_request_cycle = cycle;
    @(negedge clk);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= response_wait == 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1) begin
        break;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI read 0x%05h: no rvalid", axi_address));
        s_axi_rready <= 1'b0;
        return;
      end
    end

    // Hold rready low for a while and see that the response stays as it is
    if (response_wait > 0) begin
      bit [31:0] held_data;
      bit [1:0]  held_response;
      held_data = s_axi_rdata;
      held_response = s_axi_rresp;
      repeat (response_wait) begin
        @(posedge axi_clk);
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_data || s_axi_rresp !== held_response) begin
          fail($sformatf("AXI read 0x%05h: response changed while rready was low", axi_address));
        end
      end
      @(negedge clk);
      s_axi_rready <= 1'b1;
      @(posedge axi_clk);
    end
    last_response_cycle = cycle;
    axi_read_data = s_axi_rdata;
    axi_response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready <= 1'b0;
    if ((^axi_read_data) === 1'bx || (^axi_response) === 1'bx) begin
      fail($sformatf("AXI read 0x%05h: unknown data or response", axi_address));
    end
    if (axi_response != OKAY && axi_read_data != 32'd0) begin
      fail($sformatf("AXI read 0x%05h: error response %0d carries data 0x%08h", axi_address, axi_response,
                     axi_read_data));
    end
  endtask

  task automatic run_write();
    longint start;
    bit     address_done;
    bit     data_done;
    @(negedge clk);
    start = cycle;
    address_done = 1'b0;
    data_done = 1'b0;
    axi_response = DECERR;
    while (!(address_done && data_done)) begin
      bit take_address;
      bit take_data;

      // Offer each channel once its turn has come
      if (!address_done && s_axi_awvalid !== 1'b1 && cycle - start >= -write_gap) begin
        s_axi_awaddr <= axi_address;
        s_axi_awvalid <= 1'b1;
      end
      if (!data_done && s_axi_wvalid !== 1'b1 && cycle - start >= write_gap) begin
        s_axi_wdata <= axi_write_data;
        s_axi_wstrb <= axi_strobe;
        s_axi_wvalid <= 1'b1;
      end
      @(posedge axi_clk);
      take_address = !address_done && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      take_data = !data_done && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      @(negedge clk);
      if (take_address) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (take_data) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write 0x%05h: no awready or wready", axi_address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    last_request_cycle = cycle;
    s_axi_bready <= response_wait == 0;
    forever begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1) begin
        break;
      end
      if (cycle - start > AXI_TIMEOUT) begin
        fail($sformatf("AXI write 0x%05h: no bvalid", axi_address));
        s_axi_bready <= 1'b0;
        return;
      end
    end

    // Hold bready low for a while and see that the response stays as it is
    if (response_wait > 0) begin
      bit [1:0] held_response;
      held_response = s_axi_bresp;
      repeat (response_wait) begin
        @(posedge axi_clk);
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_response) begin
          fail($sformatf("AXI write 0x%05h: response changed while bready was low", axi_address));
        end
      end
      @(negedge clk);
      s_axi_bready <= 1'b1;
      @(posedge axi_clk);
    end
    last_response_cycle = cycle;
    axi_response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input bit [17:0] address, output bit [31:0] data, output bit [1:0] response);
    axi_address = address;
    axi_is_write = 1'b0;
    axi_done = 1'b0;
    axi_go = 1'b1;
    wait (axi_done);
    data = axi_read_data;
    response = axi_response;
  endtask

  task automatic axi_write(input bit [17:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    axi_address = address;
    axi_write_data = data;
    axi_strobe = strobe;
    axi_is_write = 1'b1;
    axi_done = 1'b0;
    axi_go = 1'b1;
    wait (axi_done);
    response = axi_response;
  endtask

  task automatic wait_address_taken();
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1) begin
      @(posedge axi_clk);
    end
    @(negedge clk);
  endtask

  // Address map
  function automatic bit [17:0] part_register(int part, int index);
    return 18'h30000 | (18'(part) << 8) | (18'(index) << 2);
  endfunction

  function automatic bit [17:0] entry_address(int part, int way, int bucket, int word);
    return (18'(part) << 15) | (18'(way) << 12) | (18'(bucket) << 4) | (18'(word) << 2);
  endfunction

  function automatic bit [17:0] light_address(int row, int bank, int word, int half);
    return 18'h20000 | (18'(row) << 13) | (18'(bank) << 10) | (18'(word) << 3) | (18'(half) << 2);
  endfunction

  // Register access expected to succeed
  task automatic read_ok(input bit [17:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("read 0x%05h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic write_ok(bit [17:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != OKAY) begin
      fail($sformatf("write 0x%05h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic expect_read(bit [17:0] address, bit [1:0] expected, string what);
    bit [31:0] data;
    bit [1:0]  response;
    axi_read(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s: read 0x%05h answered %0d, expected %0d", what, address, response, expected));
    end
  endtask

  task automatic expect_write(bit [17:0] address, bit [1:0] expected, string what);
    bit [1:0] response;
    axi_write(address, 32'h5A5A_A5A5, 4'hF, response);
    if (response != expected) begin
      fail($sformatf("%s: write 0x%05h answered %0d, expected %0d", what, address, response, expected));
    end
  endtask

  // Entry read: word 0 captures, words 1 to 3 come from the capture
  task automatic read_entry(input int part, input int way, input int bucket, output bit [127:0] image,
                            output bit [1:0] response, output longint request_cycle, output longint response_cycle);
    bit [31:0] data;
    bit [1:0]  word_response;
    image = 128'd0;
    axi_read(entry_address(part, way, bucket, 0), data, response);
    request_cycle = last_request_cycle;
    response_cycle = last_response_cycle;
    if (response != OKAY) begin
      return;
    end
    image[31:0] = data;
    for (int word = 1; word < 4; word++) begin
      axi_read(entry_address(part, way, bucket, word), data, word_response);
      if (word_response != OKAY) begin
        fail($sformatf("entry p%0d w%0d b%0d word %0d answered %0d", part, way, bucket, word, word_response));
      end
      image[32 * word +: 32] = data;
    end
  endtask

  function automatic string image_text(bit [127:0] image);
    return $sformatf("live %0d key %016h pos %0d neg %0d flag %0d rep %0d", image[127], image[63:0],
                     image[87:64], image[111:88], image[112], image[113]);
  endfunction

  // Entry against the model with no update in flight
  task automatic check_entry(int part, int way, int bucket, bit with_reported);
    bit [127:0] expected;
    bit [127:0] image;
    bit [127:0] mask;
    bit [31:0]  data;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    expected = model.entry_image(part, way, bucket);
    mask = ~(128'd0);
    if (!with_reported) begin
      mask[113] = 1'b0;
    end
    if (!expected[127]) begin
      axi_read(entry_address(part, way, bucket, 0), data, response);
      if (response != OKAY) begin
        fail($sformatf("entry p%0d w%0d b%0d answered %0d", part, way, bucket, response));
        return;
      end
      if (data == 32'd0) begin
        return;
      end
    end
    read_entry(part, way, bucket, image, response, request_cycle, response_cycle);
    if (response != OKAY) begin
      fail($sformatf("entry p%0d w%0d b%0d answered %0d", part, way, bucket, response));
    end else if ((image & mask) != (expected & mask)) begin
      fail($sformatf("entry p%0d w%0d b%0d: seen %s, model %s", part, way, bucket,
                     image_text(image), image_text(expected)));
    end
  endtask

  // Entry read under traffic: the image must be one the bucket held during the read
  task automatic check_entry_under_traffic(int part, int way, int bucket);
    bit [127:0] image;
    bit [127:0] mask;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    int         verdict;
    read_entry(part, way, bucket, image, response, request_cycle, response_cycle);
    if (response != OKAY) begin
      fail($sformatf("entry p%0d w%0d b%0d under traffic answered %0d", part, way, bucket, response));
      return;
    end
    mask = ~(128'd0);
    mask[113] = 1'b0;
    verdict = model.window_match(part, way, bucket, request_cycle - CHAIN_SPAN, response_cycle, image, mask);
    if (verdict < 0) begin
      fail($sformatf("entry p%0d w%0d b%0d: model history too short to judge the read", part, way, bucket));
    end else if (verdict == 0) begin
      fail($sformatf("entry p%0d w%0d b%0d under traffic: seen %s, never held between cycles %0d and %0d (model now %s)",
                     part, way, bucket, image_text(image), request_cycle - CHAIN_SPAN, response_cycle,
                     image_text(model.entry_image(part, way, bucket))));
    end
  endtask

  // Light word against the model
  task automatic check_light(int row, int bank, int word, int half);
    bit [31:0] data;
    bit [31:0] expected;
    read_ok(light_address(row, bank, word, half), data);
    expected = model.light_word(row, bank, word, half);
    if (data != expected) begin
      fail($sformatf("light row %0d bank %0d word %0d half %0d: seen %08h, model %08h",
                     row, bank, word, half, data, expected));
    end
  endtask

  task automatic check_touched_light(int one_in = 1);
    int words;
    words = 0;
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 1024; index++) begin
        if (touched[row][index] && (one_in == 1 || random_below(one_in) == 0)) begin
          check_light(row, index / 128, index % 128, 0);
          check_light(row, index / 128, index % 128, 1);
          words++;
        end
      end
    end
    $display("[cycle %0d] checked %0d light words against the model", cycle, words);
  endtask

  task automatic clear_touched();
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 1024; index++) begin
        touched[row][index] = 1'b0;
      end
    end
  endtask

  // Match the reports received so far
  task automatic match_reports();
    while (reports_matched < report_seen.size()) begin
      bit [95:0] data;
      int        part;
      int        way;
      data = report_seen[reports_matched];
      part = data[4:3];
      way = data[2:0];
      if (data[7:5] != 3'd0) begin
        fail($sformatf("report %0d: source field %02h has bits above the partition", reports_matched, data[7:0]));
      end else if (!model.match_report(part, way, data[95:32], data[31:8])) begin
        fail($sformatf("report %0d at cycle %0d: key %016h count %0d p%0d way %0d matches no open crossing (lost order, duplicate or wrong count)",
                       reports_matched, report_cycle[reports_matched], data[95:32], data[31:8], part, way));
      end
      reports_per_part[part]++;
      reports_matched++;
    end
  endtask

  // Wait until the stream has sent everything it counted
  task automatic drain_reports();
    bit [31:0] sent;
    int        tries;
    ready_mode = READY_ALWAYS;
    tries = 0;
    forever begin
      wait_cycles(200);
      read_ok(18'h3100C, sent);
      if (sent == report_seen.size()) begin
        wait_cycles(100);
        read_ok(18'h3100C, sent);
        if (sent == report_seen.size()) begin
          break;
        end
      end
      tries++;
      if (tries > 40) begin
        fail($sformatf("RPT_SENT %0d never matched the %0d reports seen", sent, report_seen.size()));
        break;
      end
    end
    match_reports();
  endtask

  // Partition counters against the model
  task automatic check_part_counters(int part, bit exact_reports, longint extra_requests = 0);
    bit [31:0] value;
    longint    sure;
    longint    optional;
    read_ok(part_register(part, 2), value);
    if (value != 32'(model.updates[part])) begin
      fail($sformatf("p%0d UPDATES %0d, model %0d", part, value, model.updates[part]));
    end
    read_ok(part_register(part, 3), value);
    if (value != 32'(reports_per_part[part])) begin
      fail($sformatf("p%0d REPORTS %0d, reports seen at the pins %0d", part, value, reports_per_part[part]));
    end
    // Each report may also have come from the walk after its own test was deferred
    read_ok(part_register(part, 4), value);
    sure = model.event_tally(part, 1);
    optional = model.event_tally(part, 2);
    optional += model.ambiguous[part];
    if (exact_reports && optional == 0 && model.walk_matches[part] == 0 && value != 32'(sure)) begin
      fail($sformatf("p%0d REPORT_DEFERRED %0d, model %0d", part, value, sure));
    end else if (value < 32'(sure) || value > 32'(sure + optional + model.walk_matches[part])) begin
      fail($sformatf("p%0d REPORT_DEFERRED %0d outside model %0d to %0d", part, value, sure,
                     sure + optional + model.walk_matches[part]));
    end
    read_ok(part_register(part, 8), value);
    sure = model.lost_tally(part, 0);
    optional = model.lost_tally(part, 1);
    if (value < 32'(sure) || value > 32'(sure + optional)) begin
      fail($sformatf("p%0d REPORT_LOST %0d outside model %0d to %0d", part, value, sure, sure + optional));
    end
    read_ok(part_register(part, 5), value);
    if (value > 32'(model.light_requests[part] + extra_requests) ||
        value < 32'(model.light_requests[part] - optional_requests[part])) begin
      fail($sformatf("p%0d LREQS %0d outside model %0d to %0d", part, value,
                     model.light_requests[part] - optional_requests[part], model.light_requests[part] + extra_requests));
    end
  endtask

  task automatic expect_register(bit [17:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_ok(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d (0x%08h), expected %0d", what, value, value, expected));
    end
  endtask

  task automatic check_drops_zero();
    for (int index = 0; index < 16; index++) begin
      expect_register(18'h31100 + 18'(4 * index), 32'd0, $sformatf("LDROP row %0d bank %0d", index / 8, index % 8));
    end
  endtask

  // All buckets of a partition against the model
  task automatic check_all_entries(int part, bit with_reported);
    for (int way = 0; way < model.heavy_ways; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        check_entry(part, way, bucket, with_reported);
      end
    end
    $display("[cycle %0d] checked all %0d entries of partition %0d", cycle, 256 * model.heavy_ways, part);
  endtask

  // A share of a partition's buckets against the model: each bucket of each way with a chance of
  // one in one_in, drawn from the bench's own random sequence
  task automatic check_share_entries(int part, bit with_reported, int one_in);
    int checked;
    checked = 0;
    for (int way = 0; way < model.heavy_ways; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        if (one_in == 1 || random_below(one_in) == 0) begin
          check_entry(part, way, bucket, with_reported);
          checked++;
        end
      end
    end
    $display("[cycle %0d] checked %0d of the %0d entries of partition %0d", cycle, checked,
             256 * model.heavy_ways, part);
  endtask

  task automatic check_sample_entries(int part, int count);
    for (int sample = 0; sample < count; sample++) begin
      check_entry(part, random_below(model.heavy_ways), random_below(256), 1'b1);
    end
    $display("[cycle %0d] checked %0d sampled entries of partition %0d", cycle, count, part);
  endtask

  // Wait until no sweep runs and no start is pending
  task automatic wait_light_settled();
    bit [31:0] status;
    int        tries;
    tries = 0;
    forever begin
      read_ok(18'h31004, status);
      if (status[2:1] == 2'b00) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail("sweep or interval start never finished");
        break;
      end
      wait_cycles(20);
    end
  endtask

  // Wait until no partition has reports waiting in its ways (partition STATUS bit 2)
  task automatic wait_ways_quiet();
    bit [31:0] status;
    for (int part = 0; part < LANES; part++) begin
      int tries;
      tries = 0;
      forever begin
        read_ok(part_register(part, 1), status);
        if (!status[2]) begin
          break;
        end
        tries++;
        if (tries > 2000) begin
          fail($sformatf("p%0d STATUS bit 2 never cleared", part));
          break;
        end
        wait_cycles(20);
      end
    end
  endtask

  // Core reset pulse, released between clock edges
  task automatic pulse_core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    accept_from = NEVER;
    model.reset_all();
    for (int lane = 0; lane < LANES; lane++) begin
      optional_requests[lane] = 0;
      reports_per_part[lane] = 0;
    end
    report_seen.delete();
    report_cycle.delete();
    reports_matched = 0;
    clear_touched();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    accept_from = cycle + 3;
    wait (cycle + 1 >= accept_from);
    core_in_reset = 1'b0;
  endtask

  // Core reset that starts as a transfer is offered: a THRESHOLD write or read
  // The bridge may take the transfer only after the reset ends, and then answers it normally.
  bit        transfer_done;
  bit [31:0] transfer_data;
  bit [1:0]  transfer_response;

  task automatic offer_transfer(bit is_write);
    if (is_write) begin
      axi_write(part_register(2, 0), 32'h00AB_CDEF, 4'hF, transfer_response);
    end else begin
      axi_read(part_register(2, 0), transfer_data, transfer_response);
    end
    transfer_done = 1'b1;
  endtask

  task automatic reset_with_transfer(bit is_write);
    transfer_done = 1'b0;
    fork
      pulse_core_reset(6);
      offer_transfer(is_write);
    join_any
  endtask

  task automatic check_transfer_after_reset(bit is_write, longint release_cycle);
    wait (transfer_done);
    $display("[cycle %0d] %s offered as the core reset started, taken at cycle %0d, reset released at %0d",
             cycle, is_write ? "write" : "read", last_request_cycle, release_cycle);
    if (last_request_cycle <= release_cycle) begin
      fail($sformatf("bridge took a transfer at cycle %0d while the core was in reset", last_request_cycle));
    end
    if (transfer_response != OKAY) begin
      fail($sformatf("transfer offered at the core reset answered %0d, expected OKAY", transfer_response));
    end
    if (is_write) begin
      model.threshold[2] = 32'h00AB_CDEF;
      expect_register(part_register(2, 0), 32'h00AB_CDEF, "p2 THRESHOLD written across the core reset");
    end else if (transfer_data != 32'd0) begin
      fail($sformatf("THRESHOLD read across the core reset gave %08h, expected the reset value 0", transfer_data));
    end
  endtask

  // Reset both domains and learn the way count
  task automatic start_run();
    bit [31:0] status;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_in_reset = 1'b1;
    accept_from = NEVER;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 44'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 18'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 18'd0;
    s_axi_rready = 1'b0;
    write_gap = 0;
    response_wait = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_IDLE;
      exclude_bucket[lane] = -1;
      lane_sent[lane] = 0;
      optional_requests[lane] = 0;
      reports_per_part[lane] = 0;
      upd_valid[lane] = 1'b0;
      upd_key[lane] = 64'd0;
    end
    rpt_ready = 1'b1;
    model_hold = 1'b0;
    log_requests = 1'b0;
    reports_matched = 0;
    count_full = 1'b0;
    full_cycles = 0;
    clear_touched();
    repeat (8) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    accept_from = cycle + 3;
    wait (cycle + 1 >= accept_from);
    core_in_reset = 1'b0;
    if (model.self_test(64'h243F_6A88_85A3_08D3) != 0) begin
      fail("model hash tables disagree with the serial CRC");
    end
    if (model.bucket_of(0, 64'h0123_4567_89AB_CDEF) != 8'h51 || model.bucket_of(1, 64'h0123_4567_89AB_CDEF) != 8'h55 ||
        model.light_address(0, 64'h0123_4567_89AB_CDEF) != 13'h059B ||
        model.light_address(1, 64'h0123_4567_89AB_CDEF) != 13'h12D1) begin
      fail("model hash disagrees with the interface example");
    end
    read_ok(part_register(0, 1), status);
    model.heavy_ways = status[6:4];
    $display("[cycle %0d] partitions report %0d heavy ways", cycle, status[6:4]);
    if (status[6:4] < 3 || status[6:4] > 7) begin
      fail($sformatf("STATUS gives %0d heavy ways, outside 3 to 7", status[6:4]));
      model.heavy_ways = 6;
    end
    for (int part = 1; part < LANES; part++) begin
      expect_register(part_register(part, 1), status, $sformatf("p%0d STATUS", part));
    end
    wait_light_settled();
  endtask

  task automatic set_threshold(int part, int value);
    write_ok(part_register(part, 0), 32'(value));
    model.threshold_walk(part, value, model.updates[part]);
  endtask

  // Keys with prescribed hash bits
  task automatic find_key(output bit [63:0] key);
    bit ok;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ok = model.solve_key(random64(), key);
      if (!ok) begin
        break;
      end
      if (key[31:0] != 32'd0) begin
        return;
      end
    end
    fail("no key meets the hash constraints");
  endtask

  task automatic key_with_bucket(input int way_count, input bit [7:0] buckets [7], output bit [63:0] key);
    model.constraints_clear();
    for (int way = 0; way < way_count; way++) begin
      model.constrain_bits(way, 0, 8, {8'd0, buckets[way]});
    end
    find_key(key);
  endtask

  // Build a path that pass keys of one partition follow through every way
  // Each way has a group of path buckets (four in way 0, two elsewhere, so that the path and a
  // full light address stay independent constraints). Scaffold buckets carry the fillers' own
  // misses, so the path buckets take misses only from pass keys.
  function automatic int group_bits(int way);
    return way == 0 ? 2 : 1;
  endfunction

  task automatic build_path(int part, int reps);
    int         ways;
    int         scaffold_reps [7];
    int         misses;
    int         members;
    bit [7:0]   route [7];
    bit [63:0]  key;
    bit         busy [256];
    bit         free;
    ways = model.heavy_ways;
    path_reps[part] = reps;
    for (int way = 0; way < ways; way++) begin
      members = 1 << group_bits(way);
      for (int bucket = 0; bucket < 256; bucket++) begin
        busy[bucket] = model.bucket_live[part][way][bucket];
      end
      do begin
        path_group[part][way] = 8'(random_below(256 / members) * members);
        free = 1'b1;
        for (int member = 0; member < members; member++) begin
          free &= !busy[path_group[part][way] + member];
        end
      end while (!free);
      for (int member = 0; member < members; member++) begin
        busy[path_group[part][way] + member] = 1'b1;
      end
      do begin
        scaffold_bucket[part][way] = 8'(random_below(256));
      end while (busy[scaffold_bucket[part][way]]);
    end
    for (int way = ways - 2; way >= 0; way--) begin
      misses = 0;
      for (int deeper = way + 1; deeper < ways; deeper++) begin
        misses += (1 << group_bits(deeper)) * reps;
      end
      for (int deeper = way + 1; deeper <= ways - 2; deeper++) begin
        misses += scaffold_reps[deeper];
      end
      scaffold_reps[way] = misses / 8 + 1;
    end
    for (int way = 0; way <= ways - 2; way++) begin
      for (int upper = 0; upper <= way; upper++) begin
        route[upper] = scaffold_bucket[part][upper];
      end
      key_with_bucket(way + 1, route, key);
      repeat (scaffold_reps[way]) lane_queue[part].push_back({1'b1, key});
    end
    for (int way = 0; way < ways; way++) begin
      for (int member = 0; member < (1 << group_bits(way)); member++) begin
        for (int upper = 0; upper < way; upper++) begin
          route[upper] = scaffold_bucket[part][upper];
        end
        route[way] = path_group[part][way] + 8'(member);
        key_with_bucket(way + 1, route, key);
        repeat (reps) lane_queue[part].push_back({1'b1, key});
      end
    end
    clear_reservations(part);
  endtask

  // Forget planned misses once the model has taken them
  task automatic clear_reservations(int part);
    for (int way = 0; way < 7; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        reserved[part][way][bucket] = 0;
      end
    end
  endtask

  // A key that follows the path and lands on the given light bits
  // row0_bits and row1_bits give how many low bits of each light address are fixed.
  task automatic pass_key(input int part, input bit [12:0] row0, input int row0_low, input int row0_bits,
                          input bit [12:0] row1, input int row1_low, input int row1_bits, input int passes,
                          output bit [63:0] key);
    bit ok;
    bit fits;
    int bucket;
    for (int attempt = 0; attempt < 200; attempt++) begin
      model.constraints_clear();
      for (int way = 0; way < model.heavy_ways; way++) begin
        model.constrain_bits(way, group_bits(way), 8 - group_bits(way), 16'(path_group[part][way] >> group_bits(way)));
      end
      if (row0_bits > 0) begin
        model.constrain_bits(7, row0_low, row0_bits, 16'(row0 >> row0_low));
      end
      if (row1_bits > 0) begin
        model.constrain_bits(8, row1_low, row1_bits, 16'(row1 >> row1_low));
      end
      ok = model.solve_key(random64(), key);
      if (!ok) begin
        fail($sformatf("p%0d: path and light constraints have no solution", part));
        return;
      end
      fits = key[31:0] != 32'd0;
      for (int way = 0; way < model.heavy_ways; way++) begin
        bucket = model.bucket_of(way, key);
        if (!model.bucket_live[part][way][bucket]) begin
          // A path bucket whose fillers are still queued will hold them with no misses
          if (reserved[part][way][bucket] + passes >= 8 * path_reps[part]) begin
            fits = 1'b0;
          end
        end else if (model.bucket_key[part][way][bucket] == key ||
                     model.bucket_neg[part][way][bucket] + reserved[part][way][bucket] + passes >=
                     8 * model.bucket_pos[part][way][bucket]) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        for (int way = 0; way < model.heavy_ways; way++) begin
          bucket = model.bucket_of(way, key);
          reserved[part][way][bucket] += passes;
        end
        return;
      end
    end
    fail($sformatf("p%0d: no pass key with room left on the path", part));
  endtask

  // A light request is only seen through its counters: pass keys aimed at one word
  task automatic pass_to_word(input int part, input int row, input int bank, input int word, input int counter,
                              input int passes, output bit [63:0] key);
    bit [12:0] address;
    address = {bank[2:0], word[6:0], counter[2:0]};
    if (row == 0) begin
      pass_key(part, address, counter < 0 ? 3 : 0, counter < 0 ? 10 : 13, 13'd0, 0, 0, passes, key);
    end else begin
      pass_key(part, 13'd0, 0, 0, address, counter < 0 ? 3 : 0, counter < 0 ? 10 : 13, passes, key);
    end
  endtask

  task automatic send(int lane, bit [63:0] key);
    lane_queue[lane].push_back({1'b1, key});
  endtask

  task automatic send_idle(int lane, int count);
    repeat (count) lane_queue[lane].push_back({1'b0, 64'd0});
  endtask

  // Interval start with every lane busy; the switch cycle is found afterwards
  // Each lane repeats one marker key during the start. In the new interval the marker's way-0
  // bucket holds exactly the updates taken after the flip, so one entry read gives the flip cycle.
  task automatic interval_start_under_traffic(int keep_background);
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    bit [7:0]   route [7];
    bit         used [256];
    wait_light_settled();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        used[bucket] = 1'b0;
      end
      for (int flow = 0; flow < 64; flow++) begin
        used[model.bucket_of(0, flow_key[lane][flow])] = 1'b1;
      end
      do begin
        route[0] = 8'(random_below(256));
      end while (used[route[0]]);
      key_with_bucket(1, route, marker_key[lane]);
      exclude_bucket[lane] = route[0];
    end
    @(posedge clk);
    model_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_MARKER;
    end
    // Start the interval only once every update that the model took before the
    // hold has left the ways. An update still in them at the flip may be
    // carried through or not, which only the held updates are replayed for.
    wait_cycles(CHAIN_SPAN);
    write_ok(18'h31000, 32'd1);
    wait_light_settled();
    wait_cycles(4);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = keep_background;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry(lane, 0, exclude_bucket[lane], image, response, request_cycle, response_cycle);
      if (response != OKAY || !image[127] || image[63:0] != marker_key[lane] || image[111:88] != 0) begin
        fail($sformatf("p%0d: marker bucket after the interval start reads %s", lane, image_text(image)));
        flip_at[lane] = marker_last[lane] + 1;
      end else begin
        flip_at[lane] = marker_last[lane] - longint'(image[87:64]) + 1;
      end
    end
    // A partition flips in the first cycle in which all its ways are quiet, so the partitions
    // may flip a few updates apart, and each lane is replayed at its own flip.
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[cycle %0d] interval start: p%0d flipped with its update %0d", cycle, lane, flip_at[lane]);
    end
    resolve_interval();
    for (int lane = 0; lane < LANES; lane++) begin
      exclude_bucket[lane] = -1;
    end
  endtask

  // Replay held updates around the flip: old epoch first, then the light switch, then the new epoch
  // With the probes compiled in, they tell which old updates were still in the ways at the flip
  // and in which way, so the replay is exact. Without them, the updates just before the flip are
  // replayed as if they had finished, and their light requests and reports are left optional.
  task automatic resolve_interval();
    longint requests_before;
    for (int lane = 0; lane < LANES; lane++) begin
      int stopped;
      stopped = 0;
      while (pending_index[lane].size() > 0 && pending_index[lane][0] < flip_at[lane]) begin
        int stop_way;
        stop_way = -1;
`ifdef HHD_PROBES
        if (hhd_probe_pkg::absorbed_way[lane].exists(int'(model.updates[lane]) + 1)) begin
          stop_way = hhd_probe_pkg::absorbed_way[lane][int'(model.updates[lane]) + 1];
          stopped++;
        end
`endif
        requests_before = model.light_requests[lane];
        apply_update(lane, pending_key[lane][0], pending_index[lane][0], stop_way);
        if (!EXACT_BOUNDARY && pending_index[lane][0] >= flip_at[lane] - CHAIN_SPAN) begin
          optional_requests[lane] += model.light_requests[lane] - requests_before;
        end
        void'(pending_key[lane].pop_front());
        void'(pending_index[lane].pop_front());
      end
      if (EXACT_BOUNDARY) begin
        $display("[cycle %0d] interval start: p%0d had %0d old updates still in its ways at the flip", cycle, lane, stopped);
      end else begin
        model.mark_optional(lane, flip_at[lane] - CHAIN_SPAN, flip_at[lane]);
      end
    end
    model.light_clear();
    clear_touched();
    for (int lane = 0; lane < LANES; lane++) begin
      model.heavy_clear(lane, flip_at[lane]);
      while (pending_index[lane].size() > 0) begin
        apply_update(lane, pending_key[lane][0], pending_index[lane][0]);
        void'(pending_key[lane].pop_front());
        void'(pending_index[lane].pop_front());
      end
    end
    model_hold = 1'b0;
  endtask

  // Interval start with the lanes idle
  task automatic interval_start_idle();
    wait_light_settled();
    write_ok(18'h31000, 32'd1);
    wait_light_settled();
    for (int lane = 0; lane < LANES; lane++) begin
      model.heavy_clear(lane, cycle);
      optional_requests[lane] = 0;
    end
    model.light_clear();
    clear_touched();
  endtask

  // Entry reads under full load until a cycle: a heavy hitter's bucket or a random one, every 20 cycles
  task automatic entry_reads_until(longint end_cycle);
    while (cycle < end_cycle) begin
      int part;
      int way;
      int bucket;
      part = random_below(LANES);
      if (random_below(2) == 0) begin
        bit [63:0] key;
        key = flow_key[part][random_below(16)];
        way = 0;
        bucket = model.bucket_of(0, key);
        for (int candidate = 0; candidate < model.heavy_ways; candidate++) begin
          int slot;
          slot = model.bucket_of(candidate, key);
          if (model.bucket_live[part][candidate][slot] && model.bucket_key[part][candidate][slot] == key) begin
            way = candidate;
            bucket = slot;
          end
        end
      end else begin
        way = random_below(model.heavy_ways);
        bucket = random_below(256);
      end
      check_entry_under_traffic(part, way, bucket);
      wait_cycles(20);
    end
  endtask

  // Warm-up and measured window of the workload's full load, for sign-off's power
  // The window's ends are printed as figures, which [power] from_ns and to_ns name.
  task automatic power_window();
    longint start;
    longint window_start;
    start = cycle;
    $display("[cycle %0d] workload: %0d warm-up cycles at full load with entry reads", cycle, POWER_WARMUP);
    wait_cycles(CHAIN_SPAN + 40);
    entry_reads_until(start + POWER_WARMUP);

    // Mark the window at a rising edge and run it
    @(posedge clk);
    window_start = cycle;
    $display("[cycle %0d] workload: power window of %0d cycles at full load with entry reads", cycle, POWER_WINDOW);
    $display("FIGURE power_from_ns %0.3f", $realtime);
    entry_reads_until(window_start + POWER_WINDOW);
    @(posedge clk);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    $display("[cycle %0d] workload: power window closed after %0d cycles", cycle, cycle - window_start);
  endtask

  // End checks of the power window: counters, drops and a sample of entries and light words
  task automatic power_checks();
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
      expect_register(part_register(lane, 6), 32'd0, $sformatf("p%0d READ_TIMEOUTS", lane));
    end
    expect_register(18'h31008, 32'd0, "INTERVALS");
    expect_register(18'h3100C, 32'(report_seen.size()), "RPT_SENT");
    check_drops_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      check_sample_entries(lane, POWER_ENTRY_SAMPLES);
    end
    check_touched_light(POWER_LIGHT_ONE_IN);
  endtask

  // Sustained workload
  // With +power, one warmed-up window of the same full load with every report taken, and cheap
  // end checks in place of the reading of every entry and light word.
  task automatic test_workload();
    bit [31:0] first [LANES];
    bit [31:0] last [LANES];
    longint    total;
    real       per_cycle;
    $display("[cycle %0d] workload: thresholds, flows and the first UPDATES reading", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, 20);
      for (int flow = 0; flow < 64; flow++) begin
        flow_key[lane][flow] = random_key();
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_ok(part_register(lane, 2), first[lane]);
    end
    ready_mode = power_run ? READY_ALWAYS : READY_RANDOM;
    ready_percent = 80;

    // Run three intervals at full load, or the power window
    @(posedge clk);
    count_full = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_WORKLOAD;
    end
    if (power_run) begin
      power_window();
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        longint phase_end;
        phase_end = cycle + (phase == 2 ? 3600 : 1000);
        $display("[cycle %0d] workload: interval %0d at full load with entry reads", cycle, phase);
        wait_cycles(CHAIN_SPAN + 40);
        entry_reads_until(phase_end);
        if (phase < 2) begin
          $display("[cycle %0d] workload: interval start under full load", cycle);
          interval_start_under_traffic(BG_WORKLOAD);
        end
      end
    end

    // Stop and measure
    count_full = 1'b0;
    quiesce(300);
    for (int lane = 0; lane < LANES; lane++) begin
      read_ok(part_register(lane, 2), last[lane]);
    end
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += longint'(last[lane] - first[lane]);
      if (longint'(last[lane] - first[lane]) != lane_sent[lane]) begin
        fail($sformatf("p%0d counted %0d updates in the window, %0d were sent", lane,
                       last[lane] - first[lane], lane_sent[lane]));
      end
    end
    per_cycle = real'(total) / real'(full_cycles);
    $display("[cycle %0d] workload: %0d updates over %0d full-load cycles", cycle, total, full_cycles);
    $display("FIGURE updates_per_cycle %0.4f", per_cycle);
    if (total != LANES * full_cycles) begin
      fail($sformatf("%0d updates taken in %0d cycles of four valid lanes", total, full_cycles));
    end

    // Reports, counters and every entry
    drain_reports();
    $display("[cycle %0d] workload: %0d reports matched", cycle, reports_matched);
    if (power_run) begin
      power_checks();
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b0);
      expect_register(part_register(lane, 6), 32'd0, $sformatf("p%0d READ_TIMEOUTS", lane));
    end
    expect_register(18'h31008, 32'd2, "INTERVALS");
    expect_register(18'h3100C, 32'(report_seen.size()), "RPT_SENT");
    check_drops_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      check_share_entries(lane, 1'b1, all_entries ? 1 : WORKLOAD_ENTRY_ONE_IN);
    end
    check_touched_light();
  endtask

  // Core reset in mid-traffic
  task automatic test_core_reset();
    bit [31:0]  data;
    bit [1:0]   response;
    bit [63:0]  key;
    bit [7:0]   route [7];
    int         blocked_bucket;
    longint     release_cycle;
    longint     accepted_cycle;
    int         before_words [$];
    bit         used [256];
    $display("[cycle %0d] core reset: counts before the reset", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      build_path(lane, 6);
    end
    wait_lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int request = 0; request < 40; request++) begin
        pass_key(lane, 13'd0, 0, 0, 13'd0, 0, 0, 1, key);
        send(lane, key);
      end
    end
    wait_lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(400);
    quiesce(200);
    check_touched_light();
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 1024; index++) begin
        if (touched[row][index]) begin
          before_words.push_back(row * 1024 + index);
        end
      end
    end

    // Lane 0 keeps every update in deep half 0 of way 0, so an entry read there waits
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 8; index++) begin
        route[0] = 8'(random_below(128));
        key_with_bucket(1, route, half_key[lane][index]);
      end
    end
    for (int bucket = 0; bucket < 256; bucket++) begin
      used[bucket] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      used[model.bucket_of(0, half_key[0][index])] = 1'b1;
    end
    do begin
      blocked_bucket = random_below(128);
    end while (used[blocked_bucket]);
    background[0] = BG_HALF0;
    for (int lane = 1; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(50);

    // Entry read in flight when the reset comes
    $display("[cycle %0d] core reset: entry read held by deep-half traffic, then rst_n low", cycle);
    @(negedge clk);
    s_axi_araddr <= entry_address(0, 0, blocked_bucket, 0);
    s_axi_arvalid <= 1'b1;
    wait_address_taken();
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    wait_cycles(60);
    if (s_axi_rvalid === 1'b1) begin
      fail("entry read under deep-half traffic answered before the reset");
    end
    fork
      pulse_core_reset(12);
      begin
        longint start;
        start = cycle;
        @(posedge axi_clk);
        while (s_axi_rvalid !== 1'b1 && cycle - start < 400) begin
          @(posedge axi_clk);
        end
        if (s_axi_rvalid !== 1'b1) begin
          fail("entry read in flight at the core reset was never answered");
        end else if (s_axi_rresp != SLVERR || s_axi_rdata != 32'd0) begin
          fail($sformatf("entry read in flight at the core reset answered %0d data %08h, expected SLVERR",
                         s_axi_rresp, s_axi_rdata));
        end
        @(negedge clk);
        s_axi_rready <= 1'b0;
      end

      // Offer a read while the core is in reset; it may only be taken after the reset ends
      begin
        int row;
        int bank;
        int word;
        wait_cycles(6);
        row = before_words[0] / 1024;
        bank = (before_words[0] % 1024) / 128;
        word = before_words[0] % 128;
        axi_read(light_address(row, bank, word, 0), data, response);
        accepted_cycle = last_request_cycle;
        release_cycle = accept_from - 3;
        if (accept_from == NEVER || accepted_cycle <= release_cycle) begin
          fail($sformatf("bridge took a read at cycle %0d while the core was in reset", accepted_cycle));
        end
        if (response != OKAY || data != model.light_word(row, bank, word, 0)) begin
          fail($sformatf("light word read after the core reset: response %0d data %08h, expected zero", response, data));
        end
      end
    join
    $display("[cycle %0d] core reset: released at cycle %0d, first update sampled at %0d, read taken at %0d",
             cycle, accept_from - 3, accept_from, accepted_cycle);

    // Entry read as soon as the bridge takes transactions again
    check_entry_under_traffic(1, 0, random_below(256));
    quiesce(200);

    // Everything from before the reset is gone
    $display("[cycle %0d] core reset: state after the reset", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
      expect_register(part_register(lane, 0), 32'd0, $sformatf("p%0d THRESHOLD", lane));
    end
    for (int index = 0; index < before_words.size(); index++) begin
      check_light(before_words[index] / 1024, (before_words[index] % 1024) / 128, before_words[index] % 128, 0);
      check_light(before_words[index] / 1024, (before_words[index] % 1024) / 128, before_words[index] % 128, 1);
    end
    check_all_entries(0, 1'b1);

    // Counts after the first interval start
    $display("[cycle %0d] core reset: first interval start, then new counts", cycle);
    interval_start_idle();
    for (int index = 0; index < before_words.size(); index++) begin
      check_light(before_words[index] / 1024, (before_words[index] % 1024) / 128, before_words[index] % 128, 0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      build_path(lane, 4);
    end
    wait_lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int request = 0; request < 24; request++) begin
        pass_key(lane, 13'd0, 0, 0, 13'd0, 0, 0, 1, key);
        send(lane, key);
      end
    end
    quiesce(200);
    check_touched_light();
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    expect_register(18'h31008, 32'd1, "INTERVALS");
  endtask

  // AXI reset alone, mid-transaction, under full update load
  task automatic test_axi_reset();
    bit [31:0] data;
    bit [1:0]  response;
    bit [7:0]  route [7];
    int        blocked_bucket;
    bit        used [256];
    longint    held_cycle;
    set_threshold(1, 24'h0ABCDE);
    set_threshold(2, 24'h012345);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 8; index++) begin
        route[0] = 8'(random_below(128));
        key_with_bucket(1, route, half_key[lane][index]);
      end
    end
    for (int bucket = 0; bucket < 256; bucket++) begin
      used[bucket] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      used[model.bucket_of(0, half_key[0][index])] = 1'b1;
    end
    do begin
      blocked_bucket = random_below(128);
    end while (used[blocked_bucket]);
    background[0] = BG_HALF0;
    for (int lane = 1; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(100);

    // The first read waits on its deep half; the AXI domain is reset under it
    $display("[cycle %0d] AXI reset: entry read outstanding, then axi_rst_n low", cycle);
    @(negedge clk);
    s_axi_araddr <= entry_address(0, 0, blocked_bucket, 0);
    s_axi_arvalid <= 1'b1;
    wait_address_taken();
    held_cycle = cycle;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    repeat (30) @(posedge axi_clk);
    if (s_axi_rvalid === 1'b1) begin
      fail("entry read under deep-half traffic answered before the AXI reset");
    end
    @(negedge clk);
    axi_rst_n = 1'b0;
    s_axi_rready <= 1'b0;
    repeat (8) @(negedge clk);
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_bvalid !== 1'b0) begin
      fail("AXI ready or response valid not low during the AXI reset");
    end
    axi_rst_n = 1'b1;

    // Access from the first cycle after the reset; it must get its own answer
    fork
      begin
        axi_read(part_register(1, 0), data, response);
      end
      begin
        longint start;
        start = cycle;
        while (s_axi_arvalid !== 1'b0 || cycle == start) begin
          @(posedge axi_clk);
          if (s_axi_rvalid === 1'b1 && s_axi_arvalid === 1'b1) begin
            fail("read data offered before the new read was taken (answer of the abandoned read)");
          end
        end
      end
    join
    $display("[cycle %0d] AXI reset: new read taken at cycle %0d, %0d cycles after the held read was taken",
             cycle, last_request_cycle, last_request_cycle - held_cycle);
    if (response != OKAY || data != 32'h000ABCDE) begin
      fail($sformatf("first read after the AXI reset: response %0d data %08h, expected OKAY 000abcde", response, data));
    end
    // The first write after the reset offers its data 20 AXI cycles ahead of its address, so a
    // bridge that left the reset with the address marked taken would pass the data on with the
    // fields of the read before it, and have it answered, before the address came
    write_gap = -40;
    write_ok(part_register(2, 0), 32'h0000_0777);
    write_gap = 0;
    model.threshold[2] = 32'h777;
    expect_register(part_register(2, 0), 32'h777, "p2 THRESHOLD after the AXI reset");
    quiesce(200);
    drain_reports();

    // The core carried on
    $display("[cycle %0d] AXI reset: core state", cycle);
    expect_register(part_register(0, 6), 32'd1, "p0 READ_TIMEOUTS");
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    check_all_entries(0, 1'b1);
    for (int lane = 1; lane < LANES; lane++) begin
      check_sample_entries(lane, 128);
    end
    check_drops_zero();
    check_touched_light(8);
  endtask

  // Light bank bypass, counter saturation and the sweep
  task automatic test_light_bypass();
    bit [63:0] key;
    bit [63:0] other;
    bit [63:0] keys [4];
    int        word;
    $display("[cycle %0d] light: paths through the heavy ways", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      build_path(lane, 24);
    end
    wait_lanes_empty();
    wait_cycles(50);

    // One word and one counter at distances 1, 2 and 3
    $display("[cycle %0d] light: requests to one counter at distances 1, 2 and 3", cycle);
    word = 10;
    for (int distance = 1; distance <= 3; distance++) begin
      pass_to_word(0, 0, 5, word, 2, 2, key);
      send(0, key);
      send_idle(0, distance - 1);
      send(0, key);
      send_idle(0, 30);
      word++;
    end

    // Two counters of one word at distances 1, 2 and 3
    $display("[cycle %0d] light: two counters of one word at distances 1, 2 and 3", cycle);
    for (int distance = 1; distance <= 3; distance++) begin
      pass_to_word(0, 0, 5, word, 0, 1, key);
      pass_to_word(0, 0, 5, word, 5, 1, other);
      send(0, key);
      send_idle(0, distance - 1);
      send(0, other);
      send_idle(0, 30);
      word++;
    end

    // Requests from several lanes in one cycle reach the bank back to back
    $display("[cycle %0d] light: four lanes to one word in one cycle, and a run of 16", cycle);
    wait_lanes_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      pass_to_word(lane, 0, 5, word, lane == 3 ? 1 : 4, 1, keys[lane]);
      send(lane, keys[lane]);
    end
    word++;
    for (int lane = 0; lane < LANES; lane++) begin
      send_idle(lane, 30);
    end
    for (int step = 0; step < 16; step++) begin
      pass_to_word(0, 0, 5, word, step % 3, 1, key);
      send(0, key);
    end
    quiesce(200);
    check_touched_light();
    for (int lane = 0; lane < LANES; lane++) begin
      clear_reservations(lane);
    end

    // Saturation of one counter in each row
    // Votes saturate at 2^24 - 1, which one flow would reach only after about 16.8 million
    // updates, so no run drives the votes to saturation; the light counters are driven to 255 here.
    // Each pair of lanes fills its bank in one row at one request a cycle. Their requests in the
    // other row are held to the other half of the banks, so that neither saturated bank gets more.
    $display("[cycle %0d] light: saturation at 255 in both rows", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 2) begin
        pass_key(lane, {3'd2, 7'd40, 3'd7}, 0, 13, 13'h0000, 12, 1, 140, keys[lane]);
      end else begin
        pass_key(lane, 13'h1000, 12, 1, {3'd6, 7'd90, 3'd1}, 0, 13, 140, keys[lane]);
      end
    end
    for (int step = 0; step < 140; step++) begin
      send(0, keys[0]);
      send_idle(1, 1);
      send(2, keys[2]);
      send_idle(3, 1);
      send_idle(0, 1);
      send(1, keys[1]);
      send_idle(2, 1);
      send(3, keys[3]);
    end
    quiesce(200);
    if (model.light_counter[0][{3'd2, 7'd40, 3'd7}] != 8'd255 || model.light_counter[1][{3'd6, 7'd90, 3'd1}] != 8'd255) begin
      fail("test set-up: the saturation counters did not reach 255 in the model");
    end
    check_touched_light();
    check_drops_zero();

    // Requests crossing the sweep's front right after a reset
    // The front's position is not visible at the ports, so each bank gets a run of fresh words
    // starting at a different offset, with random gaps; the counts are checked either way.
    for (int round = 0; round < 2; round++) begin
      bit [31:0] status;
      longint    first_send;
      longint    sweep_done;
      $display("[cycle %0d] light: sweep race %0d after a core reset", cycle, round);
      reset_with_transfer(round == 0);
      for (int lane = 0; lane < LANES; lane++) begin
        build_path(lane, 3);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int next_word [2];
        next_word[0] = 52 + 8 * (2 * lane) + 4 * round;
        next_word[1] = 52 + 8 * (2 * lane + 1) + 4 * round;
        for (int step = 0; step < 24; step++) begin
          int side;
          side = step % 2;
          pass_to_word(lane, 0, 2 * lane + side, next_word[side] % 128, random_below(8), 1, key);
          send(lane, key);
          next_word[side]++;
          if (random_below(4) == 0) begin
            send_idle(lane, 1);
            next_word[side]++;
          end
        end
      end
      first_send = accept_from;
      check_transfer_after_reset(round == 0, first_send - 3);
      sweep_done = -1;
      while (sweep_done < 0 && cycle < first_send + 600) begin
        read_ok(18'h31004, status);
        if (!status[1]) begin
          sweep_done = last_response_cycle;
        end
      end
      quiesce(200);
      $display("[cycle %0d] light: sweep seen finished by cycle %0d, %0d cycles after the reset",
               cycle, sweep_done, sweep_done - first_send);
      check_touched_light();
      check_drops_zero();
    end
  endtask

  // Entry reads against updates on one deep half
  task automatic test_deep_half();
    bit [31:0]  data;
    bit [1:0]   response;
    bit [7:0]   route [7];
    bit         used [256];
    int         blocked_bucket;
    longint     waited;
    bit [127:0] image;
    longint     request_cycle;
    longint     response_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 8; index++) begin
        route[0] = 8'(random_below(128));
        key_with_bucket(1, route, half_key[lane][index]);
      end
    end
    for (int bucket = 0; bucket < 256; bucket++) begin
      used[bucket] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      used[model.bucket_of(0, half_key[0][index])] = 1'b1;
    end
    do begin
      blocked_bucket = random_below(128);
    end while (used[blocked_bucket]);
    background[0] = BG_HALF0;
    for (int lane = 1; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(CHAIN_SPAN);

    // Reads that find a slot: the update's own bucket, the other deep half, a later way
    $display("[cycle %0d] deep half: reads that share the update's read or use a free port", cycle);
    for (int index = 0; index < 4; index++) begin
      check_entry_under_traffic(0, 0, model.bucket_of(0, half_key[0][index]));
      if (last_response_cycle - last_request_cycle > 200) begin
        fail($sformatf("read of an updated bucket took %0d cycles", last_response_cycle - last_request_cycle));
      end
    end
    for (int index = 0; index < 4; index++) begin
      check_entry_under_traffic(0, 0, 128 + random_below(128));
      if (last_response_cycle - last_request_cycle > 200) begin
        fail($sformatf("read of the other deep half took %0d cycles", last_response_cycle - last_request_cycle));
      end
      check_entry_under_traffic(0, 1 + random_below(model.heavy_ways - 1), random_below(256));
    end

    // The blocked read ends with SLVERR after its bound and leaves the capture as it was
    $display("[cycle %0d] deep half: read of bucket %0d in the busy half", cycle, blocked_bucket);
    read_entry(0, 0, model.bucket_of(0, half_key[0][0]), image, response, request_cycle, response_cycle);
    axi_read(entry_address(0, 0, blocked_bucket, 0), data, response);
    waited = last_response_cycle - last_request_cycle;
    $display("[cycle %0d] deep half: answered %0d after %0d cycles", cycle, response, waited);
    if (response != SLVERR || data != 32'd0) begin
      fail($sformatf("blocked entry read answered %0d data %08h, expected SLVERR with zero", response, data));
    end
    if (waited < 4096 || waited > 4096 + 300) begin
      fail($sformatf("blocked entry read answered after %0d cycles, expected 4,096 plus the path", waited));
    end
    expect_register(entry_address(0, 0, blocked_bucket, 1), image[63:32], "word 1 after a timed-out word 0");
    expect_register(part_register(0, 6), 32'd1, "p0 READ_TIMEOUTS");
    quiesce(200);
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    check_all_entries(0, 1'b1);
  endtask

  // Interval start while every update of one partition uses one deep half of way 0
  // The walk that a THRESHOLD write or a deferral starts reads in that half only beside updates
  // that take their bucket from the bypass. Five flows in turn leave it no read, so the partition
  // stops waiting for its walks after 4,096 cycles and carries its entries over the start. Every
  // update is counted in its way, the start is carried out within the bound, and each due entry
  // is reported once.
  task automatic busy_half_case(int part, bit half, int flows, bit with_entry, int deferred_keys, int value);
    bit [7:0]   route [7];
    bit         used [128];
    bit [63:0]  entry_key;
    bit [63:0]  crossing_keys [$];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    bit [31:0]  status;
    bit [31:0]  intervals_before;
    bit [31:0]  intervals;
    bit [31:0]  value_read;
    longint     start_cycle;
    longint     waited;
    longint     first_after;
    longint     passes;
    longint     threshold_cycle;
    string      name;
    name = $sformatf("busy_half p%0d half %0d, %0d flow%s%s%s, THRESHOLD %0d", part, half, flows, flows > 1 ? "s" : "",
                     with_entry ? ", entry E" : "", deferred_keys > 0 ? $sformatf(", %0d deferred", deferred_keys) : "",
                     value);
    $display("[cycle %0d] %s: start", cycle, name);
    wait_light_settled();
    wait_ways_quiet();

    // Pick the buckets of half h: one for each flow, one for E, the rest for deferred crossings
    for (int bucket = 0; bucket < 128; bucket++) begin
      used[bucket] = 1'b0;
    end
    for (int flow = 0; flow < flows; flow++) begin
      int place;
      do begin
        place = random_below(128);
      end while (used[place]);
      used[place] = 1'b1;
      route[0] = {half, 7'(place)};
      key_with_bucket(1, route, rotate_key[part][flow]);
    end
    rotate_count[part] = flows;
    entry_key = 64'd0;
    if (with_entry) begin
      int place;
      do begin
        place = random_below(128);
      end while (used[place]);
      used[place] = 1'b1;
      route[0] = {half, 7'(place)};
      key_with_bucket(1, route, entry_key);
    end

    for (int flow = 0; flow < flows; flow++) begin
      $display("[cycle %0d] %s: flow %0d key %016h bucket %0d", cycle, name, flow, rotate_key[part][flow],
               model.bucket_of(0, rotate_key[part][flow]));
    end
    if (with_entry) begin
      $display("[cycle %0d] %s: E key %016h bucket %0d", cycle, name, entry_key, model.bucket_of(0, entry_key));
    end

    // Deferred crossings: rpt_ready low while entries of half h cross, so some wait in their buckets
    if (deferred_keys > 0) begin
      bit [31:0] deferred;
      set_threshold(part, value);
      wait_ways_quiet();
      ready_mode = READY_LOW;
      for (int index = 0; index < deferred_keys; index++) begin
        int place;
        bit [63:0] key;
        do begin
          place = random_below(128);
        end while (used[place]);
        used[place] = 1'b1;
        route[0] = {half, 7'(place)};
        key_with_bucket(1, route, key);
        crossing_keys.push_back(key);
      end
      for (int round = 0; round < value; round++) begin
        foreach (crossing_keys[index]) begin
          send(part, crossing_keys[index]);
        end
      end
      wait_lanes_empty();
      wait_cycles(100);
      read_ok(part_register(part, 4), deferred);
      $display("[cycle %0d] %s: REPORT_DEFERRED %0d with rpt_ready low", cycle, name, deferred);
      if (deferred == 0) begin
        fail($sformatf("%s: no report was deferred, so the run did not reach its case", name));
      end
    end

    // E three times, then the flows in every cycle
    if (with_entry) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        send(part, entry_key);
        send_idle(part, 3);
      end
      wait_lanes_empty();
      wait_cycles(20);
    end
    background[part] = BG_ROTATE;
    wait_cycles(100);
    if (deferred_keys > 0) begin
      ready_mode = READY_ALWAYS;
    end else begin
      // Pause the flows over the THRESHOLD write, so that no update is tested while the model cannot
      // tell which value it met. The walk gets free slots only for the few cycles of the response.
      background[part] = BG_IDLE;
      wait_cycles(CHAIN_SPAN);
      set_threshold(part, value);
      threshold_cycle = last_response_cycle;
      background[part] = BG_ROTATE;
    end
    wait_cycles(200);

    // Start the interval and poll top STATUS until it is carried out. The reports made so far are
    // matched first, so that the model stops opening crossings for entries already reported.
    match_reports();
    read_ok(18'h31008, intervals_before);
    model_hold = 1'b1;
    write_ok(18'h31000, 32'd1);
    start_cycle = last_response_cycle;
    do begin
      wait_cycles(BUSY_POLL_GAP);
      read_ok(18'h31004, status);
    end while (status[2] && cycle - start_cycle < BUSY_GIVE_UP);
    waited = cycle - start_cycle;
    read_ok(18'h31008, intervals);
    read_ok(part_register(part, 1), value_read);
    $display("[cycle %0d] %s: top STATUS %02h, p%0d STATUS %02h, INTERVALS %0d after %0d cycles (bound %0d)", cycle,
             name, status, part, value_read, intervals, waited, BUSY_START_BOUND);
    if (status[2] || intervals != intervals_before + 1) begin
      fail($sformatf("%s: start not carried out after %0d cycles of traffic (top STATUS %02h, p%0d STATUS %02h, INTERVALS %0d)",
                     name, waited, status, part, value_read, intervals));
    end else if (waited > BUSY_START_BOUND + BUSY_POLL_GAP) begin
      fail($sformatf("%s: start carried out after %0d cycles, over the bound of %0d", name, waited, BUSY_START_BOUND));
    end else if (deferred_keys == 0 && cycle - threshold_cycle > BUSY_LAP_BOUND + BUSY_POLL_GAP + 50) begin
      fail($sformatf("%s: start carried out %0d cycles after the THRESHOLD write, over the bound of %0d", name,
                     cycle - threshold_cycle, BUSY_LAP_BOUND));
    end

    // Stop the flows and find the flip from the flows' new entries, one update in every cycle
    wait_cycles(50);
    background[part] = BG_IDLE;
    wait_lanes_empty();
    wait_cycles(CHAIN_SPAN);
    first_after = NEVER;
    for (int flow = 0; flow < flows; flow++) begin
      read_entry(part, 0, model.bucket_of(0, rotate_key[part][flow]), image, response, request_cycle, response_cycle);
      if (response != OKAY || !image[127] || image[63:0] != rotate_key[part][flow] || image[87:64] == 24'd0) begin
        fail($sformatf("%s: flow %0d's bucket after the start reads %s", name, flow, image_text(image)));
      end else begin
        longint first;
        first = rotate_last[part][flow] - longint'(flows) * (longint'(image[87:64]) - 1);
        if (first < first_after) begin
          first_after = first;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      flip_at[lane] = lane == part ? first_after : cycle;
    end
    $display("[cycle %0d] %s: p%0d flipped with its update %0d", cycle, name, part, flip_at[part]);
    resolve_interval();
    drain_reports();
    foreach (report_seen[index]) begin
      if (report_cycle[index] > start_cycle - 600 && report_seen[index][4:3] == 2'(part)) begin
        $display("[cycle %0d] %s: report at cycle %0d, key %016h count %0d way %0d", cycle, name, report_cycle[index],
                 report_seen[index][95:32], report_seen[index][31:8], report_seen[index][2:0]);
      end
    end

    // Every update stayed in the ways
    read_ok(part_register(part, 5), value_read);
    passes = longint'(value_read) - model.light_requests[part];
    $display("[cycle %0d] %s: %0d light requests beyond the model", cycle, name, passes);
    if (passes < -optional_requests[part] || passes > 0) begin
      fail($sformatf("%s: %0d light requests beyond the model, none expected", name, passes));
    end
    check_part_counters(part, 1'b0);

    // E and every deferred crossing reported exactly once
    if (with_entry) begin
      int seen;
      seen = reports_of(entry_key, part, 0);
      $display("[cycle %0d] %s: E reported %0d times", cycle, name, seen);
      if (value <= 3 && value > 0 && seen != 1) begin
        fail($sformatf("%s: E (key %016h, 3 votes) reported %0d times, expected once", name, entry_key, seen));
      end else if ((value > 3 || value == 0) && seen != 0) begin
        fail($sformatf("%s: E reported %0d times with THRESHOLD %0d", name, seen, value));
      end
    end
    foreach (crossing_keys[index]) begin
      int seen;
      seen = reports_of(crossing_keys[index], part, 0, value);
      if (seen != 1) begin
        fail($sformatf("%s: crossing key %016h reported %0d times, expected once", name, crossing_keys[index], seen));
      end
    end
    set_threshold(part, 0);
  endtask

  // Interval start while each partition has two flows at line rate held in way 1
  // The flows alternate cycle by cycle. Their way-0 buckets lie in different deep halves and hold
  // scaffold entries that take their misses, so the walks of way 0 find a free slot every other
  // cycle, while both flows live in one deep half of way 1 and keep it busy in every cycle. Each
  // update there takes its bucket from the bypass, so the walk of way 1 reads beside it. The
  // halves alternate by partition.
  // THRESHOLD is written 0, so the writes start the walks with the flows running and nothing is
  // reported.
  task automatic busy_later_way_case();
    bit [7:0]   route [7];
    bit [63:0]  scaffold [LANES][2];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    bit [31:0]  status;
    bit [31:0]  intervals_before;
    bit [31:0]  intervals;
    bit [31:0]  value_read;
    longint     start_cycle;
    longint     waited;
    longint     passes;
    longint     threshold_cycle;
    string      name;
    name = "busy_half every partition, two flows held in one half of way 1";
    $display("[cycle %0d] %s: start", cycle, name);
    wait_light_settled();
    wait_ways_quiet();

    // Flow and scaffold keys that share their way-0 buckets
    for (int lane = 0; lane < LANES; lane++) begin
      bit [6:0] places [2];
      places[0] = 7'(random_below(128));
      do begin
        places[1] = 7'(random_below(128));
      end while (places[1] == places[0]);
      for (int flow = 0; flow < 2; flow++) begin
        route[0] = {1'(flow), 7'(random_below(128))};
        route[1] = {1'(lane % 2), places[flow]};
        key_with_bucket(2, route, rotate_key[lane][flow]);
        do begin
          key_with_bucket(1, route, scaffold[lane][flow]);
        end while (scaffold[lane][flow] == rotate_key[lane][flow]);
        $display("[cycle %0d] %s: p%0d flow %0d key %016h, way-0 bucket %0d, way-1 bucket %0d", cycle, name, lane, flow,
                 rotate_key[lane][flow], route[0], route[1]);
        repeat (BUSY_SCAFFOLD_VOTES) send(lane, scaffold[lane][flow]);
      end
      rotate_count[lane] = 2;
    end
    wait_lanes_empty();
    wait_cycles(CHAIN_SPAN);

    // The flows at line rate, and a THRESHOLD write of 0 to each partition under them
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_ROTATE;
    end
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, 0);
      if (lane == 0) begin
        threshold_cycle = last_response_cycle;
      end
    end
    wait_cycles(200);

    // Start the interval and poll top STATUS until it is carried out
    read_ok(18'h31008, intervals_before);
    model_hold = 1'b1;
    write_ok(18'h31000, 32'd1);
    start_cycle = last_response_cycle;
    do begin
      wait_cycles(BUSY_POLL_GAP);
      read_ok(18'h31004, status);
    end while (status[2] && cycle - start_cycle < BUSY_GIVE_UP);
    waited = cycle - start_cycle;
    read_ok(18'h31008, intervals);
    $display("[cycle %0d] %s: top STATUS %02h, INTERVALS %0d after %0d cycles (bound %0d)", cycle, name, status,
             intervals, waited, BUSY_START_BOUND);
    if (status[2] || intervals != intervals_before + 1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_ok(part_register(lane, 1), value_read);
        $display("[cycle %0d] %s: p%0d STATUS %02h", cycle, name, lane, value_read);
      end
      fail($sformatf("%s: start not carried out after %0d cycles of traffic (top STATUS %02h, INTERVALS %0d)", name,
                     waited, status, intervals));
    end else if (cycle - threshold_cycle > BUSY_LAP_BOUND + BUSY_POLL_GAP + 50) begin
      fail($sformatf("%s: start carried out %0d cycles after the first THRESHOLD write, over the bound of %0d", name,
                     cycle - threshold_cycle, BUSY_LAP_BOUND));
    end

    // Stop the flows and find each partition's flip. After it the flows' way-0 buckets are stale,
    // so each flow's entry there holds exactly its updates after the flip.
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_IDLE;
    end
    wait_lanes_empty();
    wait_cycles(CHAIN_SPAN);
    for (int lane = 0; lane < LANES; lane++) begin
      flip_at[lane] = NEVER;
      for (int flow = 0; flow < 2; flow++) begin
        read_entry(lane, 0, model.bucket_of(0, rotate_key[lane][flow]), image, response, request_cycle, response_cycle);
        if (response != OKAY || !image[127] || image[63:0] != rotate_key[lane][flow] || image[87:64] == 24'd0) begin
          fail($sformatf("%s: p%0d flow %0d's way-0 bucket after the start reads %s", name, lane, flow,
                         image_text(image)));
        end else if (rotate_last[lane][flow] - 2 * (longint'(image[87:64]) - 1) < flip_at[lane]) begin
          flip_at[lane] = rotate_last[lane][flow] - 2 * (longint'(image[87:64]) - 1);
        end
      end
      $display("[cycle %0d] %s: p%0d flipped with its update %0d", cycle, name, lane, flip_at[lane]);
    end
    resolve_interval();
    drain_reports();

    // Every update stayed in the ways
    for (int lane = 0; lane < LANES; lane++) begin
      read_ok(part_register(lane, 5), value_read);
      passes = longint'(value_read) - model.light_requests[lane];
      $display("[cycle %0d] %s: p%0d, %0d light requests beyond the model", cycle, name, lane, passes);
      if (passes < -optional_requests[lane] || passes > 0) begin
        fail($sformatf("%s: p%0d %0d light requests beyond the model, none expected", name, lane, passes));
      end
      check_part_counters(lane, 1'b0);
    end
  endtask

  // A flow at line rate beside the walk that a THRESHOLD write starts
  // One key in every cycle of one lane, with THRESHOLD written 1,000,000 after 126 of its updates,
  // must count every update in its way-0 entry and send none to the light rows. Then each lane p
  // carries its own key for WALK_CROSS_BASE + p + 10 cycles after THRESHOLD WALK_CROSS_BASE + p,
  // and each key must be reported once from way 0 with exactly its THRESHOLD as count.
  task automatic walk_beside_flow_case();
    bit [7:0]   route [7];
    bit [63:0]  flow_key;
    bit [63:0]  cross_key [LANES];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    bit [31:0]  requests_before;
    bit [31:0]  requests_after;
    bit [31:0]  word;
    bit [12:0]  address;
    int         part;
    string      name;
    name = "busy_half walk beside a flow";
    wait_light_settled();
    wait_ways_quiet();

    // One flow into an empty way-0 bucket, THRESHOLD 1,000,000 after its first updates
    part = random_below(LANES);
    do begin
      route[0] = 8'(random_below(256));
    end while (model.bucket_live[part][0][route[0]]);
    key_with_bucket(1, route, flow_key);
    $display("[cycle %0d] %s: p%0d key %016h into way-0 bucket %0d, %0d updates", cycle, name, part, flow_key,
             route[0], WALK_FLOW_UPDATES);
    read_ok(part_register(part, 5), requests_before);
    repeat (WALK_FLOW_UPDATES) send(part, flow_key);
    wait_cycles(WALK_FLOW_WRITE);
    set_threshold(part, 1000000);
    wait_lanes_empty();
    wait_cycles(300);

    // Every update counted in the entry, none in the light rows
    read_entry(part, 0, route[0], image, response, request_cycle, response_cycle);
    $display("[cycle %0d] %s: entry %s", cycle, name, image_text(image));
    if (response != OKAY || !image[127] || image[63:0] != flow_key || image[87:64] != 24'(WALK_FLOW_UPDATES)) begin
      fail($sformatf("%s: way-0 entry reads %s, expected key %016h with %0d positive votes", name, image_text(image),
                     flow_key, WALK_FLOW_UPDATES));
    end
    read_ok(part_register(part, 5), requests_after);
    $display("[cycle %0d] %s: LREQS %0d before, %0d after", cycle, name, requests_before, requests_after);
    if (requests_after != requests_before) begin
      fail($sformatf("%s: LREQS rose by %0d, expected unchanged", name, requests_after - requests_before));
    end
    for (int row = 0; row < 2; row++) begin
      bit [7:0] counter;
      address = model.light_address(row, flow_key);
      read_ok(18'h20000 + 18'h2000 * 18'(row) + {5'd0, address[12:2], 2'b00}, word);
      counter = word[8 * address[1:0] +: 8];
      $display("[cycle %0d] %s: row %0d counter %0d", cycle, name, row, counter);
      if (counter != 8'(model.light_word(row, address[12:10], address[9:3], address[2]) >> (8 * address[1:0]))) begin
        fail($sformatf("%s: row %0d counter of the flow reads %0d against the model", name, row, counter));
      end
    end
    set_threshold(part, 0);

    // Each lane's key crosses its own THRESHOLD at line rate, right behind the write's walk
    wait_ways_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, WALK_CROSS_BASE + lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      do begin
        route[0] = 8'(random_below(256));
      end while (model.bucket_live[lane][0][route[0]]);
      key_with_bucket(1, route, cross_key[lane]);
      $display("[cycle %0d] %s: p%0d key %016h into way-0 bucket %0d, THRESHOLD %0d", cycle, name, lane,
               cross_key[lane], route[0], WALK_CROSS_BASE + lane);
      repeat (WALK_CROSS_BASE + lane + 10) send(lane, cross_key[lane]);
    end
    wait_lanes_empty();
    wait_cycles(500);
    drain_reports();
    for (int lane = 0; lane < LANES; lane++) begin
      int seen;
      seen = reports_of(cross_key[lane], lane, 0, WALK_CROSS_BASE + lane);
      $display("[cycle %0d] %s: p%0d key %016h reported %0d times with count %0d", cycle, name, lane, cross_key[lane],
               seen, WALK_CROSS_BASE + lane);
      if (seen != 1) begin
        fail($sformatf("%s: p%0d key %016h reported %0d times from way 0 with count %0d, expected once", name, lane,
                       cross_key[lane], seen, WALK_CROSS_BASE + lane));
      end
      set_threshold(lane, 0);
      check_part_counters(lane, 1'b0);
    end
  endtask

  task automatic test_busy_half();
    int first;
    walk_beside_flow_case();
    first = random_below(LANES);
    busy_half_case(first, 1'(random_below(2)), 1, 1'b1, 0, 3);
    busy_half_case((first + 1) % LANES, 1'(random_below(2)), 1, 1'b0, 0, 0);
    busy_half_case((first + 2) % LANES, 1'(random_below(2)), 1, 1'b0, 0, 1000000);
    busy_half_case((first + 3) % LANES, 1'(random_below(2)), BUSY_FLOWS, 1'b1, 0, 3);
    busy_half_case(first, 1'(random_below(2)), 1, 1'b0, DEFERRED_KEYS, DEFERRED_THRESHOLD);
    busy_later_way_case();
  endtask

`ifdef HHD_PROBES
  // AXI reset at the edge that completes a read's address handshake
  // A zero-delay run gives every flop one view of that edge. Here the reset falls just after
  // it, so the control flops take the read, and the request fields are put back to those of the
  // previous transaction, as flops that the reset and the falling valid reached first would
  // hold them. The core must not carry out a request built from that capture.
  task automatic test_axi_reset_edge();
    bit [31:0] data;
    bit        held_write;
    bit [17:2] held_address;
    bit [31:0] held_data;
    longint    tries;
    $display("[cycle %0d] AXI reset edge: interval start, then wait for INTERVALS = 1", cycle);
    write_ok(18'h31000, 32'd1);
    tries = 0;
    do begin
      wait_cycles(200);
      read_ok(18'h31008, data);
      tries++;
    end while (data != 32'd1 && tries < 100);
    if (data != 32'd1) begin
      fail($sformatf("INTERVALS reads %0d after the first start", data));
    end

    // A second start is the last transaction before the read, so its fields are the ones put back
    $display("[cycle %0d] AXI reset edge: second interval start, carried out in the wait that follows", cycle);
    write_ok(18'h31000, 32'd1);
    wait_cycles(EDGE_START_WAIT);

    // Offer the read of INTERVALS and split the capture at its handshake edge
    $display("[cycle %0d] AXI reset edge: read of INTERVALS, axi_rst_n falls at its handshake edge", cycle);
    @(negedge clk);
    s_axi_araddr <= 18'h31008;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    forever begin
      @(negedge clk);
      if (axi_clk === 1'b0 && s_axi_arready === 1'b1) begin
        break;
      end
    end
    held_write = dut.u_axi_bridge.link_write;
    held_address = dut.u_axi_bridge.link_addr;
    held_data = dut.u_axi_bridge.link_wdata;
    @(posedge axi_clk);
    #0.001;
    axi_rst_n = 1'b0;
    s_axi_arvalid = 1'b0;
    dut.u_axi_bridge.link_write = held_write;
    dut.u_axi_bridge.link_addr = held_address;
    dut.u_axi_bridge.link_wdata = held_data;
    $display("[cycle %0d] AXI reset edge: fields put back to write %0d address %05h data %08h", cycle, held_write,
             {held_address, 2'b00}, held_data);
    repeat (16) @(negedge clk);
    s_axi_rready = 1'b0;
    axi_rst_n = 1'b1;
    wait_cycles(400);

    // Only the transaction that the bridge had passed on may have reached the core
    read_ok(18'h31008, data);
    $display("[cycle %0d] AXI reset edge: INTERVALS %0d after the reset", cycle, data);
    if (data != 32'd2) begin
      fail($sformatf("INTERVALS reads %0d after an AXI reset at a read's handshake, expected 2 (%s)", data,
                     data > 32'd2 ? "a start that nobody sent" : "the second start not carried out"));
    end
  endtask
`endif

  // Report stream
  task automatic test_reports();
    bit [63:0] storm [LANES][64];
    bit [7:0]  route [7];
    int        missing;
    int        release_index;
    int        waiting [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, 6);
    end
    // Let the walks that the writes start end first, or the runs of updates in one deep half
    // below would take slots from them
    wait_ways_quiet();

    // Many entries crossing at once, then one more update each
    $display("[cycle %0d] reports: 64 entries per partition cross the threshold in 64 cycles", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 64; index++) begin
        route[0] = 8'(4 * index + lane);
        key_with_bucket(1, route, storm[lane][index]);
        repeat (5) send(lane, storm[lane][index]);
      end
    end
    wait_lanes_empty();
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 64; index++) begin
        send(lane, storm[lane][index]);
      end
    end
    wait_lanes_empty();
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 64; index++) begin
        send(lane, storm[lane][index]);
        send_idle(lane, 3);
      end
    end
    wait_lanes_empty();
    wait_cycles(200);
    match_reports();
    missing = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 64; index++) begin
        int bucket;
        bucket = model.bucket_of(0, storm[lane][index]);
        if (!model.bucket_reported[lane][0][bucket]) begin
          missing++;
          if (missing <= 4) begin
            fail($sformatf("p%0d key %016h crossed and was updated again, but was never reported", lane, storm[lane][index]));
          end
        end
      end
    end
    $display("[cycle %0d] reports: %0d matched so far, %0d storm entries unreported", cycle, reports_matched, missing);

    // Ready toggling every cycle, then random, then held low
    for (int phase = 0; phase < 3; phase++) begin
      $display("[cycle %0d] reports: rpt_ready %s", cycle, phase == 0 ? "toggling" : phase == 1 ? "random" : "low, then high");
      ready_mode = phase == 0 ? READY_TOGGLE : phase == 1 ? READY_RANDOM : READY_LOW;
      ready_percent = 40;
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] keys [48];
        for (int index = 0; index < 48; index++) begin
          keys[index] = random_key();
        end
        for (int round = 0; round < 8; round++) begin
          for (int index = 0; index < 48; index++) begin
            send(lane, keys[(index * 7 + round) % 48]);
          end
        end
      end
      wait_lanes_empty();
      wait_cycles(300);
    end
    release_index = report_seen.size();
    drain_reports();
    $display("[cycle %0d] reports: %0d reports matched", cycle, reports_matched);

    // Reports held back by rpt_ready leave round robin while every partition still has some waiting
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = 0;
    end
    for (int index = release_index; index < report_seen.size(); index++) begin
      waiting[report_seen[index][4:3]]++;
    end
    $display("[cycle %0d] reports: %0d %0d %0d %0d reports waiting when rpt_ready rose, the first from p%0d %0d %0d %0d %0d %0d %0d %0d",
             cycle, waiting[0], waiting[1], waiting[2], waiting[3], report_seen[release_index][4:3],
             report_seen[release_index + 1][4:3], report_seen[release_index + 2][4:3], report_seen[release_index + 3][4:3],
             report_seen[release_index + 4][4:3], report_seen[release_index + 5][4:3], report_seen[release_index + 6][4:3],
             report_seen[release_index + 7][4:3]);
    // Skip the reports that were already past the round robin, held at the pins, when it rose
    for (int index = release_index; index < report_seen.size(); index++) begin
      int part;
      part = report_seen[index][4:3];
      if (waiting[0] < ROUND_ROBIN_MARGIN || waiting[1] < ROUND_ROBIN_MARGIN ||
          waiting[2] < ROUND_ROBIN_MARGIN || waiting[3] < ROUND_ROBIN_MARGIN ||
          index >= release_index + LANES * PATH_REPORTS) begin
        break;
      end
      if (index > release_index + HELD_REPORTS && part != (int'(report_seen[index - 1][4:3]) + 1) % LANES) begin
        fail($sformatf("report %0d came from p%0d after one from p%0d, with all four partitions waiting",
                       index, part, report_seen[index - 1][4:3]));
      end
      waiting[part]--;
    end
    if (waiting[0] + waiting[1] + waiting[2] + waiting[3] == report_seen.size() - release_index) begin
      fail("too few reports were waiting to check the round robin");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    expect_register(18'h3100C, 32'(report_seen.size()), "RPT_SENT");
    check_all_entries(0, 1'b1);
  endtask

  // Crossings deferred at a busy way buffer and never updated again
  // Every entry that reaches THRESHOLD in the interval must be reported exactly once.
  task automatic test_deferred_report();
    bit [63:0]  keys [DEFERRED_KEYS];
    bit [7:0]   route [7];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    bit [31:0]  deferred;
    int         crossed;
    int         missing;
    int         seen;
    set_threshold(0, DEFERRED_THRESHOLD);

    // Fill the report path, then cross in distinct way-0 buckets with no later update
    $display("[cycle %0d] deferred_report: rpt_ready low, %0d entries of p0 way 0 reach %0d votes", cycle,
             DEFERRED_KEYS, DEFERRED_THRESHOLD);
    ready_mode = READY_LOW;
    for (int index = 0; index < DEFERRED_KEYS; index++) begin
      route[0] = 8'(5 * index + 3);
      key_with_bucket(1, route, keys[index]);
    end
    for (int round = 0; round < DEFERRED_THRESHOLD; round++) begin
      for (int index = 0; index < DEFERRED_KEYS; index++) begin
        send(0, keys[index]);
      end
    end
    wait_lanes_empty();
    wait_cycles(100);
    read_ok(part_register(0, 4), deferred);
    $display("[cycle %0d] deferred_report: REPORT_DEFERRED %0d, %0d reports out before rpt_ready rises", cycle,
             deferred, report_seen.size());
    if (deferred == 0) begin
      fail("no report was deferred, so the run did not reach its case");
    end

    // Release the stream, allow a bounded time, then drain
    ready_mode = READY_ALWAYS;
    $display("[cycle %0d] deferred_report: rpt_ready high, waiting %0d cycles", cycle, DEFERRED_WAIT);
    wait_cycles(DEFERRED_WAIT);
    drain_reports();
    $display("[cycle %0d] deferred_report: %0d reports received", cycle, report_seen.size());

    // Each crossing, confirmed by its entry, appears once in the stream
    crossed = 0;
    missing = 0;
    for (int index = 0; index < DEFERRED_KEYS; index++) begin
      int bucket;
      bucket = model.bucket_of(0, keys[index]);
      read_entry(0, 0, bucket, image, response, request_cycle, response_cycle);
      if (response != OKAY || !image[127] || image[63:0] != keys[index] ||
          image[87:64] != 24'(DEFERRED_THRESHOLD)) begin
        fail($sformatf("p0 way 0 bucket %0d: expected key %016h with %0d votes, read %s", bucket, keys[index],
                       DEFERRED_THRESHOLD, image_text(image)));
        continue;
      end
      crossed++;
      seen = 0;
      for (int report = 0; report < report_seen.size(); report++) begin
        if (report_seen[report][95:32] == keys[index] && report_seen[report][7:0] == 8'd0) begin
          seen++;
        end
      end
      if (seen == 0) begin
        missing++;
        $display("[cycle %0d] deferred_report: missing key %016h (p0 way 0 bucket %0d, %0d votes, reported flag %0d)",
                 cycle, keys[index], bucket, image[87:64], image[113]);
      end else if (seen > 1) begin
        fail($sformatf("key %016h reported %0d times", keys[index], seen));
      end
    end
    $display("[cycle %0d] deferred_report: %0d entries crossed, %0d reported, %0d never reported", cycle, crossed,
             crossed - missing, missing);
    if (missing > 0) begin
      fail($sformatf("%0d crossings of p0 way 0 were never reported (REPORT_DEFERRED %0d)", missing, deferred));
    end
    expect_register(part_register(0, 3), 32'(report_seen.size()), "p0 REPORTS");
    expect_register(18'h3100C, 32'(report_seen.size()), "RPT_SENT");
    later_way_flows();
    carried_step_at_flip();
  endtask

  // Reports of one key at the pins, from one partition and way, with the given count or any (-1)
  function automatic int reports_of(bit [63:0] key, int part, int way, int count = -1);
    int seen;
    seen = 0;
    foreach (report_seen[index]) begin
      if (report_seen[index][95:32] == key && report_seen[index][4:3] == 2'(part) && report_seen[index][2:0] == 3'(way) &&
          (count < 0 || report_seen[index][31:8] == 24'(count))) begin
        seen++;
      end
    end
    return seen;
  endfunction

  // A key with the given buckets in ways 0 and 1, whose way-1 bucket is none of the listed ones
  task automatic key_away_from(input bit [7:0] first, input bit [7:0] avoid [3], output bit [63:0] key);
    bit [7:0] route [7];
    route[0] = first;
    do begin
      route[1] = 8'(random_below(256));
    end while (route[1] == avoid[0] || route[1] == avoid[1] || route[1] == avoid[2]);
    key_with_bucket(2, route, key);
  endtask

  // Walk step then a replacing update and a hit on the same bucket
  // After a core reset the walk of deep half 0 starts at bucket 0, so the THRESHOLD write's walk
  // reaches entry KE there within a few cycles. The new key KV evicts KE and hits once more, at an
  // offset that is swept across the walk step. KV crosses and must be reported once, whatever the
  // offset. KE is reported from way 1, where it is kept, and from way 0 only when the walk came first.
  task automatic walk_then_replace();
    bit [63:0] entry_key;
    bit [63:0] new_key;
    bit [63:0] filler [15];
    bit [7:0]  avoid [3];
    bit [7:0]  route [7];
    int        walk_first;
    int        evicted_first;
    $display("[cycle %0d] report_walk: eviction and hit %0d to %0d cycles after a THRESHOLD write, p0 way 0 bucket 0",
             cycle, WALK_FIRST_OFFSET, WALK_FIRST_OFFSET + WALK_OFFSETS - 1);
    walk_first = 0;
    evicted_first = 0;
    for (int offset = WALK_FIRST_OFFSET; offset < WALK_FIRST_OFFSET + WALK_OFFSETS; offset++) begin
      pulse_core_reset(4);
      route[0] = 8'd0;
      route[1] = 8'(1 + random_below(255));
      avoid[0] = route[1];
      avoid[1] = route[1];
      avoid[2] = route[1];
      for (int index = 0; index < 15; index++) begin
        key_away_from(8'd0, avoid, filler[index]);
      end
      key_with_bucket(2, route, entry_key);
      key_with_bucket(1, route, new_key);
      repeat (2) send(0, entry_key);
      for (int index = 0; index < 15; index++) begin
        send(0, filler[index]);
      end
      wait_lanes_empty();
      wait_cycles(20);
      fork
        write_ok(part_register(0, 0), 32'd2);
        begin
          send_idle(0, offset);
          send(0, new_key);
          send(0, new_key);
        end
      join
      wait_lanes_empty();
      wait_cycles(600);
      if (reports_of(new_key, 0, 0) != 1 || reports_of(new_key, 0, 0, 2) != 1) begin
        fail($sformatf("offset %0d: KV %016h crossed in p0 way 0 and was reported %0d times", offset, new_key,
                       reports_of(new_key, 0, 0)));
      end
      if (reports_of(entry_key, 0, 1, 2) != 1) begin
        fail($sformatf("offset %0d: KE %016h kept by p0 way 1 with 2 votes was reported %0d times from there",
                       offset, entry_key, reports_of(entry_key, 0, 1)));
      end
      if (reports_of(entry_key, 0, 0) > 1) begin
        fail($sformatf("offset %0d: KE %016h reported %0d times from p0 way 0", offset, entry_key,
                       reports_of(entry_key, 0, 0)));
      end
      if (report_seen.size() != 2 + reports_of(entry_key, 0, 0)) begin
        fail($sformatf("offset %0d: %0d reports, expected KV and KE only", offset, report_seen.size()));
      end
      walk_first += reports_of(entry_key, 0, 0);
      expect_register(part_register(0, 4), 32'd0, $sformatf("offset %0d: p0 REPORT_DEFERRED", offset));
      expect_register(part_register(0, 8), 32'd0, $sformatf("offset %0d: p0 REPORT_LOST", offset));
    end
    evicted_first = WALK_OFFSETS - walk_first;
    $display("[cycle %0d] report_walk: walk reported KE before its eviction at %0d offsets, KE evicted first at %0d",
             cycle, walk_first, evicted_first);
    if (walk_first == 0 || evicted_first == 0) begin
      fail("the offsets did not straddle the walk step, so the run did not reach its case");
    end
    pulse_core_reset(4);
  endtask

  // Deferred entries evicted: one kept by way 1, one that misses in every later way
  // Scaffold entries hold KE's buckets in ways 1 and up, so its candidate passes them all.
  task automatic evicted_while_deferred();
    bit [63:0] scaffold [7];
    bit [63:0] holder [7];
    bit [63:0] lost_key;
    bit [63:0] kept_key;
    bit [63:0] key;
    bit [63:0] crossers [WALK_CROSSERS];
    bit [7:0]  route [7];
    bit [7:0]  held_route [7];
    bit [7:0]  kept_route [7];
    bit [7:0]  avoid [3];
    bit [31:0] status;
    bit [31:0] intervals;
    bit        used [256];
    int        ways;
    ways = model.heavy_ways;
    set_threshold(0, 2);
    // Let the walk that the write starts end before the scaffold's run in one deep half
    wait_ways_quiet();
    $display("[cycle %0d] report_walk: scaffold over %0d ways in p0", cycle, ways);
    for (int bucket = 0; bucket < 256; bucket++) begin
      used[bucket] = 1'b0;
    end
    for (int way = 0; way < ways; way++) begin
      do begin
        route[way] = 8'(random_below(256));
        held_route[way] = 8'(random_below(256));
      end while (route[way] == held_route[way] || (way == 0 && (used[route[0]] || used[held_route[0]])));
    end
    used[route[0]] = 1'b1;
    used[held_route[0]] = 1'b1;

    // Scaffold entries at route[w] of way w, and holders of KE's buckets held_route[w]
    for (int way = 0; way < ways - 1; way++) begin
      key_with_bucket(way + 1, route, scaffold[way]);
      repeat (40) send(0, scaffold[way]);
      wait_lanes_empty();
    end
    for (int way = 1; way < ways; way++) begin
      bit [7:0] path [7];
      for (int upper = 0; upper < way; upper++) begin
        path[upper] = route[upper];
      end
      path[way] = held_route[way];
      key_with_bucket(way + 1, path, holder[way]);
      repeat (10) send(0, holder[way]);
      wait_lanes_empty();
    end
    key_with_bucket(ways, held_route, lost_key);
    do begin
      kept_route[0] = 8'(random_below(256));
      kept_route[1] = 8'(random_below(256));
    end while (used[kept_route[0]] || kept_route[1] == route[1] || kept_route[1] == held_route[1]);
    used[kept_route[0]] = 1'b1;
    key_with_bucket(2, kept_route, kept_key);
    wait_cycles(300);
    drain_reports();

    // Fill the report path with rpt_ready low, then cross KE and KP, which are deferred
    $display("[cycle %0d] report_walk: rpt_ready low, %0d crossings fill the path, then KE and KP cross", cycle, WALK_CROSSERS);
    ready_mode = READY_LOW;
    for (int index = 0; index < WALK_CROSSERS; index++) begin
      bit [7:0] path [7];
      do begin
        path[0] = 8'(random_below(256));
      end while (used[path[0]]);
      used[path[0]] = 1'b1;
      key_with_bucket(1, path, crossers[index]);
      repeat (2) send(0, crossers[index]);
    end
    repeat (2) send(0, lost_key);
    repeat (2) send(0, kept_key);
    wait_lanes_empty();
    wait_cycles(50);

    // Evict both with 16 misses each; the misses land in way 1 away from the buckets in use
    avoid[0] = route[1];
    avoid[1] = held_route[1];
    avoid[2] = kept_route[1];
    for (int index = 0; index < 16; index++) begin
      key_away_from(held_route[0], avoid, key);
      send(0, key);
      key_away_from(kept_route[0], avoid, key);
      send(0, key);
    end
    wait_lanes_empty();
    wait_cycles(50);
    read_ok(part_register(0, 1), status);
    if (!status[2] || status[1]) begin
      fail($sformatf("p0 STATUS %08h with reports deferred, expected bit 2 set and bit 1 clear", status));
    end
    expect_register(part_register(0, 8), 32'd1, "p0 REPORT_LOST after KE left the last way");

    // An interval start waits for the deferred reports, and AXI is answered meanwhile
    $display("[cycle %0d] report_walk: interval start with reports deferred and rpt_ready low", cycle);
    wait_light_settled();
    read_ok(18'h31008, intervals);
    write_ok(18'h31000, 32'd1);
    wait_cycles(400);
    read_ok(18'h31004, status);
    if (status[3:2] != 2'b11) begin
      fail($sformatf("top STATUS %08h while the start waits for reports, expected bits 2 and 3 set", status));
    end
    expect_register(18'h31008, intervals, "INTERVALS while the start is held");
    read_ok(part_register(0, 1), status);
    if (!status[2] || status[1]) begin
      fail($sformatf("p0 STATUS %08h while the start is held, expected bit 2 set and bit 1 clear", status));
    end
    for (int part = 1; part < LANES; part++) begin
      expect_register(part_register(part, 1), {25'd0, 3'(ways), 4'd0}, $sformatf("p%0d STATUS while p0 holds the start", part));
    end

    // Let the stream go: the walk makes the deferred reports, then the start is carried out
    ready_mode = READY_ALWAYS;
    wait_light_settled();
    expect_register(18'h31008, intervals + 32'd1, "INTERVALS after the held start");
    read_ok(18'h31004, status);
    if (status[3:2] != 2'b00) begin
      fail($sformatf("top STATUS %08h after the held start, expected bits 2 and 3 clear", status));
    end
    drain_reports();
    for (int index = 0; index < WALK_CROSSERS; index++) begin
      if (reports_of(crossers[index], 0, 0, 2) != 1) begin
        fail($sformatf("crossing %016h of p0 way 0 reported %0d times", crossers[index], reports_of(crossers[index], 0, 0)));
      end
    end
    if (reports_of(lost_key, 0, 0) != 0) begin
      fail($sformatf("KE %016h reported although it was evicted before its report was made", lost_key));
    end
    if (reports_of(kept_key, 0, 1, 2) != 1 || reports_of(kept_key, 0, 0) != 0) begin
      fail($sformatf("KP %016h reported %0d times from way 1 and %0d from way 0, expected once from way 1",
                     kept_key, reports_of(kept_key, 0, 1), reports_of(kept_key, 0, 0)));
    end
    $display("[cycle %0d] report_walk: %0d reports after the held start, KE lost and counted, KP reported from way 1",
             cycle, report_seen.size());
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      model.heavy_clear(lane, cycle);
    end
    model.light_clear();
    clear_touched();
  endtask

  // THRESHOLD lowered under traffic: the walk reports the entries already above it
  task automatic threshold_lowered();
    bit [63:0] keys [32];
    int        votes [32];
    int        due [32];
    $display("[cycle %0d] report_walk: p1 THRESHOLD 60 lowered to 10 over 32 entries of 4 to 19 votes", cycle);
    set_threshold(1, 60);
    wait_ways_quiet();
    for (int index = 0; index < 32; index++) begin
      keys[index] = random_key();
      votes[index] = 4 + index % 16;
      repeat (votes[index]) send(1, keys[index]);
    end
    wait_lanes_empty();
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(100);

    // Count the entries of each key that the new THRESHOLD makes due. A key that lost its
    // bucket to the other keys holds its votes in two ways, and neither may reach 10.
    for (int index = 0; index < 32; index++) begin
      due[index] = 0;
      for (int way = 0; way < model.heavy_ways; way++) begin
        int bucket;
        bucket = model.bucket_of(way, keys[index]);
        if (model.bucket_live[1][way][bucket] && model.bucket_key[1][way][bucket] == keys[index] &&
            model.bucket_pos[1][way][bucket] >= 10 && !model.bucket_reported[1][way][bucket]) begin
          due[index]++;
        end
      end
    end
    if (due.sum() == 0) begin
      fail("no p1 entry reaches 10 votes before THRESHOLD falls");
    end
    set_threshold(1, 10);
    wait_cycles(400);
    quiesce(200);
    drain_reports();
    $display("[cycle %0d] report_walk: %0d p1 entries due after THRESHOLD fell to 10", cycle, due.sum());
    for (int index = 0; index < 32; index++) begin
      int seen;
      seen = 0;
      for (int way = 0; way < model.heavy_ways; way++) begin
        seen += reports_of(keys[index], 1, way);
      end
      if (seen != due[index]) begin
        fail($sformatf("p1 key %016h with %0d votes, %0d entries due, reported %0d times after THRESHOLD fell to 10",
                       keys[index], votes[index], due[index], seen));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    for (int index = 0; index < 32; index++) begin
      int way;
      way = 0;
      for (int candidate = 0; candidate < model.heavy_ways; candidate++) begin
        if (model.bucket_key[1][candidate][model.bucket_of(candidate, keys[index])] == keys[index]) begin
          way = candidate;
        end
      end
      check_entry(1, way, model.bucket_of(way, keys[index]), 1'b1);
    end

    // Write THRESHOLD again with the lanes idle, and read word 0 of an entry in every way while
    // the walk that the write starts passes the way's side lane, one step a cycle
    set_threshold(1, 10);
    for (int way = 0; way < model.heavy_ways; way++) begin
      bit [31:0]  data;
      bit [1:0]   response;
      bit [127:0] expected;
      int         bucket;
      bucket = 0;
      for (int candidate = 255; candidate >= 0; candidate--) begin
        if (model.bucket_live[1][way][candidate]) begin
          bucket = candidate;
        end
      end
      expected = model.entry_image(1, way, bucket);
      axi_read(entry_address(1, way, bucket, 0), data, response);
      if (response != OKAY || data != expected[31:0]) begin
        fail($sformatf("p1 way %0d bucket %0d word 0 during a walk reads %08h (response %0d), model %08h", way, bucket,
                       data, response, expected[31:0]));
      end
    end
  endtask

  // Deferred reports in one deep half of each way, the halves alternating by way and swapped by
  // flip, walked while entry reads of the same ways run. Holders reach the later ways past
  // scaffold entries, as in evicted_while_deferred. The first holder of a way is in the other half
  // and takes the way's buffer, so only the walk of the holders' half can make their reports. The
  // other three sit in consecutive buckets, so the two steps behind a loading one defer and the
  // walk goes back. Each holder has a twin below THRESHOLD in the same bucket of the other half,
  // whose flag the walk must not set.
  task automatic deferred_in_every_way(int part, int flip);
    bit [63:0] scaffold [7];
    bit [63:0] holders [7][4];
    bit [63:0] twins [7][4];
    bit [63:0] crossers [WALK_CROSSERS];
    bit [31:0] deferred_before;
    bit [31:0] deferred_after;
    bit [7:0]  route [7];
    bit [7:0]  path [7];
    bit        used [7][256];
    int        ways;
    int        missing;
    ways = model.heavy_ways;
    $display("[cycle %0d] report_walk: p%0d defers holders in one deep half of each of its %0d ways", cycle, part, ways);
    for (int way = 0; way < 7; way++) begin
      for (int bucket = 0; bucket < 256; bucket++) begin
        used[way][bucket] = model.bucket_live[part][way][bucket];
      end
    end

    // Scaffold and holders with THRESHOLD 0, so that nothing reports yet. The walk that the
    // write starts ends before the scaffold's run in one deep half.
    set_threshold(part, 0);
    wait_ways_quiet();
    for (int way = 0; way < ways - 1; way++) begin
      do begin
        route[way] = 8'(random_below(256));
      end while (used[way][route[way]]);
      used[way][route[way]] = 1'b1;
      key_with_bucket(way + 1, route, scaffold[way]);
      repeat (40) send(part, scaffold[way]);
      wait_lanes_empty();
    end
    for (int way = 0; way < ways; way++) begin
      for (int holder = 0; holder < 4; holder++) begin
        for (int upper = 0; upper < way; upper++) begin
          path[upper] = route[upper];
        end
        do begin
          path[way] = {1'((way + flip) % 2) ^ (holder == 0), 7'(random_below(128))};
          if (holder > 1) begin
            path[way] = model.bucket_of(way, holders[way][holder - 1]) + 8'd1;
          end
        end while (used[way][path[way]] || used[way][path[way] ^ 8'h80] ||
                   (holder == 1 && (path[way][6:0] > 7'd125 ||
                                    used[way][path[way] + 8'd1] || used[way][(path[way] + 8'd1) ^ 8'h80] ||
                                    used[way][path[way] + 8'd2] || used[way][(path[way] + 8'd2) ^ 8'h80])));
        used[way][path[way]] = 1'b1;
        used[way][path[way] ^ 8'h80] = 1'b1;
        key_with_bucket(way + 1, path, holders[way][holder]);
        send(part, holders[way][holder]);
        path[way] = path[way] ^ 8'h80;
        key_with_bucket(way + 1, path, twins[way][holder]);
        send(part, twins[way][holder]);
      end
    end
    for (int index = 0; index < WALK_CROSSERS; index++) begin
      do begin
        path[0] = 8'(random_below(256));
      end while (used[0][path[0]]);
      used[0][path[0]] = 1'b1;
      key_with_bucket(1, path, crossers[index]);
      send(part, crossers[index]);
    end
    wait_lanes_empty();
    wait_cycles(50);

    // Report the scaffold by the THRESHOLD write's walk while the stream moves
    set_threshold(part, 2);
    wait_cycles(600);

    // Fill the report path with rpt_ready low, then let every holder cross. Way 0's buffer is
    // full, so its four holders are deferred. Each later way loads its first holder and defers
    // the other three.
    ready_mode = READY_LOW;
    for (int index = 0; index < WALK_CROSSERS; index++) begin
      send(part, crossers[index]);
    end
    wait_lanes_empty();
    wait_cycles(50);
    read_ok(part_register(part, 4), deferred_before);
    for (int way = 0; way < ways; way++) begin
      for (int holder = 0; holder < 4; holder++) begin
        send(part, holders[way][holder]);
      end
    end
    wait_lanes_empty();
    wait_cycles(100);
    read_ok(part_register(part, 4), deferred_after);
    if (deferred_after - deferred_before != 32'(4 + 3 * (ways - 1))) begin
      fail($sformatf("p%0d REPORT_DEFERRED rose by %0d for the holders, expected %0d", part, deferred_after - deferred_before,
                     4 + 3 * (ways - 1)));
    end

    // Release the stream and read an entry of each way while its walk runs
    ready_mode = READY_ALWAYS;
    for (int way = ways - 1; way >= 0; way--) begin
      check_entry(part, way, model.bucket_of(way, holders[way][way % 4]), 1'b0);
    end
    wait_cycles(1500);
    drain_reports();
    missing = 0;
    for (int way = 0; way < ways; way++) begin
      for (int holder = 0; holder < 4; holder++) begin
        if (reports_of(holders[way][holder], part, way, 2) != 1) begin
          missing++;
          fail($sformatf("p%0d way %0d holder %016h in deep half %0d reported %0d times", part, way, holders[way][holder],
                         model.bucket_of(way, holders[way][holder]) >> 7, reports_of(holders[way][holder], part, way)));
        end
      end
    end
    $display("[cycle %0d] report_walk: %0d holders in %0d ways reported once each, %0d not", cycle, 4 * ways - missing,
             ways, missing);
    for (int way = 0; way < ways; way++) begin
      for (int holder = 0; holder < 4; holder++) begin
        check_entry(part, way, model.bucket_of(way, holders[way][holder]), 1'b1);
        check_entry(part, way, model.bucket_of(way, twins[way][holder]), 1'b1);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
  endtask

  // Walks of both deep halves meeting in ways 1 and 2 of every partition
  // After a core reset the walk pointers of every way are at bucket 0, and a THRESHOLD write
  // starts a walk of both halves, which alternate. In the pair way, bucket 137 is tested the cycle
  // after bucket 9 loads its report, so it finds the buffer busy and the walk of half 1 must go
  // back to it. In the span way each half defers and goes back several times. Each entry must be
  // reported once, and the reports of each half must follow its buckets in order from wherever
  // its walk began.
  task automatic walks_meet(int pair_way, int span_way);
    bit [63:0] scaffold [2];
    bit [63:0] holders [3][8];
    bit [7:0]  buckets [3][8];
    int        counts [3];
    bit [7:0]  route [7];
    $display("[cycle %0d] report_walk: walks of both halves meet, pair in way %0d, span in way %0d of every partition",
             cycle, pair_way, span_way);
    pulse_core_reset(4);
    counts[0] = 0;
    counts[pair_way] = 2;
    counts[span_way] = 8;
    for (int index = 0; index < 8; index++) begin
      buckets[pair_way][index] = MEET_PAIR[index % 2];
      buckets[span_way][index] = MEET_SPAN[index];
    end

    // Scaffold in ways 0 and 1, then two updates of each holder, on every lane
    route[0] = MEET_SCAFFOLD;
    route[1] = MEET_SCAFFOLD;
    for (int way = 0; way < 2; way++) begin
      key_with_bucket(way + 1, route, scaffold[way]);
      for (int lane = 0; lane < LANES; lane++) begin
        repeat (40) send(lane, scaffold[way]);
      end
      wait_lanes_empty();
    end
    for (int way = 1; way < 3; way++) begin
      for (int index = 0; index < counts[way]; index++) begin
        bit [7:0] path [7];
        path = route;
        path[way] = buckets[way][index];
        key_with_bucket(way + 1, path, holders[way][index]);
        for (int lane = 0; lane < LANES; lane++) begin
          repeat (2) send(lane, holders[way][index]);
        end
      end
    end
    wait_lanes_empty();
    wait_cycles(20);

    // Start the walks, one partition after the other
    for (int part = 0; part < LANES; part++) begin
      set_threshold(part, 2);
    end
    wait_cycles(1000);
    drain_reports();

    // Each holder once, and each half in bucket order from its first report
    for (int part = 0; part < LANES; part++) begin
      for (int way = 1; way < 3; way++) begin
        for (int half = 0; half < 2; half++) begin
          bit [7:0] order [$];
          int       turns;
          foreach (report_seen[report]) begin
            for (int index = 0; index < counts[way]; index++) begin
              if (report_seen[report][95:32] == holders[way][index] && report_seen[report][4:3] == 2'(part) &&
                  report_seen[report][2:0] == 3'(way) && buckets[way][index][7] == half[0]) begin
                order.push_back(buckets[way][index]);
              end
            end
          end
          turns = 0;
          for (int index = 1; index < order.size(); index++) begin
            if (order[index] <= order[index - 1]) begin
              turns++;
            end
          end
          if (order.size() > 1 && order[order.size() - 1] >= order[0]) begin
            turns++;
          end
          if (turns > 1) begin
            fail($sformatf("p%0d way %0d: the walk reported half %0d out of bucket order (%p)", part, way, half, order));
          end
        end
        for (int index = 0; index < counts[way]; index++) begin
          if (reports_of(holders[way][index], part, way, 2) != 1) begin
            fail($sformatf("p%0d way %0d bucket %0d: holder %016h reported %0d times by the walk", part, way,
                           buckets[way][index], holders[way][index], reports_of(holders[way][index], part, way)));
          end
        end
      end
      check_part_counters(part, 1'b1);
    end
    pulse_core_reset(4);
  endtask

  // Entry reads beside the walk step that reports their entry
  // After a core reset the THRESHOLD write's walk steps once a cycle through both halves, and the
  // one entry at or above it is reported when the walk reaches it. An entry read takes a walk
  // slot, so a read that enters the way before the step puts the report one cycle later than a
  // run without the read, and shows the flag clear. A read that leaves the report where it was
  // entered after the step, and must show the flag set. The reads are swept across the step in
  // each half, so that they land in every cycle just after it.
  task automatic reads_beside_walk(int part, int way);
    bit [63:0]  scaffold;
    bit [63:0]  entry_key;
    bit [7:0]   route [7];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    longint     start;
    longint     baseline;
    longint     delay;
    int         ahead;
    int         behind;
    $display("[cycle %0d] report_walk: entry reads beside the walk step of p%0d way %0d, %0d to %0d cycles after THRESHOLD",
             cycle, part, way, BESIDE_FIRST, BESIDE_FIRST + BESIDE_OFFSETS - 1);
    for (int half = 0; half < 2; half++) begin
      route[0] = MEET_SCAFFOLD;
      key_with_bucket(1, route, scaffold);
      for (int upper = 1; upper < way; upper++) begin
        route[upper] = MEET_SCAFFOLD;
      end
      route[way] = {half[0], BESIDE_PLACE};
      key_with_bucket(way + 1, route, entry_key);
      ahead = 0;
      behind = 0;
      baseline = -1;
      for (int offset = BESIDE_FIRST - 1; offset < BESIDE_FIRST + BESIDE_OFFSETS; offset++) begin
        int found;
        pulse_core_reset(4);
        send(part, scaffold);
        repeat (2) send(part, entry_key);
        wait_lanes_empty();
        wait_cycles(20);
        set_threshold(part, 2);
        start = last_request_cycle;
        if (offset >= BESIDE_FIRST) begin
          wait_cycles(offset);
          read_entry(part, way, route[way], image, response, request_cycle, response_cycle);
        end
        wait_cycles(100);
        found = -1;
        foreach (report_seen[index]) begin
          if (report_seen[index][95:32] == entry_key && report_seen[index][4:3] == 2'(part) &&
              report_seen[index][2:0] == 3'(way)) begin
            found = found < 0 ? index : -2;
          end
        end
        if (found < 0) begin
          fail($sformatf("p%0d way %0d bucket %0d: offset %0d, the walk report came %0s", part, way, route[way], offset,
                         found == -1 ? "never" : "more than once"));
          continue;
        end
        delay = report_cycle[found] - start;
        if (offset < BESIDE_FIRST) begin
          baseline = delay;
          continue;
        end
        $display("[cycle %0d] report_walk: offset %0d, read taken %0d cycles and report sent %0d cycles after THRESHOLD, flag %0d",
                 cycle, offset, request_cycle - start, delay, image[113]);
        if (response != OKAY || !image[127] || image[63:0] != entry_key) begin
          fail($sformatf("p%0d way %0d bucket %0d: offset %0d, read %s (response %0d)", part, way, route[way], offset,
                         image_text(image), response));
        end else if (delay == baseline + 1 && image[113]) begin
          fail($sformatf("p%0d way %0d bucket %0d: offset %0d, the read delayed the walk step and shows the reported flag",
                         part, way, route[way], offset));
        end else if (delay == baseline && !image[113]) begin
          fail($sformatf("p%0d way %0d bucket %0d: offset %0d, the read entered after the walk step and shows the reported flag clear",
                         part, way, route[way], offset));
        end else if (delay != baseline && delay != baseline + 1) begin
          fail($sformatf("p%0d way %0d bucket %0d: offset %0d, the report came %0d cycles after THRESHOLD, %0d without the read",
                         part, way, route[way], offset, delay, baseline));
        end
        ahead += delay == baseline + 1;
        behind += delay == baseline;
      end
      $display("[cycle %0d] report_walk: half %0d, %0d reads entered before the walk step, %0d after", cycle, half, ahead, behind);
      if (ahead == 0 || behind == 0) begin
        fail("the entry reads did not straddle the walk step, so the run did not reach its case");
      end
    end
    pulse_core_reset(4);
  endtask

  // Walk step two stages behind an update of its bucket
  // After a core reset a THRESHOLD write starts the walks of both halves, which alternate. The
  // holder is due at the write, and its next update U reports it. A new entry V in the other half
  // of the way follows U by two cycles, so the walk of the holder's half steps in both cycles after
  // U, and at some offsets the second step reads the holder's bucket with U two stages ahead. That
  // step must see U's flag through the bypass. The offsets straddle the step, so the holder is
  // reported once, by U with 5 votes or by the walk with 4. A step that read the bucket as the
  // macro held it would report the holder a second time, with 4 votes.
  task automatic walk_behind_update(int part, int way, bit half, bit [6:0] place);
    bit [63:0] scaffold [7];
    bit [63:0] holder;
    bit [63:0] other;
    bit [7:0]  route [7];
    int        update_first;
    int        walk_first;
    $display("[cycle %0d] report_walk: walk step behind an update of its bucket, p%0d way %0d bucket %0d, offsets %0d to %0d",
             cycle, part, way, {half, place}, BEHIND_FIRST, BEHIND_FIRST + BEHIND_OFFSETS - 1);
    ready_mode = READY_ALWAYS;

    // Scaffold entries of 3 votes on the path, below THRESHOLD and far from eviction
    for (int upper = 0; upper < way; upper++) begin
      route[upper] = MEET_SCAFFOLD;
      key_with_bucket(upper + 1, route, scaffold[upper]);
    end
    route[way] = {half, place};
    key_with_bucket(way + 1, route, holder);
    route[way] = {~half, 7'd3};
    key_with_bucket(way + 1, route, other);

    update_first = 0;
    walk_first = 0;
    for (int offset = BEHIND_FIRST; offset < BEHIND_FIRST + BEHIND_OFFSETS; offset++) begin
      pulse_core_reset(4);
      for (int upper = 0; upper < way; upper++) begin
        repeat (3) send(part, scaffold[upper]);
      end
      repeat (4) send(part, holder);
      wait_lanes_empty();
      wait_cycles(20);

      // THRESHOLD 4 makes the holder due, then U and V two cycles apart
      fork
        write_ok(part_register(part, 0), 32'd4);
        begin
          send_idle(part, offset);
          send(part, holder);
          send_idle(part, 1);
          send(part, other);
        end
      join
      wait_lanes_empty();
      wait_cycles(200);

      // One report of the holder and nothing else
      if (reports_of(holder, part, way) != 1 || report_seen.size() != 1) begin
        fail($sformatf("offset %0d: holder %016h of p%0d way %0d bucket %0d reported %0d times, %0d reports in all",
                       offset, holder, part, way, {half, place}, reports_of(holder, part, way), report_seen.size()));
      end else if (reports_of(holder, part, way, 5) == 1) begin
        $display("[cycle %0d] report_walk: offset %0d, holder reported by its update", cycle, offset);
        update_first++;
      end else if (reports_of(holder, part, way, 4) == 1) begin
        $display("[cycle %0d] report_walk: offset %0d, holder reported by the walk", cycle, offset);
        walk_first++;
      end else begin
        fail($sformatf("offset %0d: holder %016h of p%0d way %0d reported with %0d votes, expected 4 or 5", offset, holder,
                       part, way, report_seen[0][31:8]));
      end
      expect_register(part_register(part, 3), 32'(report_seen.size()), $sformatf("offset %0d: p%0d REPORTS", offset, part));
      expect_register(part_register(part, 4), 32'd0, $sformatf("offset %0d: p%0d REPORT_DEFERRED", offset, part));
    end
    $display("[cycle %0d] report_walk: holder reported by its update at %0d offsets, by the walk at %0d", cycle, update_first,
             walk_first);
    if (update_first == 0 || walk_first == 0) begin
      fail("the offsets did not straddle the walk step, so the run did not reach its case");
    end
    pulse_core_reset(4);
  endtask

  // Report walk: deferred reports, evicted entries, a held interval start and THRESHOLD writes
  task automatic test_report_walk();
    walk_then_replace();
    evicted_while_deferred();
    deferred_in_every_way(2, 0);
    deferred_in_every_way(3, 1);
    deferred_in_every_way(0, 1);
    deferred_in_every_way(1, 0);
    threshold_lowered();
    walks_meet(2, 1);
    walks_meet(1, 2);
    reads_beside_walk(2, 1);
    walk_behind_update(1, 5, 1'b1, 7'd77);
    walk_behind_update(3, 2, 1'b0, 7'd70);
  endtask

  // Queue overflow, drops in lane order, stale requests at an interval start
  task automatic test_overflow();
    bit [63:0] key;
    bit [63:0] stream [LANES];
    bit [31:0] value;
    bit [31:0] drops [16];
    bit [31:0] stale [16];
    int        accepted [LANES];
    int        total;
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    int         old_requests [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      build_path(lane, 24);
    end
    wait_lanes_empty();
    wait_cycles(50);

    // Four lanes into one bank every cycle
    $display("[cycle %0d] overflow: four lanes into row 0 bank 3 for 64 cycles", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < 64; step++) begin
        pass_key(lane, {3'd3, 7'(20 + lane), 3'd0}, 3, 10, {3'(lane), 10'd0}, 10, 3, 1, key);
        send(lane, key);
      end
    end
    quiesce(200);
    for (int index = 0; index < 16; index++) begin
      read_ok(18'h31100 + 18'(4 * index), drops[index]);
    end
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] low;
      bit [31:0] high;
      read_ok(light_address(0, 3, 20 + lane, 0), low);
      read_ok(light_address(0, 3, 20 + lane, 1), high);
      accepted[lane] = low[7:0] + low[15:8] + low[23:16] + low[31:24] + high[7:0] + high[15:8] + high[23:16] + high[31:24];
      total += accepted[lane];
      for (int counter = 0; counter < 8; counter++) begin
        model.light_counter[0][{3'd3, 7'(20 + lane), 3'(counter)}] = counter < 4 ? low[8 * counter +: 8] : high[8 * (counter - 4) +: 8];
      end
      touched[0][{3'd3, 7'(20 + lane)}] = 1'b0;
    end
    $display("[cycle %0d] overflow: taken per lane %0d %0d %0d %0d, LDROP %0d", cycle,
             accepted[0], accepted[1], accepted[2], accepted[3], drops[3]);
    if (total + drops[3] != 256) begin
      fail($sformatf("row 0 bank 3: counters add to %0d and LDROP is %0d, %0d requests were sent", total, drops[3], 256));
    end
    if (accepted[0] != 64) begin
      fail($sformatf("lane 0 lost %0d requests; it comes first in lane order", 64 - accepted[0]));
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (accepted[lane] > accepted[lane - 1]) begin
        fail($sformatf("lane %0d had more requests taken (%0d) than lane %0d (%0d)", lane, accepted[lane],
                       lane - 1, accepted[lane - 1]));
      end
    end
    if (drops[3] == 0) begin
      fail("row 0 bank 3 never overflowed");
    end
    for (int index = 0; index < 16; index++) begin
      if (index != 3 && drops[index] != 0) begin
        fail($sformatf("LDROP row %0d bank %0d is %0d with no overflow there", index / 8, index % 8, drops[index]));
      end
    end
    check_touched_light();

    // Requests in flight when the banks switch
    $display("[cycle %0d] overflow: interval start with every lane streaming", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      clear_reservations(lane);
      pass_key(lane, {3'(lane), 10'd0}, 10, 3, {3'(4 + lane), 10'd0}, 10, 3, 150, stream[lane]);
      marker_key[lane] = stream[lane];
    end
    wait_light_settled();
    log_requests = 1'b1;
    log_part.delete();
    log_index.delete();
    log_address0.delete();
    log_address1.delete();
    @(posedge clk);
    model_hold = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_MARKER;
    end
    wait_cycles(CHAIN_SPAN);
    write_ok(18'h31000, 32'd1);
    wait_light_settled();
    wait_cycles(4);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_IDLE;
    end
    wait_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      read_entry(lane, 0, model.bucket_of(0, stream[lane]), image, response, request_cycle, response_cycle);
      if (response != OKAY) begin
        fail($sformatf("p%0d stream bucket read answered %0d", lane, response));
      end
      flip_at[lane] = marker_last[lane] + 1 - (image[127] ? longint'(image[87:64]) : 0);
      if (image[127] && image[63:0] != stream[lane]) begin
        fail($sformatf("p%0d stream bucket holds %s after the start", lane, image_text(image)));
      end
    end
    $display("[cycle %0d] overflow: flip after the update of cycle %0d, stream stopped at %0d", cycle, flip_at[0], marker_last[0]);
    resolve_interval();
    log_requests = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      old_requests[lane] = 0;
    end
    for (int index = 0; index < log_index.size(); index++) begin
      if (log_index[index] < flip_at[log_part[index]]) begin
        old_requests[log_part[index]]++;
      end
    end
    for (int index = 0; index < 16; index++) begin
      read_ok(18'h31200 + 18'(4 * index), stale[index]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[cycle %0d] overflow: lane %0d sent %0d old-epoch requests, LSTALE row 0 %0d row 1 %0d", cycle, lane,
               old_requests[lane], stale[lane], stale[12 + lane]);
      if (stale[lane] != stale[12 + lane]) begin
        fail($sformatf("lane %0d: LSTALE differs between the rows (%0d, %0d)", lane, stale[lane], stale[12 + lane]));
      end
      if (stale[lane] == 0 || stale[lane] > old_requests[lane]) begin
        fail($sformatf("lane %0d: LSTALE %0d, expected 1 to %0d", lane, stale[lane], old_requests[lane]));
      end
      if (stale[4 + lane] != 0 || stale[8 + lane] != 0) begin
        fail($sformatf("LSTALE counted in a bank that no stream used (lane %0d)", lane));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit [12:0] address;
      address = model.light_address(0, stream[lane]);
      check_light(0, address[12:10], address[9:3], address[2]);
      address = model.light_address(1, stream[lane]);
      check_light(1, address[12:10], address[9:3], address[2]);
      check_part_counters(lane, 1'b1);
    end
    expect_register(18'h31008, 32'd1, "INTERVALS");
    expect_register(18'h31004, 32'd1, "STATUS after one interval start");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(part_register(lane, 1), {25'd0, 3'(model.heavy_ways), 4'd1}, $sformatf("p%0d STATUS", lane));
    end
    check_all_entries(0, 1'b1);
  endtask

  // Entry read while a pass key streams through its bucket
  // Every stream update adds one negative vote, so the read must show the entry as it is now
  // except for the negative votes, which lie between the count before the stream and the count now.
  task automatic check_entry_in_stream(int part, int way, int bucket, int negative_before);
    bit [127:0] image;
    bit [127:0] expected;
    bit [127:0] mask;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    int         negative;
    read_entry(part, way, bucket, image, response, request_cycle, response_cycle);
    if (response != OKAY) begin
      fail($sformatf("entry p%0d w%0d b%0d in a stream answered %0d", part, way, bucket, response));
      return;
    end
    expected = model.entry_image(part, way, bucket);
    mask = ~(128'd0);
    mask[113] = 1'b0;
    mask[111:88] = 24'd0;
    negative = image[111:88];
    if ((image & mask) != (expected & mask) || negative < negative_before || negative > int'(expected[111:88])) begin
      fail($sformatf("entry p%0d w%0d b%0d in a stream: seen %s, model %s, negative votes from %0d",
                     part, way, bucket, image_text(image), image_text(expected), negative_before));
    end
  endtask

  // Entries of the path, the scaffold and the kept keys against the model
  task automatic check_path_entries(int part, bit [63:0] kept [7][3]);
    for (int way = 0; way < model.heavy_ways; way++) begin
      for (int member = 0; member < (1 << group_bits(way)); member++) begin
        check_entry(part, way, path_group[part][way] + member, 1'b1);
      end
      if (way < model.heavy_ways - 1) begin
        check_entry(part, way, scaffold_bucket[part][way], 1'b1);
      end
      for (int index = 0; index < 3; index++) begin
        check_entry(part, way, model.bucket_of(way, kept[way][index]), 1'b1);
      end
    end
    $display("[cycle %0d] checked the path entries of partition %0d", cycle, part);
  endtask

  // Flows in a later way of every partition
  // After a core reset each partition holds scaffold entries on one route through the ways above
  // its later way. Flow K, with bit 5 of its key set, runs in that way at one, two and three cycles
  // apart, and an entry read taken during each stream must return K's key, since the way gives it
  // from the bypass of the update one or two stages ahead. Then entry E waits at THRESHOLD votes
  // in deep half 1 while four keys in turn (three flows in their own buckets and M, which misses
  // E's bucket) keep that half's read busy, so the THRESHOLD write's walk makes no step there. The
  // next miss of M after the write must make E's report, with E's key and votes. K stays in deep
  // half 0, so the side lane holds none of E's data when M makes the report.
  task automatic later_way_flows();
    int         later [LANES];
    bit         half [LANES];
    bit [7:0]   route [LANES][7];
    bit [63:0]  scaffold [LANES][7];
    int         scaffold_votes [7];
    bit [63:0]  flow [LANES];
    bit [63:0]  entry_key [LANES];
    bit [63:0]  turns [LANES][4];
    int         votes_before [LANES];
    int         votes_after [LANES];
    bit [127:0] images [LANES];
    bit [1:0]   responses [LANES];
    bit [31:0]  word;
    int         misses;
    int         rounds;
    $display("[cycle %0d] later way flows: scaffold, entry reads beside back-to-back updates, a deferred report made by a miss",
             cycle);
    pulse_core_reset(4);
    wait_light_settled();

    // Later way and deep half of each partition, and the keys of its route
    for (int lane = 0; lane < LANES; lane++) begin
      bit [6:0] places [5];
      later[lane] = LATER_WAY[lane] < model.heavy_ways ? LATER_WAY[lane] : model.heavy_ways - 1;
      half[lane] = 1'b1;
      for (int way = 0; way < later[lane]; way++) begin
        route[lane][way] = 8'(random_below(256));
        key_with_bucket(way + 1, route[lane], scaffold[lane][way]);
      end
      for (int index = 0; index < 5; index++) begin
        bit taken;
        do begin
          places[index] = 7'(random_below(128));
          taken = 1'b0;
          for (int other = 0; other < index; other++) begin
            taken |= places[other] == places[index];
          end
        end while (taken);
      end
      route[lane][later[lane]] = {~half[lane], places[0]};
      do begin
        key_with_bucket(later[lane] + 1, route[lane], flow[lane]);
      end while (!flow[lane][5]);
      route[lane][later[lane]] = {half[lane], places[1]};
      key_with_bucket(later[lane] + 1, route[lane], entry_key[lane]);
      do begin
        key_with_bucket(later[lane] + 1, route[lane], turns[lane][3]);
      end while (turns[lane][3] == entry_key[lane]);
      for (int index = 0; index < 3; index++) begin
        route[lane][later[lane]] = {half[lane], places[2 + index]};
        key_with_bucket(later[lane] + 1, route[lane], turns[lane][index]);
      end
      $display("[cycle %0d] later way flows: p%0d way %0d, K %016h in bucket %0d, E %016h and M %016h in bucket %0d",
               cycle, lane, later[lane], flow[lane], model.bucket_of(later[lane], flow[lane]), entry_key[lane],
               turns[lane][3], model.bucket_of(later[lane], entry_key[lane]));
    end

    // Scaffold votes: eight times as many outlast every miss that the route takes
    misses = 3 * LATER_STREAM + LATER_THRESHOLD + 4 * LATER_ROUNDS;
    for (int way = 5; way >= 0; way--) begin
      scaffold_votes[way] = misses / 8 + 2;
      misses += scaffold_votes[way];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < later[lane]; way++) begin
        repeat (scaffold_votes[way]) send(lane, scaffold[lane][way]);
      end
    end
    wait_lanes_empty();
    wait_cycles(40);

    // K one, two and three cycles apart, with an entry read of its bucket in each stream
    for (int gap = 0; gap < 3; gap++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        votes_before[lane] = model.bucket_pos[lane][later[lane]][model.bucket_of(later[lane], flow[lane])];
        repeat (LATER_STREAM / (gap + 1)) begin
          send(lane, flow[lane]);
          send_idle(lane, gap);
        end
      end
      wait_cycles(30);

      // Word 0 of each partition inside the streams, then the rest of each capture
      for (int lane = 0; lane < LANES; lane++) begin
        axi_read(entry_address(lane, later[lane], model.bucket_of(later[lane], flow[lane]), 0), word, responses[lane]);
        images[lane] = 128'd0;
        images[lane][31:0] = word;
        votes_after[lane] = model.bucket_pos[lane][later[lane]][model.bucket_of(later[lane], flow[lane])];
        if (lane_queue[lane].size() == 0) begin
          fail($sformatf("p%0d: the stream of K ended before its entry read, so the run did not reach its case", lane));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        bit [127:0] image;
        image = images[lane];
        for (int index = 1; index < 4; index++) begin
          read_ok(entry_address(lane, later[lane], model.bucket_of(later[lane], flow[lane]), index), word);
          image[32 * index +: 32] = word;
        end
        $display("[cycle %0d] later way flows: p%0d way %0d, K every %0d cycles, read %s", cycle, lane, later[lane],
                 gap + 1, image_text(image));
        if (responses[lane] != OKAY || !image[127] || image[63:0] != flow[lane] || image[111:88] != 24'd0 ||
            image[113:112] != 2'd0 || int'(image[87:64]) <= votes_before[lane] || int'(image[87:64]) > votes_after[lane]) begin
          fail($sformatf("p%0d way %0d: entry read in the stream of K %016h every %0d cycles answered %0d with %s, expected K with %0d to %0d votes",
                         lane, later[lane], flow[lane], gap + 1, responses[lane], image_text(image), votes_before[lane] + 1,
                         votes_after[lane]));
        end
      end
      wait_lanes_empty();
      wait_cycles(40);
    end

    // E at THRESHOLD votes, then the four keys in turn over the THRESHOLD write
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (LATER_THRESHOLD) send(lane, entry_key[lane]);
    end
    wait_lanes_empty();
    wait_cycles(40);
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (LATER_ROUNDS) begin
        for (int turn = 0; turn < 4; turn++) begin
          send(lane, turns[lane][turn]);
        end
      end
    end
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, LATER_THRESHOLD);
    end
    rounds = lane_queue[0].size();
    for (int lane = 1; lane < LANES; lane++) begin
      rounds = lane_queue[lane].size() < rounds ? lane_queue[lane].size() : rounds;
    end
    $display("[cycle %0d] later way flows: THRESHOLD written with %0d updates still to come on each lane", cycle, rounds);
    if (rounds < 40) begin
      fail("the keys in turn ended too soon after the THRESHOLD writes, so the run did not reach its case");
    end
    wait_lanes_empty();
    wait_cycles(200);
    drain_reports();
    for (int lane = 0; lane < LANES; lane++) begin
      int seen;
      seen = reports_of(entry_key[lane], lane, later[lane], LATER_THRESHOLD);
      $display("[cycle %0d] later way flows: p%0d E reported %0d times from way %0d", cycle, lane, seen, later[lane]);
      if (seen != 1 || reports_per_part[lane] != 1) begin
        fail($sformatf("p%0d way %0d: E %016h at %0d votes reported %0d times, %0d reports from the partition, expected one of E",
                       lane, later[lane], entry_key[lane], LATER_THRESHOLD, seen, reports_per_part[lane]));
      end
      check_part_counters(lane, 1'b1);
      check_entry(lane, later[lane], model.bucket_of(later[lane], entry_key[lane]), 1'b1);
      set_threshold(lane, 0);
    end
  endtask

  // Walk step at the flip, on entries carried over the start
  // In partitions 1 to 3, entries E0 and E1 sit in buckets 0 and 1 of the partition's way in
  // CARRY_WAY, where the walk of deep half 0 begins after a core reset and the laps of the first
  // THRESHOLD write. Each crosses THRESHOLD 2 right behind a crossing X of deep half 1, whose
  // report fills the way's buffer, so both reports are deferred. Four flows in turn in deep half 0
  // of that way then read the half in every cycle, so its walk makes no step. Each partition has
  // already counted 4,096 settled cycles of walks (a walk of way 0 held the same way before), so
  // the start is carried out as soon as it arrives, and the entries are carried over it. The flows
  // stop so that the walk's first step is taken in the cycle of the flip. Each entry must be
  // reported once, from its way, with its two votes.
  task automatic carried_step_at_flip();
    int         way [LANES];
    bit [7:0]   route [7];
    bit [63:0]  scaffold;
    bit [63:0]  holders [LANES][4];
    bit [63:0]  flows [LANES][4];
    bit [63:0]  crossers [LANES][2];
    bit [63:0]  entries [LANES][2];
    bit [127:0] image;
    bit [1:0]   response;
    longint     request_cycle;
    longint     response_cycle;
    $display("[cycle %0d] carried step: entries deferred in buckets 0 and 1 of a later way of partitions 1 to 3 and carried over a start",
             cycle);
    pulse_core_reset(4);
    wait_light_settled();
    for (int part = 1; part < LANES; part++) begin
      set_threshold(part, 2);
    end
    wait_ways_quiet();

    // Scaffold route in deep half 0 of the upper ways, flows and X in the later way, holders in
    // deep half 1 of way 0
    for (int part = 1; part < LANES; part++) begin
      way[part] = CARRY_WAY[part] < model.heavy_ways ? CARRY_WAY[part] : model.heavy_ways - 1;
      for (int upper = 0; upper < way[part]; upper++) begin
        route[upper] = {1'b0, 7'(random_below(128))};
        key_with_bucket(upper + 1, route, scaffold);
        repeat (CARRY_SCAFFOLD) send(part, scaffold);
      end
      for (int index = 0; index < 2; index++) begin
        route[way[part]] = 8'(index);
        key_with_bucket(way[part] + 1, route, entries[part][index]);
        route[way[part]] = 8'(200 + index);
        key_with_bucket(way[part] + 1, route, crossers[part][index]);
        send(part, crossers[part][index]);
        send(part, entries[part][index]);
      end
      for (int flow = 0; flow < 4; flow++) begin
        route[way[part]] = {1'b0, 7'(8 + 16 * flow)};
        key_with_bucket(way[part] + 1, route, flows[part][flow]);
        repeat (2) send(part, flows[part][flow]);
        send_idle(part, 4);
      end
      for (int holder = 0; holder < 4; holder++) begin
        route[0] = {1'b1, 7'(32 * holder + 5)};
        key_with_bucket(1, route, holders[part][holder]);
        send(part, holders[part][holder]);
      end
      $display("[cycle %0d] carried step: p%0d way %0d, E0 %016h, E1 %016h", cycle, part, way[part], entries[part][0],
               entries[part][1]);
    end
    wait_lanes_empty();
    wait_ways_quiet();

    // Hold a walk of way 0 for 4,096 settled cycles: the holders cross in turn, so one is deferred
    for (int part = 1; part < LANES; part++) begin
      for (int holder = 0; holder < 4; holder++) begin
        rotate_key[part][holder] = holders[part][holder];
      end
      rotate_count[part] = 4;
      background[part] = BG_ROTATE;
    end
    wait_cycles(CARRY_HOLD);

    // Each X then its E cross in the later way, and the flows take over the lane
    for (int part = 1; part < LANES; part++) begin
      for (int index = 0; index < 2; index++) begin
        send(part, crossers[part][index]);
        send(part, entries[part][index]);
      end
      for (int flow = 0; flow < 4; flow++) begin
        rotate_key[part][flow] = flows[part][flow];
      end
    end
    wait_cycles(CARRY_SETTLE);

    // Start the interval with a marker on lane 0, and stop each partition's flows so that the
    // walk's first free cycle in its way is the one before the flip
    do begin
      route[0] = 8'(random_below(256));
    end while (route[0] == 8'd0);
    key_with_bucket(1, route, marker_key[0]);
    model_hold = 1'b1;
    background[0] = BG_MARKER;
    wait_cycles(4);
    @(posedge axi_clk);
    fork
      begin
        repeat (CARRY_DELAY) @(posedge axi_clk);
        write_ok(18'h31000, 32'd1);
      end
      for (int tick = 1; tick <= CARRY_STOP; tick++) begin
        @(posedge clk);
        for (int part = 1; part < LANES; part++) begin
          if (tick == CARRY_STOP - 5 * way[part]) begin
            background[part] = BG_IDLE;
          end
        end
      end
    join
    wait_light_settled();
    wait_cycles(4);
    background[0] = BG_IDLE;
    read_entry(0, 0, route[0], image, response, request_cycle, response_cycle);
    if (response != OKAY || !image[127] || image[63:0] != marker_key[0] || image[111:88] != 0) begin
      fail($sformatf("p0: marker bucket after the interval start reads %s", image_text(image)));
      flip_at[0] = marker_last[0] + 1;
    end else begin
      flip_at[0] = marker_last[0] - longint'(image[87:64]) + 1;
    end
    for (int part = 1; part < LANES; part++) begin
      longint last_flow;
      flip_at[part] = flip_at[0];
      last_flow = rotate_last[part][0];
      for (int flow = 1; flow < 4; flow++) begin
        last_flow = rotate_last[part][flow] > last_flow ? rotate_last[part][flow] : last_flow;
      end
      $display("[cycle %0d] carried step: flip with update %0d, last flow update of p%0d %0d (%0d before the flip)", cycle,
               flip_at[0], part, last_flow, flip_at[0] - last_flow);
      if (flip_at[0] - last_flow != CARRY_LEAD + 5 * way[part]) begin
        fail($sformatf("p%0d: the flows stopped %0d updates before the flip, not %0d, so the run did not reach its case",
                       part, flip_at[0] - last_flow, CARRY_LEAD + 5 * way[part]));
      end
    end
    resolve_interval();

    // Each entry once
    wait_cycles(400);
    drain_reports();
    for (int part = 1; part < LANES; part++) begin
      for (int index = 0; index < 2; index++) begin
        int seen;
        seen = reports_of(entries[part][index], part, way[part], 2);
        $display("[cycle %0d] carried step: p%0d way %0d, E%0d in bucket %0d reported %0d times", cycle, part, way[part],
                 index, index, seen);
        if (seen != 1) begin
          fail($sformatf("p%0d way %0d: E%0d %016h, due and carried over the start, reported %0d times, expected once",
                         part, way[part], index, entries[part][index], seen));
        end
      end
      check_part_counters(part, 1'b0);
    end
  endtask

  // Reports from every way, and vote and entry-read bypass in every way of every partition
  task automatic test_way_paths();
    bit [63:0] stream [LANES][2];
    bit [63:0] kept [LANES][7][3];
    bit [63:0] evicting [LANES][7][3];
    bit [63:0] incumbent;
    bit [7:0]  route [7];
    int        bucket;
    int        member;
    bit        taken;
    $display("[cycle %0d] way paths: paths through the heavy ways", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      build_path(lane, 240);
    end
    wait_lanes_empty();
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      set_threshold(lane, 10);
    end

    // Pick two stream keys for each partition, each bound to its own light banks
    for (int lane = 0; lane < LANES; lane++) begin
      pass_key(lane, {3'(lane), 10'd0}, 10, 3, {3'(4 + lane), 10'd0}, 10, 3, 840, stream[lane][0]);
      pass_key(lane, {3'(lane), 10'd0}, 10, 3, {3'(4 + lane), 10'd0}, 10, 3, 840, stream[lane][1]);
    end

    // Keep three keys in each way, reached through path buckets that the first stream does not use
    $display("[cycle %0d] way paths: three keys kept in each way, driven past the threshold", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int upper = 0; upper < way; upper++) begin
          member = model.bucket_of(upper, stream[lane][0]) - path_group[lane][upper];
          member = (member + 1) % (1 << group_bits(upper));
          route[upper] = path_group[lane][upper] + 8'(member);
        end
        for (int index = 0; index < 3; index++) begin
          do begin
            bucket = random_below(256);
            taken = model.bucket_live[lane][way][bucket] || bucket == scaffold_bucket[lane][way] ||
                    (bucket >= path_group[lane][way] && bucket < path_group[lane][way] + (1 << group_bits(way)));
            for (int other = 0; other < index; other++) begin
              taken |= model.bucket_of(way, kept[lane][way][other]) == bucket;
            end
          end while (taken);
          route[way] = 8'(bucket);
          key_with_bucket(way + 1, route, kept[lane][way][index]);
        end
      end
    end

    // Drive the kept keys of each way past the threshold of 10
    // The first key comes three and then two cycles apart and the second back to back, up to 9
    // votes each. Then they alternate, so the second key's crossing finds the way's report buffer
    // holding the first key's report and must be deferred to its next update. The third key runs
    // back to back, so its update after the crossing sees the reported flag one cycle old.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int repeat_index = 0; repeat_index < 9; repeat_index++) begin
          send(lane, kept[lane][way][0]);
          send_idle(lane, repeat_index < 4 ? 2 : repeat_index < 8 ? 1 : 0);
        end
        repeat (9) send(lane, kept[lane][way][1]);
        repeat (3) begin
          send(lane, kept[lane][way][0]);
          send(lane, kept[lane][way][1]);
        end
        repeat (12) send(lane, kept[lane][way][2]);
        send_idle(lane, 8);
      end
    end
    wait_lanes_empty();
    wait_cycles(300);
    match_reports();

    // Evict in each way and update the evicting key again one, two and three cycles later
    // A key installed alone in a fresh bucket has one vote, so eight updates of another key with
    // the same path take the bucket over, and the entry's evicted flag is set. The ninth update
    // then hits the bucket while the eviction's write is one, two or three stages ahead of it, so
    // the flag comes through each of the three bypass paths, and the entry is read at the end.
    // The ways go one after another, since keys that leave a way may take a bucket further on.
    $display("[cycle %0d] way paths: an eviction in each way, then a hit 1, 2 and 3 cycles behind it", cycle);
    for (int way = 0; way < model.heavy_ways; way++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int upper = 0; upper < way; upper++) begin
          member = model.bucket_of(upper, stream[lane][0]) - path_group[lane][upper];
          member = (member + 1) % (1 << group_bits(upper));
          route[upper] = path_group[lane][upper] + 8'(member);
        end
        for (int distance = 1; distance <= 3; distance++) begin
          do begin
            bucket = random_below(256);
            taken = model.bucket_live[lane][way][bucket] || bucket == scaffold_bucket[lane][way] ||
                    (bucket >= path_group[lane][way] && bucket < path_group[lane][way] + (1 << group_bits(way))) ||
                    model.bucket_of(way, stream[lane][0]) == bucket || model.bucket_of(way, stream[lane][1]) == bucket;
            for (int index = 0; index < 3; index++) begin
              taken |= model.bucket_of(way, kept[lane][way][index]) == bucket;
            end
            for (int other = 1; other < distance; other++) begin
              taken |= model.bucket_of(way, evicting[lane][way][other - 1]) == bucket;
            end
          end while (taken);
          route[way] = 8'(bucket);
          key_with_bucket(way + 1, route, incumbent);
          do begin
            key_with_bucket(way + 1, route, evicting[lane][way][distance - 1]);
          end while (evicting[lane][way][distance - 1] == incumbent);
          send(lane, incumbent);
          send_idle(lane, 4);
          for (int vote = 0; vote < 8; vote++) begin
            send(lane, evicting[lane][way][distance - 1]);
            send_idle(lane, vote < 7 ? 4 : distance - 1);
          end
          send(lane, evicting[lane][way][distance - 1]);
          send_idle(lane, 8);
        end
      end
      wait_lanes_empty();
    end
    wait_cycles(300);
    match_reports();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          bucket = model.bucket_of(way, evicting[lane][way][distance - 1]);
          if (model.bucket_key[lane][way][bucket] != evicting[lane][way][distance - 1] ||
              !model.bucket_flag[lane][way][bucket] || model.bucket_pos[lane][way][bucket] != 2) begin
            fail($sformatf("p%0d way %0d: the model did not evict at distance %0d as planned", lane, way, distance));
          end
        end
      end
    end

    // Stream each key through its path buckets and read every way's bucket during the stream
    for (int part = 0; part < LANES; part++) begin
      $display("[cycle %0d] way paths: partition %0d, entry reads inside pass-key streams", cycle, part);
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int which = 0; which < 2; which++) begin
          int negative_before;
          bucket = model.bucket_of(way, stream[part][which]);
          negative_before = model.bucket_neg[part][way][bucket];
          for (int step = 0; step < 120; step++) begin
            send(part, stream[part][which]);
            send_idle(part, which);
          end
          wait_cycles(24);
          check_entry_in_stream(part, way, bucket, negative_before);
          wait_lanes_empty();
        end
      end
    end

    // Every report, counter and entry of the paths
    quiesce(200);
    drain_reports();
    $display("[cycle %0d] way paths: %0d reports matched", cycle, reports_matched);
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
      expect_register(part_register(lane, 6), 32'd0, $sformatf("p%0d READ_TIMEOUTS", lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int index = 0; index < 3; index++) begin
          if (!model.bucket_reported[lane][way][model.bucket_of(way, kept[lane][way][index])]) begin
            fail($sformatf("p%0d: key %0d kept in way %0d crossed the threshold and was never reported", lane, index, way));
          end
        end
      end
      check_path_entries(lane, kept[lane]);
      for (int way = 0; way < model.heavy_ways; way++) begin
        for (int distance = 1; distance <= 3; distance++) begin
          check_entry(lane, way, model.bucket_of(way, evicting[lane][way][distance - 1]), 1'b1);
        end
      end
    end
    check_drops_zero();
    check_touched_light();
  endtask

  // Address map, error responses and interval control
  task automatic test_registers();
    bit [31:0] status;
    bit [1:0]  response;
    bit [63:0] key;

    // Nothing reads back from before the reset
    $display("[cycle %0d] registers: light words and entries after reset", cycle);
    for (int sample = 0; sample < 24; sample++) begin
      check_light(random_below(2), random_below(8), random_below(128), random_below(2));
      check_entry(random_below(LANES), random_below(model.heavy_ways), random_below(256), 1'b1);
    end
    expect_register(entry_address(2, 0, 0, 1), 32'd0, "entry word 1 before any word 0 read");

    // The interface gives six heavy ways for this design
    read_ok(part_register(0, 1), status);
    if (status[6:4] != 3'd6) begin
      fail($sformatf("STATUS gives %0d heavy ways; the interface specifies 6 for this design", status[6:4]));
    end

    // Error responses
    $display("[cycle %0d] registers: DECERR and SLVERR", cycle);
    for (int part = 0; part < LANES; part++) begin
      for (int way = model.heavy_ways; way < 8; way++) begin
        expect_read(entry_address(part, way, random_below(256), random_below(4)), DECERR, "entry beyond the ways");
        expect_write(entry_address(part, way, random_below(256), 0), DECERR, "entry write beyond the ways");
      end
      expect_write(entry_address(part, 0, random_below(256), 0), SLVERR, "entry write");
      expect_write(part_register(part, 1), SLVERR, "STATUS write");
      expect_write(part_register(part, 2), SLVERR, "UPDATES write");
      expect_read(part_register(part, 7), SLVERR, "partition CTRL read");
      expect_write(part_register(part, 7), SLVERR, "partition CTRL write");
      expect_write(part_register(part, 8), SLVERR, "REPORT_LOST write");
      expect_read(part_register(part, 9 + random_below(55)), SLVERR, "partition index above 8");
      expect_write(part_register(part, 9 + random_below(55)), SLVERR, "partition index above 8");
    end
    expect_write(light_address(1, 4, 17, 1), SLVERR, "light word write");
    expect_write(18'h31004, SLVERR, "top STATUS write");
    expect_write(18'h31008, SLVERR, "INTERVALS write");
    expect_write(18'h3100C, SLVERR, "RPT_SENT write");
    expect_write(18'h31100 + 18'(4 * random_below(16)), SLVERR, "LDROP write");
    expect_write(18'h31200 + 18'(4 * random_below(16)), SLVERR, "LSTALE write");
    expect_read(18'h24000, DECERR, "gap above the light words");
    expect_read(18'h2FFFC, DECERR, "gap below the registers");
    expect_read(18'h30400, DECERR, "above the partition registers");
    expect_read(18'h31010, DECERR, "above the top registers");
    expect_read(18'h31140, DECERR, "above LDROP");
    expect_read(18'h31240, DECERR, "above LSTALE");
    expect_read(18'h3FFFC, DECERR, "top of the map");
    expect_write(18'h24000, DECERR, "gap above the light words");
    expect_write(18'h31300, DECERR, "unmapped top register");
    expect_write(18'h3FFFC, DECERR, "top of the map");

    // Check that a refused start at a partition's CTRL leaves every partition's STATUS as it was
    $display("[cycle %0d] registers: partition CTRL starts refused", cycle);
    for (int part = 0; part < LANES; part++) begin
      for (int other = 0; other < LANES; other++) begin
        axi_write(part_register(part, 7), 32'd1, 4'hF, response);
        if (response != SLVERR) begin
          fail($sformatf("p%0d CTRL start over AXI answered %0d, expected SLVERR", part, response));
        end
        expect_register(part_register(other, 1), {25'd0, 3'(model.heavy_ways), 4'd0},
                        $sformatf("p%0d STATUS after a refused write to p%0d CTRL", other, part));
      end
    end

    // Registers that hold values, written with address and data in either order
    $display("[cycle %0d] registers: THRESHOLD, strobes and CTRL", cycle);
    for (int part = 0; part < LANES; part++) begin
      bit [1:0] write_response;
      write_gap = part == 1 ? 6 : part == 2 ? -6 : part == 3 ? 1 : 0;
      response_wait = part;
      axi_write(part_register(part, 0), 32'hFF00_0000 | 32'(17 * part + 3), 4'b0001, write_response);
      write_gap = 0;
      if (write_response != OKAY) begin
        fail($sformatf("p%0d THRESHOLD write answered %0d", part, write_response));
      end
      expect_register(part_register(part, 0), 32'(17 * part + 3), $sformatf("p%0d THRESHOLD (strobe ignored, bits 31:24 zero)", part));
      response_wait = 0;
      model.threshold[part] = 17 * part + 3;
    end

    // Each THRESHOLD write starts a walk of its partition's ways, which ends within a lap of each half
    read_ok(part_register(3, 1), status);
    if (status[2:1] != 2'b10) begin
      fail($sformatf("p3 STATUS %08h just after a THRESHOLD write, expected bit 2 set and bit 1 clear", status));
    end
    wait_ways_quiet();

    // Error responses held while the master is not ready
    write_gap = -2;
    response_wait = 3;
    expect_write(18'h31008, SLVERR, "INTERVALS write, data first");
    expect_read(18'h31010, DECERR, "above the top registers, response held");
    write_gap = 0;
    response_wait = 0;
    expect_register(18'h31000, 32'd0, "top CTRL read");
    expect_register(18'h31004, 32'd0, "top STATUS");

    // Interval starts: one running, one pending, one ignored
    $display("[cycle %0d] registers: three CTRL writes back to back", cycle);
    write_ok(18'h31000, 32'd1);
    write_ok(18'h31000, 32'd1);
    read_ok(18'h31004, status);
    if (!status[2]) begin
      $display("note: second start was not seen pending (STATUS %0h)", status);
    end
    write_ok(18'h31000, 32'd1);
    wait_light_settled();
    expect_register(18'h31008, 32'd2, "INTERVALS after three back-to-back starts");
    expect_register(18'h31004, 32'd0, "top STATUS after two starts");
    for (int part = 0; part < LANES; part++) begin
      expect_register(part_register(part, 1), {25'd0, 3'(model.heavy_ways), 4'd0}, $sformatf("p%0d STATUS", part));
    end

    // Updates after a start land in the new interval
    $display("[cycle %0d] registers: traffic across an idle interval start", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(600);
    quiesce(200);
    drain_reports();
    interval_start_idle();
    for (int part = 0; part < LANES; part++) begin
      for (int sample = 0; sample < 16; sample++) begin
        check_entry(part, random_below(model.heavy_ways), random_below(256), 1'b1);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      background[lane] = BG_RANDOM;
    end
    wait_cycles(300);
    quiesce(200);
    drain_reports();
    for (int lane = 0; lane < LANES; lane++) begin
      check_part_counters(lane, 1'b1);
    end
    check_all_entries(3, 1'b1);
    check_touched_light();
    expect_register(18'h31008, 32'd3, "INTERVALS");
    expect_register(18'h31004, 32'd1, "top STATUS after three starts");
  endtask

  initial begin
    bit [63:0] seed;
    model = new();
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_run = $test$plusargs("power");
    all_entries = $test$plusargs("all_entries");
    seed = 64'h9E37_79B9_7F4A_7C15;
    if ($value$plusargs("seed=%d", seed)) begin
      seed = seed ^ 64'h9E37_79B9_7F4A_7C15;
    end
    random_state = seed == 0 ? 64'd1 : seed;
    $display("[cycle 0] test %s, clock period %0.3f ns", test_name, period_ns);
    start_run();
    case (test_name)
      "workload":        test_workload();
      "core_reset":      test_core_reset();
      "axi_reset":       test_axi_reset();
      "light_bypass":    test_light_bypass();
      "deep_half":       test_deep_half();
      "reports":         test_reports();
      "overflow":        test_overflow();
      "deferred_report": test_deferred_report();
      "registers":       test_registers();
      "way_paths":       test_way_paths();
      "report_walk":     test_report_walk();
      "busy_half":       test_busy_half();
`ifdef HHD_PROBES
      "axi_reset_edge":  test_axi_reset_edge();
`endif
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("[cycle %0d] test %s finished with %0d errors", cycle, test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
