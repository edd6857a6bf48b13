// Partition report queue

module hhd_report_queue (
  input  wire        clk,
  input  wire        rst_sync_n,

  input  wire        push_valid,
  input  wire [90:0] push_data,
  output wire        push_ready,

  input  wire        credit_return,
  output reg         send_valid,
  output reg  [90:0] send_data
);

  localparam [3:0] CREDITS_AT_RESET = 4'd8;

  reg [90:0] entries [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  occupancy;
  reg [3:0]  credits;

  wire push = push_valid & push_ready;
  wire send = (occupancy != 5'd0) & (credits != 4'd0);

  assign push_ready = (occupancy != 5'd16);

  // Store a report
  always @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Move the pointers
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      occupancy <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push & ~send) begin
        occupancy <= occupancy + 5'd1;
      end else if (send & ~push) begin
        occupancy <= occupancy - 5'd1;
      end
    end
  end

  // Count the credits from the top
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      credits <= CREDITS_AT_RESET;
    end else if (send & ~credit_return) begin
      credits <= credits - 4'd1;
    end else if (credit_return & ~send) begin
      credits <= credits + 4'd1;
    end
  end

  // Send one report a cycle
  // Reset only the valid, so that a reset asserted during the edge cannot
  // split it from its data
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      send_data <= entries[read_pointer];
    end
  end

endmodule
