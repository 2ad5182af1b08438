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

  // step k is high k cycles after start
  reg [5:1] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else begin
      step <= {step[4:1], start};
    end
  end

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

  // entry 0 is candidate 0
  wire [11:0] t0;
  wire [33:0] entry0;
  wire [33:0] entry1;
  wire [37:0] word;

  assign t0 = step[5] ? t0_b : t0_a;

  ksf_feeder_entry u_entry0 (
    .read     (tag2[3]),
    .group    (tag2[2:0]),
    .entry    (rd_data[15:0]),
    .position (15'd0),
    .t0       (t0),
    .fields   (entry0)
  );

  ksf_feeder_entry u_entry1 (
    .read     (tag2[3]),
    .group    (tag2[2:0]),
    .entry    (rd_data[31:16]),
    .position (15'd0),
    .t0       (t0),
    .fields   (entry1)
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
