module ksf_feeder #(
  parameter [3:0] NBUF = 6,
  parameter [5:0] ENTRIES = 24
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         enable,
  input  wire         commit_pending,
  output wire         dispatch_idle,
  output wire [3:0]   tiles_seen,

  input  wire         head_valid,
  input  wire [63:0]  head_data,
  output wire         head_take,

  output wire [3:0]   map_slot,
  input  wire [95:0]  map_bits,
  output reg          fd_release,
  output reg  [3:0]   fd_release_slot,

  output wire [4:0]   h_b_en,
  output wire [39:0]  h_b_addr,
  input  wire [159:0] h_b_rdata,

  input  wire [3:0]   tile_free,
  input  wire [3:0]   tile_ready,
  input  wire         record_seen,
  input  wire         free_drop,
  input  wire         free_track,

  input  wire [15:0]  vdrift,
  input  wire [2:0]   y_road,
  input  wire [17:0]  y0,
  input  wire [15:0]  ty0,
  input  wire [15:0]  seed_c00x,
  input  wire [15:0]  seed_c01x,
  input  wire [15:0]  seed_c11x,
  input  wire [15:0]  seed_c00y,
  input  wire [15:0]  seed_c01y,
  input  wire [15:0]  seed_c11y,
  input  wire [11:0]  chi2_max,
  input  wire [3:0]   min_hits,
  input  wire [215:0] layer_offset,
  input  wire [191:0] layer_zrel,
  input  wire [191:0] layer_dz,
  input  wire [191:0] layer_dz2,
  input  wire [191:0] layer_var,
  input  wire [143:0] layer_cut,
  input  wire [143:0] layer_t0,

  output reg  [1:0]   down_valid,
  output reg  [255:0] down_data
);

  // phase[k] is high k cycles after a seed is taken
  reg  [15:0] phase;
  wire        pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else begin
      phase <= {phase[14:0], pop};
    end
  end

  // free road buffers per tile, counted once its ready bit is seen
  reg  [3:0] free_count [0:3];
  reg  [3:0] seen;
  reg        best_valid;
  reg  [1:0] best_tile;
  reg  [3:0] best_count;
  integer    k;

  always @(*) begin
    best_valid = 1'b0;
    best_tile = 2'd0;
    best_count = 4'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (seen[k] && free_count[k] != 4'd0 && (!best_valid || free_count[k] > best_count)) begin
        best_valid = 1'b1;
        best_tile = k[1:0];
        best_count = free_count[k];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 4'd0;
      for (k = 0; k < 4; k = k + 1) begin
        free_count[k] <= 4'd0;
      end
    end else begin
      seen <= seen | tile_ready;
      for (k = 0; k < 4; k = k + 1) begin
        if (!seen[k]) begin
          if (tile_ready[k]) begin
            free_count[k] <= NBUF;
          end
        end else begin
          free_count[k] <= free_count[k] + {3'd0, tile_free[k]} - {3'd0, pop && best_tile == k[1:0]};
        end
      end
    end
  end

  assign tiles_seen = seen;

  // collector entries and records in flight
  reg  [5:0] reserved;
  reg  [5:0] outstanding;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 6'd0;
      outstanding <= 6'd0;
    end else begin
      reserved <= reserved + {5'd0, pop} - {5'd0, free_drop} - {5'd0, free_track};
      outstanding <= outstanding + {5'd0, pop} - {5'd0, record_seen};
    end
  end

  // one road every six cycles, the length of its beat train
  assign pop = head_valid && enable && !commit_pending && (reserved < ENTRIES)
            && (phase[4:0] == 5'd0) && best_valid;
  assign head_take = pop;

  reg  [4:0] d1_beat;

  assign dispatch_idle = (outstanding == 6'd0) && (phase == 16'd0) && (d1_beat == 5'd0);

  // seed of the road in its first six cycles
  reg  [17:0] road_x0;
  reg  [15:0] road_tx;
  reg  [7:0]  road_bx;
  reg  [3:0]  road_slot;
  reg         road_last;
  reg  [1:0]  road_tile;
  wire        road_clk;

  ksf_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  always @(posedge road_clk) begin
    road_slot <= head_data[3:0];
    road_x0 <= head_data[21:4];
    road_tx <= head_data[37:22];
    road_bx <= head_data[45:38];
    road_last <= head_data[46];
    road_tile <= best_tile;
  end

  // written map of the road's slot, layers 1 to 10
  reg  [79:0] map;
  reg  [3:0]  map_road_slot;
  wire        map_clk;

  assign map_slot = road_slot;

  ksf_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    map <= map_bits[87:8];
    map_road_slot <= road_slot;
  end

  // y group of the slot
  wire [2:0] y_group;

  ksf_feeder_ygroup u_ygroup (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (phase[3]),
    .map    ({map[63:56], map[55:48], map[31:24], map[23:16]}),
    .y_road (y_road),
    .group  (y_group)
  );

  // x road prediction, one layer a cycle
  wire [5:0]  predicted;
  wire [14:0] position;
  wire [2:0]  group;
  wire        lower;
  wire        upper;

  ksf_feeder_predict u_predict (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (phase[5:0]),
    .x0           (road_x0),
    .tx           (road_tx),
    .layer_offset (layer_offset),
    .layer_zrel   (layer_zrel),
    .done         (predicted),
    .position     (position),
    .group        (group),
    .lower        (lower),
    .upper        (upper)
  );

  // reads of H1 to H5, macro Hj serving beat j
  wire [37:0] result_a [1:5];
  wire [37:0] result_b [1:5];

  ksf_feeder_xread u_read1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (phase[2]),
    .slot      (map_road_slot),
    .map       (map[15:0]),
    .predict_a (predicted[0]),
    .predict_b (predicted[1]),
    .position  (position),
    .group     (group),
    .lower     (lower),
    .upper     (upper),
    .t0_a      (layer_t0[12*1 +: 12]),
    .t0_b      (layer_t0[12*2 +: 12]),
    .rd_en     (h_b_en[0]),
    .rd_addr   (h_b_addr[7:0]),
    .rd_data   (h_b_rdata[31:0]),
    .result_a  (result_a[1]),
    .result_b  (result_b[1])
  );

  ksf_feeder_yread u_read2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (phase[4]),
    .slot      (map_road_slot),
    .map       (map[31:16]),
    .group     (y_group),
    .t0_a      (layer_t0[12*3 +: 12]),
    .t0_b      (layer_t0[12*4 +: 12]),
    .rd_en     (h_b_en[1]),
    .rd_addr   (h_b_addr[15:8]),
    .rd_data   (h_b_rdata[63:32]),
    .result_a  (result_a[2]),
    .result_b  (result_b[2])
  );

  ksf_feeder_xread u_read3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (phase[4]),
    .slot      (map_road_slot),
    .map       (map[47:32]),
    .predict_a (predicted[2]),
    .predict_b (predicted[3]),
    .position  (position),
    .group     (group),
    .lower     (lower),
    .upper     (upper),
    .t0_a      (layer_t0[12*5 +: 12]),
    .t0_b      (layer_t0[12*6 +: 12]),
    .rd_en     (h_b_en[2]),
    .rd_addr   (h_b_addr[23:16]),
    .rd_data   (h_b_rdata[95:64]),
    .result_a  (result_a[3]),
    .result_b  (result_b[3])
  );

  ksf_feeder_yread u_read4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (phase[5]),
    .slot      (map_road_slot),
    .map       (map[63:48]),
    .group     (y_group),
    .t0_a      (layer_t0[12*7 +: 12]),
    .t0_b      (layer_t0[12*8 +: 12]),
    .rd_en     (h_b_en[3]),
    .rd_addr   (h_b_addr[31:24]),
    .rd_data   (h_b_rdata[127:96]),
    .result_a  (result_a[4]),
    .result_b  (result_b[4])
  );

  ksf_feeder_xread u_read5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (phase[6]),
    .slot      (map_road_slot),
    .map       (map[79:64]),
    .predict_a (predicted[4]),
    .predict_b (predicted[5]),
    .position  (position),
    .group     (group),
    .lower     (lower),
    .upper     (upper),
    .t0_a      (layer_t0[12*9 +: 12]),
    .t0_b      (layer_t0[12*10 +: 12]),
    .rd_en     (h_b_en[4]),
    .rd_addr   (h_b_addr[39:32]),
    .rd_data   (h_b_rdata[159:128]),
    .result_a  (result_a[5]),
    .result_b  (result_b[5])
  );

  // seed of the road from cycle 6 to its first beat
  reg  [17:0] beat_x0;
  reg  [15:0] beat_tx;
  reg  [7:0]  beat_bx;
  reg  [3:0]  beat_slot;
  reg         beat_last;
  reg  [1:0]  beat_tile;
  reg  [2:0]  beat_y_group;
  wire        beat_clk;

  ksf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (phase[5]),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_x0 <= road_x0;
    beat_tx <= road_tx;
    beat_bx <= road_bx;
    beat_slot <= road_slot;
    beat_last <= road_last;
    beat_tile <= road_tile;
    beat_y_group <= y_group;
  end

  // the last read of the road was sampled in cycle 11
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_release <= 1'b0;
      fd_release_slot <= 4'd0;
    end else begin
      fd_release <= phase[11] && beat_last;
      fd_release_slot <= beat_slot;
    end
  end

  // beat j takes the results of macro Hj into the drift stage in cycle 10 + j
  reg  [37:0] lane0_result;
  reg  [37:0] lane1_result;
  integer     j;

  always @(*) begin
    lane0_result = 38'd0;
    lane1_result = 38'd0;
    for (j = 1; j <= 5; j = j + 1) begin
      lane0_result = lane0_result | (result_a[j] & {38{phase[10 + j]}});
      lane1_result = lane1_result | (result_b[j] & {38{phase[10 + j]}});
    end
  end

  wire [7:0] distance [0:3];
  reg  [6:0] d1_candidate [0:3];

  ksf_feeder_drift u_drift0 (
    .clk      (clk),
    .dt       (lane0_result[11:0]),
    .vdrift   (vdrift),
    .distance (distance[0])
  );

  ksf_feeder_drift u_drift1 (
    .clk      (clk),
    .dt       (lane0_result[30:19]),
    .vdrift   (vdrift),
    .distance (distance[1])
  );

  ksf_feeder_drift u_drift2 (
    .clk      (clk),
    .dt       (lane1_result[11:0]),
    .vdrift   (vdrift),
    .distance (distance[2])
  );

  ksf_feeder_drift u_drift3 (
    .clk      (clk),
    .dt       (lane1_result[30:19]),
    .vdrift   (vdrift),
    .distance (distance[3])
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_beat <= 5'd0;
      for (k = 0; k < 4; k = k + 1) begin
        d1_candidate[k] <= 7'd0;
      end
    end else begin
      d1_beat <= phase[15:11];
      d1_candidate[0] <= lane0_result[18:12];
      d1_candidate[1] <= lane0_result[37:31];
      d1_candidate[2] <= lane1_result[18:12];
      d1_candidate[3] <= lane1_result[37:31];
    end
  end

  // layer constants of the beat in the drift stage
  reg  [17:0] offset0;
  reg  [17:0] offset1;
  reg  [15:0] dz0;
  reg  [15:0] dz1;
  reg  [15:0] dz20;
  reg  [15:0] dz21;
  reg  [15:0] var0;
  reg  [15:0] var1;
  reg  [11:0] cut0;
  reg  [11:0] cut1;

  always @(*) begin
    offset0 = 18'd0;
    offset1 = 18'd0;
    dz0 = 16'd0;
    dz1 = 16'd0;
    dz20 = 16'd0;
    dz21 = 16'd0;
    var0 = 16'd0;
    var1 = 16'd0;
    cut0 = 12'd0;
    cut1 = 12'd0;
    for (j = 1; j <= 5; j = j + 1) begin
      offset0 = offset0 | (layer_offset[18*(2*j-1) +: 18] & {18{d1_beat[j-1]}});
      offset1 = offset1 | (layer_offset[18*(2*j) +: 18] & {18{d1_beat[j-1]}});
      dz0 = dz0 | (layer_dz[16*(2*j-1) +: 16] & {16{d1_beat[j-1]}});
      dz1 = dz1 | (layer_dz[16*(2*j) +: 16] & {16{d1_beat[j-1]}});
      dz20 = dz20 | (layer_dz2[16*(2*j-1) +: 16] & {16{d1_beat[j-1]}});
      dz21 = dz21 | (layer_dz2[16*(2*j) +: 16] & {16{d1_beat[j-1]}});
      var0 = var0 | (layer_var[16*(2*j-1) +: 16] & {16{d1_beat[j-1]}});
      var1 = var1 | (layer_var[16*(2*j) +: 16] & {16{d1_beat[j-1]}});
      cut0 = cut0 | (layer_cut[12*(2*j-1) +: 12] & {12{d1_beat[j-1]}});
      cut1 = cut1 | (layer_cut[12*(2*j) +: 12] & {12{d1_beat[j-1]}});
    end
  end

  // candidates of the beat, all zero when not valid
  wire [26:0] candidate [0:3];
  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : lane_candidate
      wire [17:0] offset;
      wire [17:0] position_w;
      wire        valid;

      assign offset = (c < 2) ? offset0 : offset1;
      assign valid = d1_candidate[c][6];
      assign position_w = offset + {5'd0, d1_candidate[c][5:0], 7'd0};
      assign candidate[c] = valid ? {distance[c], position_w, 1'b1} : 27'd0;
    end
  endgenerate

  // lanes
  wire        beat0;
  wire        layer_beat;
  wire        y_view;
  wire [1:0]  hop;
  wire [2:0]  beat_number;
  wire [3:0]  index0;
  wire [3:0]  index1;
  reg  [1:0]  out_hop;
  wire [18:0] y_sum;
  wire [17:0] y_init;
  wire [127:0] seed_lane;
  wire [127:0] init_lane;
  wire [127:0] layer_lane0;
  wire [127:0] layer_lane1;

  assign beat0 = phase[11];
  assign layer_beat = (d1_beat != 5'd0);
  assign y_view = d1_beat[1] || d1_beat[3];
  assign hop = beat0 ? beat_tile : out_hop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_hop <= 2'd0;
    end else if (beat0) begin
      out_hop <= beat_tile;
    end
  end

  // beat j carries layers 2j-1 and 2j
  assign beat_number = {d1_beat[3] | d1_beat[4], d1_beat[1] | d1_beat[2], d1_beat[0] | d1_beat[2] | d1_beat[4]};
  assign index1 = {beat_number, 1'b0};
  assign index0 = index1 - 4'd1;

  assign y_sum = {y0[17], y0} + {6'd0, beat_y_group, 10'd0};
  assign y_init = (y_sum[18:17] == 2'b01) ? 18'h1FFFF : y_sum[17:0];

  assign seed_lane = {32'd0, seed_c11x, seed_c01x, seed_c00x, beat_bx, beat_tx, beat_x0, 4'd0, hop};
  assign init_lane = {24'd0, min_hits, chi2_max, seed_c11y, seed_c01y, seed_c00y, ty0, y_init, 4'd11, hop};
  assign layer_lane0 = {7'd0, cut0, var0, dz20, dz0, candidate[1], candidate[0], y_view, index0, hop};
  assign layer_lane1 = {7'd0, cut1, var1, dz21, dz1, candidate[3], candidate[2], y_view, index1, hop};

  // chain output registers
  wire out_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= 2'b00;
    end else begin
      down_valid <= {2{beat0 || layer_beat}};
    end
  end

  ksf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (beat0 || layer_beat),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      down_data <= 256'd0;
    end else if (beat0) begin
      down_data <= {init_lane, seed_lane};
    end else begin
      down_data <= {layer_lane1, layer_lane0};
    end
  end

endmodule
