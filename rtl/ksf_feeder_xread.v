module ksf_feeder_xread (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        load,
  input  wire        start,
  input  wire [3:0]  slot,
  input  wire [15:0] map,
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

  // Steps 1 to 6 come from a counter and steps 7 and 8 follow step 6. The
  // sequence is kept apart from the feeder's phase register, which the
  // synthesis would otherwise merge with it and route across the die.
  reg  [2:0] count;
  reg  [8:7] tail;
  wire [8:1] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      tail <= 2'd0;
    end else begin
      if (start) begin
        count <= 3'd1;
      end else if (count == 3'd6) begin
        count <= 3'd0;
      end else if (count != 3'd0) begin
        count <= count + 3'd1;
      end
      tail <= {tail[7], step[6]};
    end
  end

  assign step[6:1] = {count == 3'd6, count == 3'd5, count == 3'd4, count == 3'd3, count == 3'd2, count == 3'd1};
  assign step[8:7] = tail;

  // road of this macro, taken up to a cycle before the start
  reg  [3:0]  road_slot;
  reg  [15:0] road_map;
  wire        road_clk;

  ksf_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  always @(posedge road_clk) begin
    road_slot <= slot;
    road_map <= map;
  end

  // prediction of the first layer
  reg  [14:0] position_a;
  reg  [2:0]  group_a;
  reg         lower_a;
  reg         upper_a;
  wire        predict_a_clk;

  ksf_clock_gate u_predict_a_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (predict_a_clk)
  );

  always @(posedge predict_a_clk) begin
    position_a <= position;
    group_a <= group;
    lower_a <= lower;
    upper_a <= upper;
  end

  // prediction of the second layer, one cycle later
  reg  [14:0] position_b;
  reg  [2:0]  group_b;
  reg         lower_b;
  reg         upper_b;
  wire        predict_b_clk;

  ksf_clock_gate u_predict_b_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (predict_b_clk)
  );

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

  // prediction and time offset of the layer whose words arrive next, the
  // prediction split at the wire pitch
  reg  [8:0]  near_high;
  reg  [8:0]  far_high;
  reg  [6:0]  near_low;
  reg  [6:0]  far_low;
  reg  [11:0] entry_t0;
  wire [14:0] entry_position;
  wire        entry_clk;

  assign entry_position = step[5] ? position_b : position_a;

  ksf_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (step[3] || step[5]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    near_high <= {entry_position[14], entry_position[14:7]};
    far_high <= {entry_position[14], entry_position[14:7]} + {8'd0, entry_position[6:0] != 7'd0};
    near_low <= entry_position[6:0];
    far_low <= 7'd0 - entry_position[6:0];
    entry_t0 <= step[5] ? t0_b : t0_a;
  end

  // entries of one word
  wire [33:0] entry0;
  wire [33:0] entry1;
  reg  [33:0] fields0;
  reg  [33:0] fields1;

  ksf_feeder_entry u_entry0 (
    .read      (tag2[3]),
    .group     (tag2[2:0]),
    .entry     (rd_data[15:0]),
    .near_high (near_high),
    .far_high  (far_high),
    .near_low  (near_low),
    .far_low   (far_low),
    .t0        (entry_t0),
    .fields    (entry0)
  );

  ksf_feeder_entry u_entry1 (
    .read      (tag2[3]),
    .group     (tag2[2:0]),
    .entry     (rd_data[31:16]),
    .near_high (near_high),
    .far_high  (far_high),
    .near_low  (near_low),
    .far_low   (far_low),
    .t0        (entry_t0),
    .fields    (entry1)
  );

  always @(posedge clk) begin
    fields0 <= entry0;
    fields1 <= entry1;
  end

  // Entry fields: [33:19] key {invalid, distance}, [18] valid, [17:12] wire,
  // [11:0] dt. The primary word is sorted and held. The neighbour word is
  // sorted and merged with it in one cycle, with every comparison made on
  // the unsorted fields in parallel.
  wire        swap;
  wire [33:0] first;
  wire [33:0] second;

  assign swap = fields1[33:19] < fields0[33:19];
  assign first = swap ? fields1 : fields0;
  assign second = swap ? fields0 : fields1;

  reg  [67:0] primary;
  wire        primary_clk;

  ksf_clock_gate u_primary_gate (
    .clk         (clk),
    .enable      (step[5] || step[7]),
    .test_enable (scan_en),
    .gated_clk   (primary_clk)
  );

  always @(posedge primary_clk) begin
    primary <= {second, first};
  end

  // nearest two of four, the primary group first on ties
  wire [33:0] p0;
  wire [33:0] p1;
  wire        p0_by_0;
  wire        p0_by_1;
  wire        p1_by_0;
  wire        p1_by_1;
  wire        primary_first;
  wire        p1_next;
  wire        p0_next;
  wire [33:0] best;
  wire [33:0] next;

  assign p0 = primary[33:0];
  assign p1 = primary[67:34];
  assign p0_by_0 = p0[33:19] <= fields0[33:19];
  assign p0_by_1 = p0[33:19] <= fields1[33:19];
  assign p1_by_0 = p1[33:19] <= fields0[33:19];
  assign p1_by_1 = p1[33:19] <= fields1[33:19];

  // p0 against the nearer neighbour entry, p1 against it, p0 against the farther one
  assign primary_first = swap ? p0_by_1 : p0_by_0;
  assign p1_next = swap ? p1_by_1 : p1_by_0;
  assign p0_next = swap ? p0_by_0 : p0_by_1;

  assign best = primary_first ? p0 : first;
  assign next = primary_first ? (p1_next ? p1 : first)
                              : (p0_next ? p0 : second);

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
