// Register hub

module hhd_reg_hub (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         link_req,
  input  wire         link_write,
  input  wire [17:2]  link_addr,
  input  wire [31:0]  link_wdata,
  output reg          link_ack,
  output reg  [31:0]  link_rdata,
  output reg  [1:0]   link_resp,
  output reg          outstanding,

  output reg  [3:0]   cfg_req_valid,
  output reg          cfg_req_write,
  output reg  [13:0]  cfg_req_addr,
  output reg  [31:0]  cfg_req_wdata,
  input  wire [3:0]   cfg_rsp_valid,
  input  wire [127:0] cfg_rsp_rdata,
  input  wire [3:0]   cfg_rsp_err,

  output reg          switch_epoch,
  input  wire [1:0]   sweep_busy,
  output reg  [1:0]   row_read_valid,
  output reg  [1:0]   row_read_kind,
  output reg  [2:0]   row_read_bank,
  output reg  [6:0]   row_read_word,
  output reg          row_read_half,
  input  wire [1:0]   row_read_rsp_valid,
  input  wire [63:0]  row_read_rsp_data,

  input  wire         rpt_sent
);

  localparam RESP_OKAY = 2'b00;
  localparam RESP_SLVERR = 2'b10;
  localparam RESP_DECERR = 2'b11;

  localparam KIND_WORD = 2'd0;
  localparam KIND_DROP = 2'd1;
  localparam KIND_STALE = 2'd2;

  localparam STATE_INIT_SEND = 4'd0;
  localparam STATE_INIT_WAIT = 4'd1;
  localparam STATE_IDLE = 4'd2;
  localparam STATE_DECODE = 4'd3;
  localparam STATE_PART_WAIT = 4'd4;
  localparam STATE_ROW_WAIT = 4'd5;
  localparam STATE_CTRL_SEND = 4'd6;
  localparam STATE_CTRL_WAIT = 4'd7;
  localparam STATE_POLL_SEND = 4'd8;
  localparam STATE_POLL_WAIT = 4'd9;

  localparam [13:0] PART_STATUS_ADDR = 14'h2001;
  localparam [13:0] PART_CTRL_ADDR = 14'h2007;

  reg         rst_copy_n;
  reg         rst_local_n;
  reg  [3:0]  state;
  reg         armed;
  reg         pending;
  reg         flipping;
  reg         held;
  reg         yield;
  reg  [3:0]  poll_reports;
  reg  [3:0]  poll_armed;
  reg         epoch;
  reg  [31:0] interval_count;
  reg  [31:0] report_count;
  reg  [2:0]  heavy_ways;
  reg  [3:0]  answer_wait;

  reg         req_write;
  reg  [17:2] req_addr;
  reg  [31:0] req_wdata;
  reg  [1:0]  part_sel;
  reg         row_sel;

  wire        is_heavy;
  wire        is_light;
  wire        is_part_reg;
  wire        is_hub;
  wire [9:0]  hub_index;
  wire        is_ctrl;
  wire        is_status;
  wire        is_intervals;
  wire        is_reports;
  wire        is_drop;
  wire        is_stale;
  wire        heavy_slot_absent;
  wire        part_ctrl;
  wire [31:0] status_value;
  wire [31:0] part_rdata;
  wire        part_err;
  wire [31:0] row_rdata;

  // Decode the held address
  assign is_heavy = ~req_addr[17];
  assign is_light = (req_addr[17:14] == 4'b1000);
  assign is_part_reg = (req_addr[17:10] == 8'b1100_0000);
  assign is_hub = (req_addr[17:12] == 6'b110001);
  assign hub_index = req_addr[11:2];
  assign is_ctrl = is_hub & (hub_index == 10'h000);
  assign is_status = is_hub & (hub_index == 10'h001);
  assign is_intervals = is_hub & (hub_index == 10'h002);
  assign is_reports = is_hub & (hub_index == 10'h003);
  assign is_drop = is_hub & (hub_index[9:4] == 6'b000100);
  assign is_stale = is_hub & (hub_index[9:4] == 6'b001000);
  assign heavy_slot_absent = (req_addr[14:12] >= heavy_ways);
  assign part_ctrl = (req_addr[7:2] == 6'd7);

  assign status_value = {28'd0, held, pending, |sweep_busy, epoch};
  assign part_rdata = cfg_rsp_rdata[32*part_sel +: 32];
  assign part_err = cfg_rsp_err[part_sel];
  assign row_rdata = row_sel ? row_read_rsp_data[63:32] : row_read_rsp_data[31:0];

  // Partition STATUS answers: bit 2 reports waiting, bit 1 start armed
  wire [3:0] answer_reports = {cfg_rsp_rdata[98], cfg_rsp_rdata[66], cfg_rsp_rdata[34], cfg_rsp_rdata[2]};
  wire [3:0] answer_armed = {cfg_rsp_rdata[97], cfg_rsp_rdata[65], cfg_rsp_rdata[33], cfg_rsp_rdata[1]};
  wire [3:0] reports_seen = poll_reports | (answer_reports & cfg_rsp_valid);
  wire [3:0] armed_seen = poll_armed | (answer_armed & cfg_rsp_valid);
  wire       answers_done = ((answer_wait & ~cfg_rsp_valid) == 4'd0);
  wire       link_waiting = link_req & armed & ~outstanding;

  // Copy the synchronized reset twice beside this unit
  always @(posedge clk) begin
    rst_copy_n <= rst_n;
    rst_local_n <= rst_copy_n;
  end

  // Take a new request only after the link has been seen idle
  always @(posedge clk) begin
    if (!rst_local_n) begin
      armed <= 1'b0;
    end else if (!link_req) begin
      armed <= 1'b1;
    end
  end

  // Count reports sent on the stream
  always @(posedge clk) begin
    if (!rst_local_n) begin
      report_count <= 32'd0;
    end else if (rpt_sent) begin
      report_count <= report_count + 32'd1;
    end
  end

  // Run requests and interval starts
  always @(posedge clk) begin
    if (!rst_local_n) begin
      state <= STATE_INIT_SEND;
      outstanding <= 1'b0;
      link_ack <= 1'b0;
      pending <= 1'b0;
      flipping <= 1'b0;
      held <= 1'b0;
      yield <= 1'b0;
      epoch <= 1'b0;
      interval_count <= 32'd0;
      heavy_ways <= 3'd0;
      answer_wait <= 4'd0;
      poll_reports <= 4'd0;
      poll_armed <= 4'd0;
      cfg_req_valid <= 4'd0;
      switch_epoch <= 1'b0;
      row_read_valid <= 2'd0;
    end else begin
      cfg_req_valid <= 4'd0;
      switch_epoch <= 1'b0;
      row_read_valid <= 2'd0;

      // Drop the acknowledge once the bridge has dropped its request
      if (link_ack && !link_req) begin
        link_ack <= 1'b0;
        outstanding <= 1'b0;
      end

      case (state)
        STATE_INIT_SEND: begin
          cfg_req_valid <= 4'b0001;
          state <= STATE_INIT_WAIT;
        end

        // Learn the number of heavy ways from partition 0
        STATE_INIT_WAIT: begin
          if (cfg_rsp_valid[0]) begin
            heavy_ways <= cfg_rsp_rdata[6:4];
            state <= STATE_IDLE;
          end
        end

        // A held start polls the partitions and serves one waiting
        // transfer between polls, so the block stays readable
        STATE_IDLE: begin
          if (pending && (flipping || (sweep_busy == 2'b00)) && !(yield && link_waiting)) begin
            state <= STATE_POLL_SEND;
          end else if (link_waiting) begin
            outstanding <= 1'b1;
            yield <= 1'b0;
            state <= STATE_DECODE;
          end
        end

        STATE_POLL_SEND: begin
          cfg_req_valid <= 4'b1111;
          answer_wait <= 4'b1111;
          poll_reports <= 4'd0;
          poll_armed <= 4'd0;
          state <= STATE_POLL_WAIT;
        end

        // Switch the banks once no partition has reports waiting, then
        // wait until every partition has flipped
        STATE_POLL_WAIT: begin
          answer_wait <= answer_wait & ~cfg_rsp_valid;
          poll_reports <= reports_seen;
          poll_armed <= armed_seen;
          if (answers_done) begin
            if (!flipping) begin
              if (reports_seen == 4'd0) begin
                switch_epoch <= 1'b1;
                epoch <= ~epoch;
                interval_count <= interval_count + 32'd1;
                held <= 1'b0;
                flipping <= 1'b1;
                state <= STATE_CTRL_SEND;
              end else begin
                held <= 1'b1;
                yield <= 1'b1;
                state <= STATE_IDLE;
              end
            end else if (armed_seen == 4'd0) begin
              pending <= 1'b0;
              flipping <= 1'b0;
              held <= 1'b0;
              state <= STATE_IDLE;
            end else begin
              held <= |(armed_seen & reports_seen);
              yield <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end

        STATE_DECODE: begin
          if (is_heavy) begin
            if (heavy_slot_absent) begin
              link_ack <= 1'b1;
              link_resp <= RESP_DECERR;
              state <= STATE_IDLE;
            end else if (req_write) begin
              link_ack <= 1'b1;
              link_resp <= RESP_SLVERR;
              state <= STATE_IDLE;
            end else begin
              cfg_req_valid[req_addr[16:15]] <= 1'b1;
              state <= STATE_PART_WAIT;
            end
          end else if (is_light) begin
            if (req_write) begin
              link_ack <= 1'b1;
              link_resp <= RESP_SLVERR;
              state <= STATE_IDLE;
            end else begin
              row_read_valid[req_addr[13]] <= 1'b1;
              state <= STATE_ROW_WAIT;
            end
          end else if (is_part_reg) begin
            if (part_ctrl) begin
              link_ack <= 1'b1;
              link_resp <= RESP_SLVERR;
              state <= STATE_IDLE;
            end else begin
              cfg_req_valid[req_addr[9:8]] <= 1'b1;
              state <= STATE_PART_WAIT;
            end
          end else if (is_ctrl) begin
            if (req_write && req_wdata[0]) begin
              pending <= 1'b1;
            end
            link_ack <= 1'b1;
            link_resp <= RESP_OKAY;
            state <= STATE_IDLE;
          end else if (is_status || is_intervals || is_reports) begin
            link_ack <= 1'b1;
            link_resp <= req_write ? RESP_SLVERR : RESP_OKAY;
            state <= STATE_IDLE;
          end else if (is_drop || is_stale) begin
            if (req_write) begin
              link_ack <= 1'b1;
              link_resp <= RESP_SLVERR;
              state <= STATE_IDLE;
            end else begin
              row_read_valid[req_addr[5]] <= 1'b1;
              state <= STATE_ROW_WAIT;
            end
          end else begin
            link_ack <= 1'b1;
            link_resp <= RESP_DECERR;
            state <= STATE_IDLE;
          end
        end

        STATE_PART_WAIT: begin
          if (cfg_rsp_valid[part_sel]) begin
            link_ack <= 1'b1;
            link_resp <= part_err ? RESP_SLVERR : RESP_OKAY;
            state <= STATE_IDLE;
          end
        end

        STATE_ROW_WAIT: begin
          if (row_read_rsp_valid[row_sel]) begin
            link_ack <= 1'b1;
            link_resp <= RESP_OKAY;
            state <= STATE_IDLE;
          end
        end

        // Start the interval in every partition, one cycle after the banks
        STATE_CTRL_SEND: begin
          cfg_req_valid <= 4'b1111;
          answer_wait <= 4'b1111;
          state <= STATE_CTRL_WAIT;
        end

        STATE_CTRL_WAIT: begin
          answer_wait <= answer_wait & ~cfg_rsp_valid;
          if (answers_done) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the accepted request
  always @(posedge clk) begin
    if (state == STATE_IDLE) begin
      req_write <= link_write;
      req_addr <= link_addr;
      req_wdata <= link_wdata;
    end
  end

  // Drive the partition and row request fields
  always @(posedge clk) begin
    if ((state == STATE_INIT_SEND) || (state == STATE_POLL_SEND)) begin
      cfg_req_write <= 1'b0;
      cfg_req_addr <= PART_STATUS_ADDR;
    end else if (state == STATE_CTRL_SEND) begin
      cfg_req_write <= 1'b1;
      cfg_req_addr <= PART_CTRL_ADDR;
      cfg_req_wdata <= 32'd1;
    end else if (state == STATE_DECODE) begin
      cfg_req_write <= req_write;
      cfg_req_wdata <= req_wdata;
      if (is_heavy) begin
        cfg_req_addr <= {1'b0, req_addr[14:2]};
        part_sel <= req_addr[16:15];
      end else begin
        cfg_req_addr <= {8'b1000_0000, req_addr[7:2]};
        part_sel <= req_addr[9:8];
      end
      row_read_kind <= is_drop ? KIND_DROP : (is_stale ? KIND_STALE : KIND_WORD);
      if (is_light) begin
        row_sel <= req_addr[13];
        row_read_bank <= req_addr[12:10];
      end else begin
        row_sel <= req_addr[5];
        row_read_bank <= req_addr[4:2];
      end
      row_read_word <= req_addr[9:3];
      row_read_half <= req_addr[2];
    end
  end

  // Drive the read data with the acknowledge
  always @(posedge clk) begin
    if (state == STATE_DECODE) begin
      if (is_status && !req_write) begin
        link_rdata <= status_value;
      end else if (is_intervals && !req_write) begin
        link_rdata <= interval_count;
      end else if (is_reports && !req_write) begin
        link_rdata <= report_count;
      end else begin
        link_rdata <= 32'd0;
      end
    end else if (state == STATE_PART_WAIT) begin
      link_rdata <= part_err ? 32'd0 : part_rdata;
    end else if (state == STATE_ROW_WAIT) begin
      link_rdata <= row_rdata;
    end
  end

endmodule
