module ksf_feeder_xread (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [3:0]  slot,
  input  wire [15:0] map,
  input  wire        predict_a,
  input  wire        predict_b,
  input  wire [14:0] position,
  input  wire [2:0]  group,
  input  wire        lower,
  input  wire        upper,
  input  wire [11:0] t0_a,
  input  wire [11:0] t0_b,
  output reg         rd_en,
  output reg  [7:0]  rd_addr,
  input  wire [31:0] rd_data,
  output reg  [37:0] result_a,
  output reg  [37:0] result_b
);

  // step k is high k cycles after start
  reg [8:1] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
    end else begin
      step <= {step[7:1], start};
    end
  end

  // road of this macro
  reg  [3:0]  road_slot;
  reg  [15:0] road_map;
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
  end

  reg  [14:0] position_a;
  reg  [2:0]  group_a;
  reg         lower_a;
  reg         upper_a;
  reg  [14:0] position_b;
  reg  [2:0]  group_b;
  reg         lower_b;
  reg         upper_b;
  wire        predict_a_clk;
  wire        predict_b_clk;

  ksf_clock_gate u_predict_a_gate (
    .clk         (clk),
    .enable      (predict_a),
    .test_enable (scan_en),
    .gated_clk   (predict_a_clk)
  );

  ksf_clock_gate u_predict_b_gate (
    .clk         (clk),
    .enable      (predict_b),
    .test_enable (scan_en),
    .gated_clk   (predict_b_clk)
  );

  always @(posedge predict_a_clk) begin
    position_a <= position;
    group_a <= group;
    lower_a <= lower;
    upper_a <= upper;
  end

  always @(posedge predict_b_clk) begin
    position_b <= position;
    group_b <= group;
    lower_b <= lower;
    upper_b <= upper;
  end

  // reads: primary a, neighbour a, primary b, neighbour b
  wire [2:0] neighbour_a;
  wire [2:0] neighbour_b;
  reg        next_en;
  reg  [7:0] next_addr;

  assign neighbour_a = lower_a ? group_a - 3'd1 : group_a + 3'd1;
  assign neighbour_b = lower_b ? group_b - 3'd1 : group_b + 3'd1;

  always @(*) begin
    next_en = 1'b0;
    next_addr = rd_addr;
    if (step[1]) begin
      next_en = road_map[{1'b0, group_a}];
      next_addr = {1'b0, road_slot, group_a};
    end else if (step[2]) begin
      next_en = (lower_a || upper_a) && road_map[{1'b0, neighbour_a}];
      next_addr = {1'b0, road_slot, neighbour_a};
    end else if (step[3]) begin
      next_en = road_map[8 + group_b];
      next_addr = {1'b1, road_slot, group_b};
    end else if (step[4]) begin
      next_en = (lower_b || upper_b) && road_map[8 + neighbour_b];
      next_addr = {1'b1, road_slot, neighbour_b};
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

  // entries of one word, sorted by distance from the prediction
  wire        layer_b;
  wire [14:0] road_position;
  wire [11:0] t0;
  wire [33:0] entry0;
  wire [33:0] entry1;
  wire [33:0] first;
  wire [33:0] second;

  assign layer_b = step[6] || step[7];
  assign road_position = layer_b ? position_b : position_a;
  assign t0 = layer_b ? t0_b : t0_a;

  ksf_feeder_entry u_entry0 (
    .read     (tag2[3]),
    .group    (tag2[2:0]),
    .entry    (rd_data[15:0]),
    .position (road_position),
    .t0       (t0),
    .fields   (entry0)
  );

  ksf_feeder_entry u_entry1 (
    .read     (tag2[3]),
    .group    (tag2[2:0]),
    .entry    (rd_data[31:16]),
    .position (road_position),
    .t0       (t0),
    .fields   (entry1)
  );

  // entry fields: [33:19] key {invalid, distance}, [18] valid, [17:12] wire, [11:0] dt
  wire swap;

  assign swap = entry1[33:19] < entry0[33:19];
  assign first = swap ? entry1 : entry0;
  assign second = swap ? entry0 : entry1;

  reg  [67:0] primary;
  reg  [67:0] neighbour;
  wire        primary_clk;
  wire        neighbour_clk;

  ksf_clock_gate u_primary_gate (
    .clk         (clk),
    .enable      (step[4] || step[6]),
    .test_enable (scan_en),
    .gated_clk   (primary_clk)
  );

  ksf_clock_gate u_neighbour_gate (
    .clk         (clk),
    .enable      (step[5] || step[7]),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always @(posedge primary_clk) begin
    primary <= {second, first};
  end

  always @(posedge neighbour_clk) begin
    neighbour <= {second, first};
  end

  // nearest two of four, the primary group first on ties
  wire [33:0] p0;
  wire [33:0] p1;
  wire [33:0] n0;
  wire [33:0] n1;
  wire [33:0] best;
  wire [33:0] next;
  wire        primary_first;

  assign p0 = primary[33:0];
  assign p1 = primary[67:34];
  assign n0 = neighbour[33:0];
  assign n1 = neighbour[67:34];
  assign primary_first = p0[33:19] <= n0[33:19];
  assign best = primary_first ? p0 : n0;
  assign next = primary_first ? ((p1[33:19] <= n0[33:19]) ? p1 : n0)
                              : ((p0[33:19] <= n1[33:19]) ? p0 : n1);

  wire [37:0] merged;
  wire        result_a_clk;
  wire        result_b_clk;

  assign merged = {next[18:0], best[18:0]};

  ksf_clock_gate u_result_a_gate (
    .clk         (clk),
    .enable      (step[6]),
    .test_enable (scan_en),
    .gated_clk   (result_a_clk)
  );

  ksf_clock_gate u_result_b_gate (
    .clk         (clk),
    .enable      (step[8]),
    .test_enable (scan_en),
    .gated_clk   (result_b_clk)
  );

  always @(posedge result_a_clk) begin
    result_a <= merged;
  end

  always @(posedge result_b_clk) begin
    result_b <= merged;
  end

endmodule
