module ksf_tile_link #(
  parameter LANES = 2
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     down_in_valid,
  input  wire [128*LANES-1:0] down_in_data,
  output wire [LANES-1:0]     down_out_valid,
  output wire [128*LANES-1:0] down_out_data,
  output wire [LANES-1:0]     take_valid,
  output wire [128*LANES-1:0] take_data,

  input  wire                 up_in_valid,
  input  wire                 up_in_kind,
  input  wire [1:0]           up_in_hop,
  input  wire [3:0]           up_in_free,
  input  wire [3:0]           up_in_ready,
  input  wire [95:0]          up_in_data,
  output wire                 up_out_valid,
  output wire                 up_out_kind,
  output wire [1:0]           up_out_hop,
  output wire [3:0]           up_out_free,
  output wire [3:0]           up_out_ready,
  output wire [95:0]          up_out_data,

  input  wire                 own_free,
  input  wire                 rec_valid,
  input  wire                 rec_kind,
  input  wire [95:0]          rec_data,
  output wire                 rec_ready
);

  // down hop register, west edge
  reg [LANES-1:0] down_hop_valid_q;
  reg [LANES-1:0] down_hop_take_q;
  wire [LANES-1:0] lane_here;

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_down
      wire [127:0] lane_in = down_in_data[128*i +: 128];
      wire         lane_gclk;
      reg  [127:0] down_hop_data_q;

      assign lane_here[i] = (lane_in[1:0] == 2'd0);

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (down_in_valid[i]),
        .test_enable (scan_en),
        .gated_clk   (lane_gclk)
      );

      always @(posedge lane_gclk) begin
        down_hop_data_q <= {lane_in[127:2], lane_in[1:0] - 2'd1};
      end

      assign down_out_data[128*i +: 128] = down_hop_data_q;
      assign take_data[128*i +: 128] = down_hop_data_q;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_hop_valid_q <= {LANES{1'b0}};
      down_hop_take_q <= {LANES{1'b0}};
    end else begin
      down_hop_valid_q <= down_in_valid & ~lane_here;
      down_hop_take_q <= down_in_valid & lane_here;
    end
  end

  assign down_out_valid = down_hop_valid_q;
  assign take_valid = down_hop_take_q;

  // own record queue
  reg  [1:0]  queue_count_q;
  reg         queue_write_q;
  reg         queue_read_q;
  reg  [94:0] queue_entry0_q;
  reg  [94:0] queue_entry1_q;
  wire        queue_gclk0;
  wire        queue_gclk1;

  wire queue_push = rec_valid & rec_ready;
  wire queue_pending = (queue_count_q != 2'd0);
  wire queue_pop = queue_pending & ~up_in_valid;
  wire [94:0] queue_head = queue_read_q ? queue_entry1_q : queue_entry0_q;

  assign rec_ready = ~queue_count_q[1];

  ksf_clock_gate u_queue_gate0 (
    .clk         (clk),
    .enable      (queue_push & ~queue_write_q),
    .test_enable (scan_en),
    .gated_clk   (queue_gclk0)
  );

  ksf_clock_gate u_queue_gate1 (
    .clk         (clk),
    .enable      (queue_push & queue_write_q),
    .test_enable (scan_en),
    .gated_clk   (queue_gclk1)
  );

  always @(posedge queue_gclk0) begin
    queue_entry0_q <= {rec_kind, rec_data[93:0]};
  end

  always @(posedge queue_gclk1) begin
    queue_entry1_q <= {rec_kind, rec_data[93:0]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_q <= ~queue_write_q;
      end
      if (queue_pop) begin
        queue_read_q <= ~queue_read_q;
      end
      if (queue_push & ~queue_pop) begin
        queue_count_q <= queue_count_q + 2'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count_q <= queue_count_q - 2'd1;
      end
    end
  end

  // up hop register, east edge
  reg         up_hop_valid_q;
  reg         up_hop_kind_q;
  reg  [1:0]  up_hop_count_q;
  reg  [3:0]  up_hop_free_q;
  reg  [3:0]  up_hop_ready_q;
  reg  [93:0] up_hop_data_q;
  wire        up_hop_gclk;

  ksf_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (up_in_valid | queue_pending),
    .test_enable (scan_en),
    .gated_clk   (up_hop_gclk)
  );

  always @(posedge up_hop_gclk) begin
    up_hop_data_q <= up_in_valid ? up_in_data[93:0] : queue_head[93:0];
  end

  // the constant ready bit rises with the first edge after the tile reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_hop_valid_q <= 1'b0;
      up_hop_kind_q <= 1'b0;
      up_hop_count_q <= 2'd0;
      up_hop_free_q <= 4'd0;
      up_hop_ready_q <= 4'd0;
    end else begin
      up_hop_valid_q <= up_in_valid | queue_pending;
      up_hop_kind_q <= up_in_valid ? up_in_kind : (queue_pending & queue_head[94]);
      up_hop_count_q <= up_in_valid ? up_in_hop + 2'd1 : 2'd0;
      up_hop_free_q <= {up_in_free[2:0], own_free};
      up_hop_ready_q <= {up_in_ready[2:0], 1'b1};
    end
  end

  assign up_out_valid = up_hop_valid_q;
  assign up_out_kind = up_hop_kind_q;
  assign up_out_hop = up_hop_count_q;
  assign up_out_free = up_hop_free_q;
  assign up_out_ready = up_hop_ready_q;
  assign up_out_data = {2'b00, up_hop_data_q};

endmodule
