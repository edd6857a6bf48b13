// AXI4-Lite bridge

module hhd_axi_bridge (
  input  wire        axi_clk,
  input  wire        rst_n,
  input  wire        core_rst_n,

  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [17:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output reg  [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [17:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,

  output reg         link_req,
  output reg         link_write,
  output reg  [17:2] link_addr,
  output reg  [31:0] link_wdata,
  input  wire        link_ack,
  input  wire [31:0] link_rdata,
  input  wire [1:0]  link_resp,
  input  wire        outstanding
);

  localparam RESP_SLVERR = 2'b10;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_READ_ADDR = 3'd1;
  localparam STATE_WRITE_ADDR = 3'd2;
  localparam STATE_TAKEN = 3'd3;
  localparam STATE_HELD = 3'd4;
  localparam STATE_REQUEST = 3'd5;
  localparam STATE_RESPOND = 3'd6;

  reg  [2:0] state;
  reg        rst_seen_n;
  reg        core_ready;
  reg        arready_reg;
  reg        awready_reg;
  reg        wready_reg;
  reg        bvalid_reg;
  reg        rvalid_reg;
  reg        aw_taken;
  reg        w_taken;

  wire       ar_fire;
  wire       aw_fire;
  wire       w_fire;
  wire       aw_done;
  wire       w_done;
  wire       link_idle;

  // Register the AXI reset before any use inside
  // The reset and the master's valids fall at any point of a cycle, so the
  // flops that they reach at that edge can split. The logic here sees the
  // reset only at the next edge, and only the AXI outputs are gated by it at
  // once.
  always @(posedge axi_clk) begin
    rst_seen_n <= rst_n;
  end

  // Sample the core reset view on axi_clk
  always @(posedge axi_clk) begin
    if (!rst_seen_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_rst_n;
    end
  end

  // Accept nothing while either domain is in reset
  assign s_axi_arready = arready_reg & core_ready & rst_n;
  assign s_axi_awready = awready_reg & core_ready & rst_n;
  assign s_axi_wready = wready_reg & core_ready & rst_n;
  assign s_axi_bvalid = bvalid_reg & rst_n;
  assign s_axi_rvalid = rvalid_reg & rst_n;

  assign ar_fire = s_axi_arvalid & arready_reg & core_ready;
  assign aw_fire = s_axi_awvalid & awready_reg & core_ready;
  assign w_fire = s_axi_wvalid & wready_reg & core_ready;
  assign aw_done = aw_taken | aw_fire;
  assign w_done = w_taken | w_fire;

  // Start only when the hub holds nothing from an earlier request
  assign link_idle = core_ready & ~link_ack & ~outstanding;

  always @(posedge axi_clk) begin
    if (!rst_seen_n) begin
      state <= STATE_IDLE;
      arready_reg <= 1'b0;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      link_req <= 1'b0;
    end else begin
      case (state)
        // Choose a read over a write that arrives in the same cycle
        STATE_IDLE: begin
          if (link_idle && s_axi_arvalid) begin
            arready_reg <= 1'b1;
            state <= STATE_READ_ADDR;
          end else if (link_idle && (s_axi_awvalid || s_axi_wvalid)) begin
            awready_reg <= 1'b1;
            wready_reg <= 1'b1;
            state <= STATE_WRITE_ADDR;
          end
        end

        STATE_READ_ADDR: begin
          if (ar_fire) begin
            arready_reg <= 1'b0;
            state <= STATE_TAKEN;
          end else if (!core_ready) begin
            arready_reg <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        // Take address and data in either order
        STATE_WRITE_ADDR: begin
          if (aw_fire) begin
            aw_taken <= 1'b1;
            awready_reg <= 1'b0;
          end
          if (w_fire) begin
            w_taken <= 1'b1;
            wready_reg <= 1'b0;
          end
          if (aw_done && w_done) begin
            aw_taken <= 1'b0;
            w_taken <= 1'b0;
            state <= STATE_TAKEN;
          end else if (!core_ready && !aw_done && !w_done) begin
            awready_reg <= 1'b0;
            wready_reg <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        // Raise the request from a capture held over a clean edge
        // A capture at the edge at which the reset falls can mix the old and
        // new fields. The registered reset is low at the next edge, so such a
        // capture is reset here before it is raised.
        STATE_TAKEN: begin
          state <= STATE_HELD;
        end

        STATE_HELD: begin
          link_req <= 1'b1;
          state <= STATE_REQUEST;
        end

        // Complete with SLVERR if the core domain enters reset first
        STATE_REQUEST: begin
          if (!core_ready || link_ack) begin
            link_req <= 1'b0;
            bvalid_reg <= link_write;
            rvalid_reg <= ~link_write;
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if ((bvalid_reg && s_axi_bready) || (rvalid_reg && s_axi_rready)) begin
            bvalid_reg <= 1'b0;
            rvalid_reg <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Capture the request fields
  always @(posedge axi_clk) begin
    if (ar_fire) begin
      link_write <= 1'b0;
      link_addr <= s_axi_araddr[17:2];
    end
    if (aw_fire) begin
      link_write <= 1'b1;
      link_addr <= s_axi_awaddr[17:2];
    end
    if (w_fire) begin
      link_wdata <= s_axi_wdata;
    end
  end

  // Capture the response
  always @(posedge axi_clk) begin
    if (!rst_seen_n) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else if (state == STATE_REQUEST) begin
      if (!core_ready) begin
        s_axi_bresp <= RESP_SLVERR;
        s_axi_rresp <= RESP_SLVERR;
      end else if (link_ack) begin
        s_axi_bresp <= link_resp;
        s_axi_rresp <= link_resp;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (state == STATE_REQUEST) begin
      if (!core_ready) begin
        s_axi_rdata <= 32'd0;
      end else if (link_ack) begin
        s_axi_rdata <= link_rdata;
      end
    end
  end

endmodule
