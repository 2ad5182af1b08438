module ksf_apb_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_rst_n,
  input  wire        scan_en,

  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [11:0] apb_addr,
  input  wire [31:0] apb_wdata,
  output reg  [31:0] apb_rdata,
  output reg         apb_ready,
  output reg         apb_slverr,

  output reg         req,
  input  wire        ack_n,
  output reg         held_write,
  output reg  [11:0] held_addr,
  output reg  [31:0] held_wdata,
  input  wire [31:0] read_data,
  input  wire        read_err
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT_ACK = 2'd1;
  localparam [1:0] WAIT_RELEASE = 2'd2;

  reg  [1:0] state;
  reg        sel_q;
  reg        enable_q;
  reg        armed;
  reg        owned;
  wire       ack_n_seen;
  wire       hold_clk;
  wire       rdata_clk;
  wire       start;
  wire       finish;

  ksf_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .rst_n    (link_rst_n),
    .async_in (ack_n),
    .sync_out (ack_n_seen)
  );

  // pin registers
  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
    end
  end

  // The address and data pins are taken at the same edges as the select and
  // enable pins, so a request carries the bundle of the access phase that
  // started it, even when an APB reset has since changed the pins. They hold
  // while a request is out.
  ksf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && !start) || ((state == WAIT_RELEASE) && ack_n_seen)),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_write <= apb_write;
    held_addr <= apb_addr;
    held_wdata <= apb_wdata;
  end

  // a transfer is taken once per access phase and only after the core dropped its acknowledge
  assign start = (state == IDLE) && sel_q && enable_q && armed && ack_n_seen;
  assign finish = (state == WAIT_ACK) && !ack_n_seen;

  // An APB reset alone resets only the bus side, so the handshake runs on and
  // the held address and data stay until the core has released its
  // acknowledge. A transfer cut by that reset completes in the core and is not
  // answered on the bus, and the next transfer starts after it. No register
  // of the handshake reads one that the APB reset clears.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= finish && owned;
      apb_slverr <= finish && owned && read_err;
      if (start) begin
        owned <= 1'b1;
      end else if (finish) begin
        owned <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      armed <= 1'b1;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!enable_q) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (finish) begin
            req <= 1'b0;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (ack_n_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  ksf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish && owned),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_rdata <= 32'd0;
    end else begin
      apb_rdata <= read_data;
    end
  end

endmodule
