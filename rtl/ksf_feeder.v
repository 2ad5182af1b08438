module ksf_feeder #(
  parameter [3:0] NBUF = 6,
  parameter [5:0] ENTRIES = 24
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         enable,
  input  wire         commit_pending,
  input  wire [3:0]   tile_off,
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
  reg  [20:0] phase;
  wire        pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 21'd0;
    end else begin
      phase <= {phase[19:0], pop};
    end
  end

  // Free road buffers per tile, counted once its ready bit is seen. The
  // choice of tile is made from the counts of the next cycle and registered,
  // so a pop starts from the registered choice.
  reg  [3:0] free_count [0:3];
  reg  [3:0] free_next [0:3];
  reg  [3:0] seen;
  reg        best_valid;
  reg  [1:0] best_tile;
  wire       next_valid;
  wire [1:0] next_tile;
  wire [3:0] seen_next;
  integer    k;

  assign seen_next = seen | tile_ready;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (!seen[k]) begin
        free_next[k] = tile_ready[k] ? NBUF : 4'd0;
      end else begin
        free_next[k] = free_count[k] + {3'd0, tile_free[k]} - {3'd0, pop && best_tile == k[1:0]};
      end
    end
  end

  // The choice takes, among the tiles in service that have a free road
  // buffer, the one with the most, and of equal counts the lowest index.
  // It is made for both values of the pop and selected by the pop last, and
  // each tile's claim is decided from all pairs of counts at once, so that
  // neither the pop nor the mask of tiles out of service (TILE_OFF) lies
  // on a chain through the counts.
  function [2:0] choose;
    input [15:0] count;  // free count of tile k in [4k+3:4k]
    input [3:0]  open;   // tiles that may be chosen
    reg   [3:0]  claim;
    integer      i;
    integer      j;
    begin
      for (i = 0; i < 4; i = i + 1) begin
        claim[i] = open[i] && count[4*i +: 4] != 4'd0;
        for (j = 0; j < 4; j = j + 1) begin
          if (j < i && open[j] && count[4*j +: 4] >= count[4*i +: 4]) claim[i] = 1'b0;
          if (j > i && open[j] && count[4*j +: 4] > count[4*i +: 4]) claim[i] = 1'b0;
        end
      end
      choose = {|claim, claim[3] | claim[2], claim[3] | claim[1]};
    end
  endfunction

  reg  [15:0] count_hold;  // next cycle's free counts without a pop
  reg  [15:0] count_pop;   // and with a pop to the registered choice

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (!seen[k]) begin
        count_hold[4*k +: 4] = tile_ready[k] ? NBUF : 4'd0;
        count_pop[4*k +: 4] = tile_ready[k] ? NBUF : 4'd0;
      end else begin
        count_hold[4*k +: 4] = free_count[k] + {3'd0, tile_free[k]};
        count_pop[4*k +: 4] = free_count[k] + {3'd0, tile_free[k]} - {3'd0, best_tile == k[1:0]};
      end
    end
  end

  wire [3:0] in_service = seen_next & ~tile_off;
  wire [2:0] choice_hold = choose(count_hold, in_service);
  wire [2:0] choice_pop = choose(count_pop, in_service);

  assign {next_valid, next_tile} = pop ? choice_pop : choice_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 4'd0;
      best_valid <= 1'b0;
      best_tile <= 2'd0;
      for (k = 0; k < 4; k = k + 1) begin
        free_count[k] <= 4'd0;
      end
    end else begin
      seen <= seen_next;
      best_valid <= next_valid;
      best_tile <= next_tile;
      for (k = 0; k < 4; k = k + 1) begin
        free_count[k] <= free_next[k];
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

  // The queue's head_valid is seen one cycle late and the pop reaches the
  // queue from a register. A pop is six cycles after the last one at the
  // earliest, by which time head_valid has fallen and risen again, so the
  // late copy never shows a head that was already taken.
  reg head_seen;
  reg take;
  reg quiet;

  // one road every six cycles, the length of its beat train
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seen <= 1'b0;
      take <= 1'b0;
      quiet <= 1'b1;
    end else begin
      head_seen <= head_valid;
      take <= pop;
      quiet <= !pop && (phase[3:0] == 4'd0);
    end
  end

  assign pop = head_seen && enable && !commit_pending && (reserved < ENTRIES) && quiet && best_valid;
  assign head_take = take;

  assign dispatch_idle = (outstanding == 6'd0) && (phase == 21'd0);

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

  // written map of the road's slot, layers 1 to 10, registered in the hit
  // writer and valid from phase[2] until the next road's phase[2]
  wire [79:0] map;
  reg  [3:0]  map_road_slot;
  wire        map_clk;

  assign map_slot = road_slot;
  assign map = map_bits[87:8];

  ksf_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (phase[1]),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always @(posedge map_clk) begin
    map_road_slot <= road_slot;
  end

  // y group of the slot
  wire [2:0] y_group;

  ksf_feeder_ygroup u_ygroup (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (phase[4]),
    .map    ({map[63:56], map[55:48], map[31:24], map[23:16]}),
    .y_road (y_road),
    .group  (y_group)
  );

  // x road prediction, one layer a cycle, four cycles from issue to position
  wire [14:0] position;
  wire [2:0]  group;
  wire        lower;
  wire        upper;

  ksf_feeder_predict u_predict (
    .clk          (clk),
    .issue        (phase[5:0]),
    .x0           (road_x0),
    .tx           (road_tx),
    .layer_offset (layer_offset),
    .layer_zrel   (layer_zrel),
    .position     (position),
    .group        (group),
    .lower        (lower),
    .upper        (upper)
  );

  // reads of H1 to H5, macro Hj serving beat j. An x read starts when the
  // position of its first layer leaves the prediction, and the read of H5
  // takes its road a cycle earlier, before the map register moves on.
  wire [37:0] result_a [1:5];
  wire [37:0] result_b [1:5];

  ksf_feeder_xread u_read1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (phase[4]),
    .start     (phase[4]),
    .slot      (map_road_slot),
    .map       (map[15:0]),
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
    .start     (phase[5]),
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
    .load      (phase[6]),
    .start     (phase[6]),
    .slot      (map_road_slot),
    .map       (map[47:32]),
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
    .start     (phase[7]),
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
    .load      (phase[7]),
    .start     (phase[8]),
    .slot      (map_road_slot),
    .map       (map[79:64]),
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

  // seed of the road from cycle 6, and from cycle 12 to its last beat
  reg  [17:0] beat_x0;
  reg  [15:0] beat_tx;
  reg  [7:0]  beat_bx;
  reg  [3:0]  beat_slot;
  reg         beat_last;
  reg  [1:0]  beat_tile;
  reg  [2:0]  beat_y_group;
  reg  [17:0] out_x0;
  reg  [15:0] out_tx;
  reg  [7:0]  out_bx;
  reg  [3:0]  out_slot;
  reg         out_last;
  reg  [1:0]  out_tile;
  reg  [2:0]  out_y_group;
  wire        beat_clk;
  wire        out_seed_clk;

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

  ksf_clock_gate u_out_seed_gate (
    .clk         (clk),
    .enable      (phase[11]),
    .test_enable (scan_en),
    .gated_clk   (out_seed_clk)
  );

  always @(posedge out_seed_clk) begin
    out_x0 <= beat_x0;
    out_tx <= beat_tx;
    out_bx <= beat_bx;
    out_slot <= beat_slot;
    out_last <= beat_last;
    out_tile <= beat_tile;
    out_y_group <= beat_y_group;
  end

  // the last read of the road was sampled in cycle 14
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_release <= 1'b0;
      fd_release_slot <= 4'd0;
    end else begin
      fd_release <= phase[13] && out_last;
      fd_release_slot <= out_slot;
    end
  end

  // Beat j of the layers takes the results of macro Hj in cycle 13 + j,
  // converts drift time in the next two cycles, places the wires in the
  // second of them, and leaves one cycle later. The seed and init beat
  // leaves in cycle 16.
  wire [5:1] lane_beat;
  wire [5:1] place_beat;
  wire [5:1] out_beat;

  assign lane_beat = phase[17:13];
  assign place_beat = phase[19:15];
  assign out_beat = phase[20:16];

  reg  [37:0] lane0_result;
  reg  [37:0] lane1_result;
  reg  [37:0] lane0_next;
  reg  [37:0] lane1_next;
  integer     j;

  always @(*) begin
    lane0_next = 38'd0;
    lane1_next = 38'd0;
    for (j = 1; j <= 5; j = j + 1) begin
      lane0_next = lane0_next | (result_a[j] & {38{lane_beat[j]}});
      lane1_next = lane1_next | (result_b[j] & {38{lane_beat[j]}});
    end
  end

  always @(posedge clk) begin
    lane0_result <= lane0_next;
    lane1_result <= lane1_next;
  end

  // three times VDRIFT for the radix-4 rows, settled long before a road
  // follows a commit
  reg  [17:0] vdrift_three;

  always @(posedge clk) begin
    vdrift_three <= {2'b00, vdrift} + {1'b0, vdrift, 1'b0};
  end

  wire [7:0]  distance [0:3];
  wire [11:0] dt [0:3];

  assign dt[0] = lane0_result[11:0];
  assign dt[1] = lane0_result[30:19];
  assign dt[2] = lane1_result[11:0];
  assign dt[3] = lane1_result[30:19];

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : drift
      ksf_feeder_drift u_drift (
        .clk          (clk),
        .dt           (dt[c]),
        .vdrift       (vdrift),
        .vdrift_three (vdrift_three),
        .distance     (distance[c])
      );
    end
  endgenerate

  // wire positions of the beat's candidates
  reg  [17:0] offset0;
  reg  [17:0] offset1;

  always @(*) begin
    offset0 = 18'd0;
    offset1 = 18'd0;
    for (j = 1; j <= 5; j = j + 1) begin
      offset0 = offset0 | (layer_offset[18*(2*j-1) +: 18] & {18{place_beat[j]}});
      offset1 = offset1 | (layer_offset[18*(2*j) +: 18] & {18{place_beat[j]}});
    end
  end

  wire [6:0]  lane_fields [0:3];
  reg  [6:0]  placed_fields [0:3];
  reg  [17:0] candidate_position [0:3];
  reg         candidate_valid [0:3];

  assign lane_fields[0] = lane0_result[18:12];
  assign lane_fields[1] = lane0_result[37:31];
  assign lane_fields[2] = lane1_result[18:12];
  assign lane_fields[3] = lane1_result[37:31];

  generate
    for (c = 0; c < 4; c = c + 1) begin : place
      wire [17:0] offset;

      assign offset = (c < 2) ? offset0 : offset1;

      always @(posedge clk) begin
        placed_fields[c] <= lane_fields[c];
        candidate_valid[c] <= placed_fields[c][6];
        candidate_position[c] <= offset + {5'd0, placed_fields[c][5:0], 7'd0};
      end
    end
  endgenerate

  // layer constants of the beat that leaves
  reg  [15:0] dz0;
  reg  [15:0] dz1;
  reg  [15:0] dz20;
  reg  [15:0] dz21;
  reg  [15:0] var0;
  reg  [15:0] var1;
  reg  [11:0] cut0;
  reg  [11:0] cut1;

  always @(*) begin
    dz0 = 16'd0;
    dz1 = 16'd0;
    dz20 = 16'd0;
    dz21 = 16'd0;
    var0 = 16'd0;
    var1 = 16'd0;
    cut0 = 12'd0;
    cut1 = 12'd0;
    for (j = 1; j <= 5; j = j + 1) begin
      dz0 = dz0 | (layer_dz[16*(2*j-1) +: 16] & {16{out_beat[j]}});
      dz1 = dz1 | (layer_dz[16*(2*j) +: 16] & {16{out_beat[j]}});
      dz20 = dz20 | (layer_dz2[16*(2*j-1) +: 16] & {16{out_beat[j]}});
      dz21 = dz21 | (layer_dz2[16*(2*j) +: 16] & {16{out_beat[j]}});
      var0 = var0 | (layer_var[16*(2*j-1) +: 16] & {16{out_beat[j]}});
      var1 = var1 | (layer_var[16*(2*j) +: 16] & {16{out_beat[j]}});
      cut0 = cut0 | (layer_cut[12*(2*j-1) +: 12] & {12{out_beat[j]}});
      cut1 = cut1 | (layer_cut[12*(2*j) +: 12] & {12{out_beat[j]}});
    end
  end

  // candidates of the beat, all zero when not valid
  wire [26:0] candidate [0:3];

  generate
    for (c = 0; c < 4; c = c + 1) begin : lane_candidate
      assign candidate[c] = candidate_valid[c] ? {distance[c], candidate_position[c], 1'b1} : 27'd0;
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

  assign beat0 = phase[15];
  assign layer_beat = (out_beat != 5'd0);
  assign y_view = out_beat[2] || out_beat[4];
  assign hop = beat0 ? out_tile : out_hop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_hop <= 2'd0;
    end else if (beat0) begin
      out_hop <= out_tile;
    end
  end

  // beat j carries layers 2j-1 and 2j
  assign beat_number = {out_beat[4] | out_beat[5], out_beat[2] | out_beat[3], out_beat[1] | out_beat[3] | out_beat[5]};
  assign index1 = {beat_number, 1'b0};
  assign index0 = index1 - 4'd1;

  assign y_sum = {y0[17], y0} + {6'd0, out_y_group, 10'd0};
  assign y_init = (y_sum[18:17] == 2'b01) ? 18'h1FFFF : y_sum[17:0];

  assign seed_lane = {32'd0, seed_c11x, seed_c01x, seed_c00x, out_bx, out_tx, out_x0, 4'd0, hop};
  assign init_lane = {24'd0, min_hits, chi2_max, seed_c11y, seed_c01y, seed_c00y, ty0, y_init, 4'd11, hop};
  assign layer_lane0 = {7'd0, cut0, var0, dz20, dz0, candidate[1], candidate[0], y_view, index0, hop};
  assign layer_lane1 = {7'd0, cut1, var1, dz21, dz1, candidate[3], candidate[2], y_view, index1, hop};

  // Beat registers beside the lane logic, then the chain output registers,
  // which the placer can take towards tile 0 so that neither side of the
  // long route carries logic.
  reg         beat_valid;
  reg [255:0] beat_data;
  wire        beat_data_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      down_valid <= 2'b00;
    end else begin
      beat_valid <= beat0 || layer_beat;
      down_valid <= {2{beat_valid}};
    end
  end

  ksf_clock_gate u_beat_data_gate (
    .clk         (clk),
    .enable      (beat0 || layer_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_data_clk)
  );

  always @(posedge beat_data_clk) begin
    if (beat0) begin
      beat_data <= {init_lane, seed_lane};
    end else begin
      beat_data <= {layer_lane1, layer_lane0};
    end
  end

  always @(posedge clk) begin
    down_data <= beat_data;
  end

endmodule
