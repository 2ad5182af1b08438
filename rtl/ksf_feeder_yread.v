module ksf_feeder_yread (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [3:0]  slot,
  input  wire [15:0] map,
  input  wire [2:0]  group,
  input  wire [11:0] t0_a,
  input  wire [11:0] t0_b,
  output reg         rd_en,
  output reg  [7:0]  rd_addr,
  input  wire [31:0] rd_data,
  output reg  [37:0] result_a,
  output reg  [37:0] result_b
);

  // step k is high k cycles after start, from a counter of its own so that
  // the synthesis does not merge it with the feeder's phase register
  reg  [2:0] count;
  wire [5:1] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (start) begin
      count <= 3'd1;
    end else if (count == 3'd5) begin
      count <= 3'd0;
    end else if (count != 3'd0) begin
      count <= count + 3'd1;
    end
  end

  assign step = {count == 3'd5, count == 3'd4, count == 3'd3, count == 3'd2, count == 3'd1};

  // road of this macro
  reg  [3:0]  road_slot;
  reg  [15:0] road_map;
  reg  [2:0]  road_group;
  wire        road_clk;

  ksf_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  always @(posedge road_clk) begin
    road_slot <= slot;
    road_map <= map;
    road_group <= group;
  end

  // reads: layer a, layer b
  reg       next_en;
  reg [7:0] next_addr;

  always @(*) begin
    next_en = 1'b0;
    next_addr = rd_addr;
    if (step[1]) begin
      next_en = road_map[{1'b0, road_group}];
      next_addr = {1'b0, road_slot, road_group};
    end else if (step[2]) begin
      next_en = road_map[8 + road_group];
      next_addr = {1'b1, road_slot, road_group};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
    end else begin
      rd_en <= next_en;
      rd_addr <= next_addr;
    end
  end

  // read data arrives two cycles after the port registers
  reg [3:0] tag1;
  reg [3:0] tag2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= 4'd0;
      tag2 <= 4'd0;
    end else begin
      tag1 <= {rd_en, rd_addr[2:0]};
      tag2 <= tag1;
    end
  end

  // time offset of the layer whose word arrives next
  reg  [11:0] t0;

  always @(posedge clk) begin
    if (step[3] || step[4]) begin
      t0 <= step[4] ? t0_b : t0_a;
    end
  end

  // entry 0 is candidate 0
  wire [33:0] entry0;
  wire [33:0] entry1;
  wire [37:0] word;

  ksf_feeder_entry u_entry0 (
    .read      (tag2[3]),
    .group     (tag2[2:0]),
    .entry     (rd_data[15:0]),
    .near_high (9'd0),
    .far_high  (9'd0),
    .near_low  (7'd0),
    .far_low   (7'd0),
    .t0        (t0),
    .fields    (entry0)
  );

  ksf_feeder_entry u_entry1 (
    .read      (tag2[3]),
    .group     (tag2[2:0]),
    .entry     (rd_data[31:16]),
    .near_high (9'd0),
    .far_high  (9'd0),
    .near_low  (7'd0),
    .far_low   (7'd0),
    .t0        (t0),
    .fields    (entry1)
  );

  assign word = {entry1[18:0], entry0[18:0]};

  wire result_a_clk;
  wire result_b_clk;

  ksf_clock_gate u_result_a_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (scan_en),
    .gated_clk   (result_a_clk)
  );

  ksf_clock_gate u_result_b_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (scan_en),
    .gated_clk   (result_b_clk)
  );

  always @(posedge result_a_clk) begin
    result_a <= word;
  end

  always @(posedge result_b_clk) begin
    result_b <= word;
  end

endmodule
