// Report merge

module hhd_report_merge (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   part_rpt_valid,
  input  wire [363:0] part_rpt_data,
  output reg  [3:0]   part_rpt_credit,

  output reg          rpt_valid,
  output reg  [95:0]  rpt_data,
  input  wire         rpt_ready,

  output reg          rpt_sent
);

  // Each partition queue is a head register and 7 stored entries, 8 in all
  localparam STORE_DEPTH = 7;
  localparam FRONT_DEPTH = 3;

  reg          rst_copy_n;
  reg          rst_local_n;

  reg  [2:0]   write_ptr [0:3];
  reg  [2:0]   read_ptr [0:3];
  reg  [2:0]   stored [0:3];
  reg  [3:0]   head_valid;
  reg  [90:0]  head_data [0:3];
  reg  [1:0]   front_credits [0:3];
  reg  [3:0]   front_valid;
  reg  [3:0]   back_valid;
  reg  [3:0]   relay_valid;
  reg  [90:0]  relay_data [0:3];
  reg  [90:0]  front_data [0:3];
  reg  [90:0]  back_data [0:3];
  reg  [3:0]   turn_mask;
  reg  [90:0]  chosen_data;
  reg          spare_valid;
  reg  [95:0]  spare_data;

  wire [3:0]   masked;
  wire [3:0]   first_masked;
  wire [3:0]   first_any;
  wire [3:0]   grant;
  wire [1:0]   chosen;
  wire         any_head;
  wire         send;
  wire [95:0]  send_data;
  wire [3:0]   take;
  wire [3:0]   pop;
  wire [3:0]   front_load;
  wire [3:0]   relay_move;
  wire [3:0]   head_free;
  wire [3:0]   refill;
  wire [3:0]   bypass;
  wire [3:0]   write;
  wire [363:0] refill_data;
  wire         load;

  integer part;

  // Copy the synchronized reset twice beside this unit
  always @(posedge clk) begin
    rst_copy_n <= rst_n;
    rst_local_n <= rst_copy_n;
  end

  // Pick the next front entry round robin, from registers only
  // Fronts above the last one picked go first, then the lowest front.
  assign masked = front_valid & turn_mask;
  assign first_masked[0] = masked[0];
  assign first_masked[1] = masked[1] & ~masked[0];
  assign first_masked[2] = masked[2] & ~(|masked[1:0]);
  assign first_masked[3] = masked[3] & ~(|masked[2:0]);
  assign first_any[0] = front_valid[0];
  assign first_any[1] = front_valid[1] & ~front_valid[0];
  assign first_any[2] = front_valid[2] & ~(|front_valid[1:0]);
  assign first_any[3] = front_valid[3] & ~(|front_valid[2:0]);
  assign grant = (|masked) ? first_masked : first_any;
  assign chosen = {grant[3] | grant[2], grant[3] | grant[1]};
  assign any_head = |front_valid;

  // Send a front entry whenever the spare register is empty
  // The spare register takes what the output register cannot, so rpt_ready only
  // reaches the output register and the spare's valid flag.
  assign send = any_head & ~spare_valid;
  assign take = grant & {4{~spare_valid}};

  always @(*) begin
    chosen_data = 91'd0;
    for (part = 0; part < 4; part = part + 1) begin
      if (grant[part]) begin
        chosen_data = chosen_data | front_data[part];
      end
    end
  end

  assign send_data = {chosen_data[90:3], 3'b000, chosen, chosen_data[2:0]};

  // Decide each queue's moves, from registers and the arriving report only
  // A queue sits beside its partition's pins, and its head moves through a relay
  // register to a two-entry front stage beside the output register, only against
  // a front credit. The relay splits the wire from an outer queue to the center,
  // which took one whole cycle without it (hhd_top run 11). The three credits
  // cover the relay and both front entries, so one report a cycle still flows
  // from a single queue. The relay holds only while both front entries are full
  // and none is taken, and no credit is left then.
  genvar queue;
  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : gen_queue
      assign pop[queue] = head_valid[queue] & (front_credits[queue] != 2'd0);
      assign head_free[queue] = ~head_valid[queue] | pop[queue];
      assign refill[queue] = head_free[queue] & (stored[queue] != 3'd0);
      assign bypass[queue] = head_free[queue] & (stored[queue] == 3'd0) & part_rpt_valid[queue];
      assign write[queue] = part_rpt_valid[queue] & ~bypass[queue];

      // Store the report, and refill the head from the store or from the arriving report
      reg [90:0] store [0:STORE_DEPTH-1];

      always @(posedge clk) begin
        if (write[queue]) begin
          store[write_ptr[queue]] <= part_rpt_data[91*queue +: 91];
        end
      end

      assign refill_data[91*queue +: 91] = (stored[queue] != 3'd0) ? store[read_ptr[queue]] : part_rpt_data[91*queue +: 91];

      always @(posedge clk) begin
        if (refill[queue] || bypass[queue]) begin
          head_data[queue] <= refill_data[91*queue +: 91];
        end
      end

      // Move the popped head into the relay
      always @(posedge clk) begin
        if (pop[queue]) begin
          relay_data[queue] <= head_data[queue];
        end
      end

      // Move the front stage, the back entry first
      assign front_load[queue] = ~front_valid[queue] | take[queue];
      assign relay_move[queue] = relay_valid[queue] & (front_load[queue] | ~back_valid[queue]);

      always @(posedge clk) begin
        if (front_load[queue]) begin
          front_data[queue] <= back_valid[queue] ? back_data[queue] : relay_data[queue];
        end
        if (relay_move[queue] && (back_valid[queue] || !front_load[queue])) begin
          back_data[queue] <= relay_data[queue];
        end
      end
    end
  endgenerate

  // Advance the queues and return a credit for each report taken out
  always @(posedge clk) begin
    if (!rst_local_n) begin
      for (part = 0; part < 4; part = part + 1) begin
        write_ptr[part] <= 3'd0;
        read_ptr[part] <= 3'd0;
        stored[part] <= 3'd0;
      end
      head_valid <= 4'd0;
      relay_valid <= 4'd0;
      front_valid <= 4'd0;
      back_valid <= 4'd0;
      for (part = 0; part < 4; part = part + 1) begin
        front_credits[part] <= FRONT_DEPTH[1:0];
      end
      part_rpt_credit <= 4'd0;
      turn_mask <= 4'b1111;
    end else begin
      for (part = 0; part < 4; part = part + 1) begin
        if (write[part]) begin
          write_ptr[part] <= (write_ptr[part] == STORE_DEPTH - 1) ? 3'd0 : write_ptr[part] + 3'd1;
        end
        if (refill[part]) begin
          read_ptr[part] <= (read_ptr[part] == STORE_DEPTH - 1) ? 3'd0 : read_ptr[part] + 3'd1;
        end
        stored[part] <= stored[part] + {2'b00, write[part]} - {2'b00, refill[part]};
        if (head_free[part]) begin
          head_valid[part] <= refill[part] | bypass[part];
        end
        front_credits[part] <= front_credits[part] - {1'b0, pop[part]} + {1'b0, take[part]};
        if (pop[part]) begin
          relay_valid[part] <= 1'b1;
        end else if (relay_move[part]) begin
          relay_valid[part] <= 1'b0;
        end
        if (front_load[part]) begin
          front_valid[part] <= back_valid[part] | relay_move[part];
          back_valid[part] <= back_valid[part] & relay_move[part];
        end else if (relay_move[part]) begin
          back_valid[part] <= 1'b1;
        end
      end
      part_rpt_credit <= pop;
      if (send) begin
        turn_mask <= {|grant[2:0], |grant[1:0], grant[0], 1'b0};
      end
    end
  end

  // Load the output register when it is empty or taken this cycle
  assign load = ~rpt_valid | rpt_ready;

  always @(posedge clk) begin
    if (!rst_local_n) begin
      rpt_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load) begin
      rpt_valid <= spare_valid | send;
      spare_valid <= 1'b0;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      spare_data <= send_data;
    end
  end

  always @(posedge clk) begin
    if (load && (spare_valid || send)) begin
      rpt_data <= spare_valid ? spare_data : send_data;
    end
  end

  // Flag each report that leaves on the stream
  always @(posedge clk) begin
    if (!rst_local_n) begin
      rpt_sent <= 1'b0;
    end else begin
      rpt_sent <= rpt_valid & rpt_ready;
    end
  end

endmodule
