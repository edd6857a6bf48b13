// Two-port SRAM wrapper, 128 x 64

module hhd_sram_1r1w_128x64 (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] write_mask,
  input  wire [63:0] write_data
);

  wire read_clk;
  wire write_clk;

  // Gate each macro clock pin on its own, placed at the pin
  hhd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  hhd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
