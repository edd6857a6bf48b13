// Light counter bank

module hhd_light_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  input  wire        switch_epoch,
  output wire        sweep_busy,

  input  wire        head_valid,
  input  wire [18:0] head_entry,
  output wire        pop,

  input  wire        read_valid,
  input  wire [6:0]  read_word,
  input  wire        read_half,
  output reg         read_rsp_valid,
  output reg  [31:0] read_rsp_data,

  output reg  [31:0] stale_count
);

  // Bank and word epochs
  reg         bank_epoch;
  reg [127:0] word_epoch;

  // Sweep state
  reg         sweep_active;
  reg [6:0]   sweep_ptr;
  reg [6:0]   sweep_wait;

  // Light read waiting for a slot
  reg         read_pending;
  reg [6:0]   read_pending_word;
  reg         read_pending_half;

  // Address stage
  reg         issue_valid;
  reg         issue_write;
  reg [6:0]   issue_word;
  reg [2:0]   issue_counter;
  reg [7:0]   issue_inc;
  reg         issue_epoch;

  // Read data stage
  reg         add_valid;
  reg         add_write;
  reg [6:0]   add_word;
  reg [2:0]   add_counter;
  reg [7:0]   add_inc;
  reg         add_epoch;
  reg         add_near_take;
  reg         add_far_take;
  reg         add_macro_take;

  // Write data and write hold
  reg         write_valid;
  reg [6:0]   write_word;
  reg [63:0]  write_data;
  reg         write_epoch;
  reg [63:0]  hold_data;

  wire        head_epoch;
  wire [6:0]  head_word;
  wire [2:0]  head_counter;
  wire [7:0]  head_inc;
  wire        head_stale;

  wire        sweep_stale;
  wire        sweep_want;
  wire        sweep_forced;
  wire        take_sweep;
  wire        take_read;
  wire        take_head;
  wire        sweep_step;

  wire        near_hit;
  wire        far_hit;
  wire [63:0] macro_data;
  wire [63:0] bypass_data;
  wire [63:0] base_data;
  wire [63:0] bypass_sum;
  wire [63:0] macro_sum;
  wire [63:0] sum_data;
  wire [4:0]  high_carry_inc;

  assign head_epoch = head_entry[18];
  assign head_word = head_entry[17:11];
  assign head_counter = head_entry[10:8];
  assign head_inc = head_entry[7:0];
  assign head_stale = (head_epoch != bank_epoch);

  // Choose the slot: forced sweep, light read, queue head, idle sweep
  assign sweep_stale = (word_epoch[sweep_ptr] != bank_epoch);
  assign sweep_want = sweep_active & sweep_stale;
  assign sweep_forced = sweep_want & sweep_wait[6];
  assign take_sweep = sweep_want & (sweep_forced | (~read_pending & ~head_valid));
  assign take_read = ~sweep_forced & read_pending;
  assign take_head = ~sweep_forced & ~read_pending & head_valid;
  assign sweep_step = take_sweep | (sweep_active & ~sweep_stale);

  assign pop = take_head;
  assign sweep_busy = sweep_active;

  // Switch epochs and run the sweep
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_epoch <= 1'b0;
      sweep_active <= 1'b1;
      sweep_ptr <= 7'd0;
      sweep_wait <= 7'd0;
    end else if (switch_epoch) begin
      bank_epoch <= ~bank_epoch;
      sweep_active <= 1'b1;
      sweep_ptr <= 7'd0;
      sweep_wait <= 7'd0;
    end else begin
      if (sweep_step) begin
        sweep_ptr <= sweep_ptr + 7'd1;
      end
      if (sweep_step && (sweep_ptr == 7'd127)) begin
        sweep_active <= 1'b0;
      end
      if (take_sweep) begin
        sweep_wait <= 7'd0;
      end else if (sweep_want && !sweep_wait[6]) begin
        sweep_wait <= sweep_wait + 7'd1;
      end
    end
  end

  // Mark words with the epoch of their last write
  // A switch marks every word stale at once, ahead of any write landing in that cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      word_epoch <= {128{1'b1}};
    end else if (switch_epoch) begin
      word_epoch <= {128{bank_epoch}};
    end else if (write_valid) begin
      word_epoch[write_word] <= write_epoch;
    end
  end

  // Hold a light read until it gets a slot
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_valid) begin
      read_pending <= 1'b1;
    end else if (take_read) begin
      read_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      read_pending_word <= read_word;
      read_pending_half <= read_half;
    end
  end

  // Count stale requests
  always @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= 32'd0;
    end else if (take_head && head_stale) begin
      stale_count <= stale_count + 32'd1;
    end
  end

  // Load the address stage
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take_sweep | take_read | (take_head & ~head_stale);
    end
  end

  always @(posedge clk) begin
    if (take_sweep) begin
      issue_write <= 1'b1;
      issue_word <= sweep_ptr;
      issue_counter <= 3'd0;
      issue_inc <= 8'd0;
      issue_epoch <= bank_epoch;
    end else if (take_read) begin
      issue_write <= 1'b0;
      issue_word <= read_pending_word;
      issue_counter <= {read_pending_half, 2'b00};
      issue_inc <= 8'd0;
      issue_epoch <= bank_epoch;
    end else begin
      issue_write <= 1'b1;
      issue_word <= head_word;
      issue_counter <= head_counter;
      issue_inc <= head_inc;
      issue_epoch <= head_epoch;
    end
  end

  // Read the word; a read and a write of one word at one edge return the old word
  hhd_sram_1r1w_128x64 u_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (issue_valid),
    .read_addr    (issue_word),
    .read_data    (macro_data),
    .write_enable (write_valid),
    .write_addr   (write_word),
    .write_mask   ({64{1'b1}}),
    .write_data   (write_data)
  );

  // Compare with the two older writes still ahead of the macro
  // The write-data register holds the near write and the hold register the far one
  // at the next edge, so each source's epoch check is made here and registered.
  assign near_hit = add_valid & add_write & (issue_word == add_word);
  assign far_hit = write_valid & (issue_word == write_word);

  always @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= issue_valid;
    end
  end

  // Pick the youngest older write; a value of another epoch counts as zero
  always @(posedge clk) begin
    add_write <= issue_write;
    add_word <= issue_word;
    add_counter <= issue_counter;
    add_inc <= issue_inc;
    add_epoch <= issue_epoch;
    add_near_take <= near_hit & (add_epoch == issue_epoch);
    add_far_take <= ~near_hit & far_hit & (write_epoch == issue_epoch);
    add_macro_take <= ~near_hit & ~far_hit & (word_epoch[issue_word] == issue_epoch);
  end

  // Bypass from the registers, or take the macro word
  // At most one take is set, so a source of another epoch reads as zero.
  assign bypass_data = ({64{add_near_take}} & write_data) | ({64{add_far_take}} & hold_data);
  assign base_data = add_macro_take ? macro_data : bypass_data;

  // Add the increment to one counter, saturating
  // The bypass sum comes from registers alone. The macro word passes only the
  // addressed counter's adder, and the other bytes go straight to the final select.
  // The high nibble of the increment with a carry in comes from the register.
  assign high_carry_inc = {1'b0, add_inc[7:4]} + 5'd1;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : gen_lane
      wire       lane_select;
      wire [7:0] lane_inc;
      wire [8:0] bypass_lane_sum;
      wire [7:0] macro_byte;
      wire [4:0] low_sum;
      wire [4:0] high_sum;
      wire [4:0] high_carry_sum;
      wire       high_carry;
      wire [3:0] high_nibble;
      wire [7:0] macro_lane;

      assign lane_select = (add_counter == lane);
      assign lane_inc = lane_select ? add_inc : 8'd0;
      assign bypass_lane_sum = {1'b0, bypass_data[8*lane +: 8]} + {1'b0, lane_inc};
      assign bypass_sum[8*lane +: 8] = bypass_lane_sum[8] ? 8'hFF : bypass_lane_sum[7:0];

      // Add the macro byte by nibbles, the high nibble for both low carries
      assign macro_byte = macro_data[8*lane +: 8];
      assign low_sum = {1'b0, macro_byte[3:0]} + {1'b0, add_inc[3:0]};
      assign high_sum = {1'b0, macro_byte[7:4]} + {1'b0, add_inc[7:4]};
      assign high_carry_sum = {1'b0, macro_byte[7:4]} + high_carry_inc;
      assign high_carry = low_sum[4] ? high_carry_sum[4] : high_sum[4];
      assign high_nibble = low_sum[4] ? high_carry_sum[3:0] : high_sum[3:0];
      assign macro_lane = high_carry ? 8'hFF : {high_nibble, low_sum[3:0]};
      assign macro_sum[8*lane +: 8] = lane_select ? macro_lane : macro_byte;
    end
  endgenerate

  // Select the sum of the source taken
  assign sum_data = add_macro_take ? macro_sum : bypass_sum;

  // Register the write and its hold copy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid & add_write;
    end
  end

  always @(posedge clk) begin
    write_word <= add_word;
    write_data <= sum_data;
    write_epoch <= add_epoch;
    hold_data <= write_data;
  end

  // Return light read data
  always @(posedge clk) begin
    if (!rst_n) begin
      read_rsp_valid <= 1'b0;
    end else begin
      read_rsp_valid <= add_valid & ~add_write;
    end
  end

  always @(posedge clk) begin
    if (add_valid && !add_write) begin
      read_rsp_data <= add_counter[2] ? base_data[63:32] : base_data[31:0];
    end
  end

endmodule
