module ksf_reg_file (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         access,
  input  wire         access_write,
  input  wire [11:0]  access_addr,
  input  wire [17:0]  access_wdata,
  output reg  [31:0]  read_data,
  output reg          read_err,

  input  wire [1:0]   cnt_hit_drop,
  input  wire [1:0]   cnt_missing_end,
  input  wire [1:0]   cnt_illegal,
  input  wire         cnt_seed,
  input  wire         cnt_track,
  input  wire         cnt_drop,
  input  wire         dispatch_idle,
  input  wire [3:0]   tiles_seen,

  output reg          enable,
  output reg          commit_pending,
  output wire [3:0]   tile_off,
  output reg  [17:0]  window,
  output reg  [15:0]  inv_lever,
  output reg  [15:0]  vdrift,
  output reg  [2:0]   y_road,
  output reg  [17:0]  y0,
  output reg  [15:0]  ty0,
  output reg  [15:0]  seed_c00x,
  output reg  [15:0]  seed_c01x,
  output reg  [15:0]  seed_c11x,
  output reg  [15:0]  seed_c00y,
  output reg  [15:0]  seed_c01y,
  output reg  [15:0]  seed_c11y,
  output reg  [11:0]  chi2_max,
  output reg  [3:0]   min_hits,
  output wire [215:0] layer_offset,
  output wire [191:0] layer_zrel,
  output wire [191:0] layer_dz,
  output wire [191:0] layer_dz2,
  output wire [191:0] layer_var,
  output wire [143:0] layer_cut,
  output wire [143:0] layer_t0
);

  localparam [31:0] ID_VALUE = 32'h4B534601;

  // address decode
  wire [9:0] word;
  wire       aligned;
  wire       layer_space;
  wire [4:0] layer_row;
  wire [3:0] layer;
  wire [2:0] field;
  wire       layer_hit;
  wire       write_access;

  assign word = access_addr[11:2];
  assign aligned = (access_addr[1:0] == 2'b00);
  assign layer_space = (access_addr[11:8] == 4'h1) || (access_addr[11:7] == 5'b00100);
  assign layer_row = access_addr[9:5] - 5'd8;
  assign layer = layer_row[3:0];
  assign field = access_addr[4:2];
  assign layer_hit = layer_space && (field != 3'd7);
  assign write_access = access && access_write && aligned;

  reg global_hit;

  always @(*) begin
    case (word)
      10'd0, 10'd1, 10'd2, 10'd3,
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9,
      10'd16, 10'd17, 10'd18, 10'd19, 10'd20, 10'd21, 10'd22,
      10'd23, 10'd24, 10'd25, 10'd26, 10'd27, 10'd28, 10'd29: global_hit = 1'b1;
      default: global_hit = 1'b0;
    endcase
  end

  wire access_err;

  assign access_err = !aligned || !(global_hit || layer_hit);

  // staged global registers
  wire [17:0] staged_window;
  wire [15:0] staged_inv_lever;
  wire [15:0] staged_vdrift;
  wire [2:0]  staged_y_road;
  wire [17:0] staged_y0;
  wire [15:0] staged_ty0;
  wire [15:0] staged_c00x;
  wire [15:0] staged_c01x;
  wire [15:0] staged_c11x;
  wire [15:0] staged_c00y;
  wire [15:0] staged_c01y;
  wire [15:0] staged_c11y;
  wire [11:0] staged_chi2_max;
  wire [3:0]  staged_min_hits;

  ksf_reg_bank #(.WIDTH(18)) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd16),
    .d       (access_wdata[17:0]),
    .q       (staged_window)
  );

  ksf_reg_bank #(.WIDTH(16)) u_inv_lever (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd17),
    .d       (access_wdata[15:0]),
    .q       (staged_inv_lever)
  );

  ksf_reg_bank #(.WIDTH(16)) u_vdrift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd18),
    .d       (access_wdata[15:0]),
    .q       (staged_vdrift)
  );

  ksf_reg_bank #(.WIDTH(3)) u_y_road (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd19),
    .d       (access_wdata[2:0]),
    .q       (staged_y_road)
  );

  ksf_reg_bank #(.WIDTH(18)) u_y0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd20),
    .d       (access_wdata[17:0]),
    .q       (staged_y0)
  );

  ksf_reg_bank #(.WIDTH(16)) u_ty0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd21),
    .d       (access_wdata[15:0]),
    .q       (staged_ty0)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c00x (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd22),
    .d       (access_wdata[15:0]),
    .q       (staged_c00x)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c01x (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd23),
    .d       (access_wdata[15:0]),
    .q       (staged_c01x)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c11x (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd24),
    .d       (access_wdata[15:0]),
    .q       (staged_c11x)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c00y (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd25),
    .d       (access_wdata[15:0]),
    .q       (staged_c00y)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c01y (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd26),
    .d       (access_wdata[15:0]),
    .q       (staged_c01y)
  );

  ksf_reg_bank #(.WIDTH(16)) u_c11y (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd27),
    .d       (access_wdata[15:0]),
    .q       (staged_c11y)
  );

  ksf_reg_bank #(.WIDTH(12)) u_chi2_max (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd28),
    .d       (access_wdata[11:0]),
    .q       (staged_chi2_max)
  );

  ksf_reg_bank #(.WIDTH(4)) u_min_hits (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd29),
    .d       (access_wdata[3:0]),
    .q       (staged_min_hits)
  );

  // staged layer registers
  wire [215:0] staged_offset;
  wire [191:0] staged_zrel;
  wire [191:0] staged_dz;
  wire [191:0] staged_dz2;
  wire [191:0] staged_var;
  wire [143:0] staged_cut;
  wire [143:0] staged_t0;

  genvar k;

  generate
    for (k = 0; k < 12; k = k + 1) begin : staged_layer
      wire layer_write;

      assign layer_write = write_access && layer_hit && (layer_row == k);

      ksf_reg_bank #(.WIDTH(18)) u_offset (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd0),
        .d       (access_wdata[17:0]),
        .q       (staged_offset[18*k +: 18])
      );

      ksf_reg_bank #(.WIDTH(16)) u_zrel (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd1),
        .d       (access_wdata[15:0]),
        .q       (staged_zrel[16*k +: 16])
      );

      ksf_reg_bank #(.WIDTH(16)) u_dz (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd2),
        .d       (access_wdata[15:0]),
        .q       (staged_dz[16*k +: 16])
      );

      ksf_reg_bank #(.WIDTH(16)) u_dz2 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd3),
        .d       (access_wdata[15:0]),
        .q       (staged_dz2[16*k +: 16])
      );

      ksf_reg_bank #(.WIDTH(16)) u_var (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd4),
        .d       (access_wdata[15:0]),
        .q       (staged_var[16*k +: 16])
      );

      ksf_reg_bank #(.WIDTH(12)) u_cut (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd5),
        .d       (access_wdata[11:0]),
        .q       (staged_cut[12*k +: 12])
      );

      ksf_reg_bank #(.WIDTH(12)) u_t0 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (layer_write && field == 3'd6),
        .d       (access_wdata[11:0]),
        .q       (staged_t0[12*k +: 12])
      );
    end
  endgenerate

  // control and commit
  wire ctrl_write;
  wire commit_now;

  assign ctrl_write = write_access && word == 10'd1;
  assign commit_now = commit_pending && dispatch_idle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= access_wdata[0];
      end
      if (ctrl_write && access_wdata[1]) begin
        commit_pending <= 1'b1;
      end else if (commit_now) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // tiles out of dispatch, written directly
  ksf_reg_bank #(.WIDTH(4)) u_tile_off (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_access && word == 10'd3),
    .d       (access_wdata[3:0]),
    .q       (tile_off)
  );

  // active copy, loaded from every staged register at once
  wire commit_clk;

  ksf_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_now),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 18'd0;
      inv_lever <= 16'd0;
      vdrift <= 16'd0;
      y_road <= 3'd0;
      y0 <= 18'd0;
      ty0 <= 16'd0;
      seed_c00x <= 16'd0;
      seed_c01x <= 16'd0;
      seed_c11x <= 16'd0;
      seed_c00y <= 16'd0;
      seed_c01y <= 16'd0;
      seed_c11y <= 16'd0;
      chi2_max <= 12'd0;
      min_hits <= 4'd0;
    end else begin
      window <= staged_window;
      inv_lever <= staged_inv_lever;
      vdrift <= staged_vdrift;
      y_road <= staged_y_road;
      y0 <= staged_y0;
      ty0 <= staged_ty0;
      seed_c00x <= staged_c00x;
      seed_c01x <= staged_c01x;
      seed_c11x <= staged_c11x;
      seed_c00y <= staged_c00y;
      seed_c01y <= staged_c01y;
      seed_c11y <= staged_c11y;
      chi2_max <= staged_chi2_max;
      min_hits <= staged_min_hits;
    end
  end

  // only OFFSET is used on the seed layers 0 and 11
  generate
    for (k = 0; k < 12; k = k + 1) begin : active_layer
      reg [17:0] offset;

      always @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
          offset <= 18'd0;
        end else begin
          offset <= staged_offset[18*k +: 18];
        end
      end

      assign layer_offset[18*k +: 18] = offset;

      if (k >= 1 && k <= 10) begin : followed
        reg [15:0] zrel;
        reg [15:0] dz;
        reg [15:0] dz2;
        reg [15:0] variance;
        reg [11:0] cut;
        reg [11:0] t0;

        always @(posedge commit_clk or negedge rst_n) begin
          if (!rst_n) begin
            zrel <= 16'd0;
            dz <= 16'd0;
            dz2 <= 16'd0;
            variance <= 16'd0;
            cut <= 12'd0;
            t0 <= 12'd0;
          end else begin
            zrel <= staged_zrel[16*k +: 16];
            dz <= staged_dz[16*k +: 16];
            dz2 <= staged_dz2[16*k +: 16];
            variance <= staged_var[16*k +: 16];
            cut <= staged_cut[12*k +: 12];
            t0 <= staged_t0[12*k +: 12];
          end
        end

        assign layer_zrel[16*k +: 16] = zrel;
        assign layer_dz[16*k +: 16] = dz;
        assign layer_dz2[16*k +: 16] = dz2;
        assign layer_var[16*k +: 16] = variance;
        assign layer_cut[12*k +: 12] = cut;
        assign layer_t0[12*k +: 12] = t0;
      end else begin : seed_layer
        assign layer_zrel[16*k +: 16] = 16'd0;
        assign layer_dz[16*k +: 16] = 16'd0;
        assign layer_dz2[16*k +: 16] = 16'd0;
        assign layer_var[16*k +: 16] = 16'd0;
        assign layer_cut[12*k +: 12] = 12'd0;
        assign layer_t0[12*k +: 12] = 12'd0;
      end
    end
  endgenerate

  // counters
  wire [15:0] count_hit_drops;
  wire [15:0] count_missing_end;
  wire [15:0] count_illegal;
  wire [15:0] count_seeds;
  wire [15:0] count_tracks;
  wire [15:0] count_drops;

  ksf_reg_counter #(.SATURATE(1)) u_hit_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (cnt_hit_drop),
    .count     (count_hit_drops)
  );

  ksf_reg_counter #(.SATURATE(1)) u_missing_end (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (cnt_missing_end),
    .count     (count_missing_end)
  );

  ksf_reg_counter #(.SATURATE(1)) u_illegal (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (cnt_illegal),
    .count     (count_illegal)
  );

  ksf_reg_counter #(.SATURATE(0)) u_seeds (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, cnt_seed}),
    .count     (count_seeds)
  );

  ksf_reg_counter #(.SATURATE(0)) u_tracks (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, cnt_track}),
    .count     (count_tracks)
  );

  ksf_reg_counter #(.SATURATE(0)) u_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, cnt_drop}),
    .count     (count_drops)
  );

  // The read decode is registered at the access, and the multiplexer runs in
  // the two cycles after it from one-hot selects. A layer register has a select
  // of its own for each field, so that no select drives more than one register's
  // bits: a field select shared by the twelve layers drove about 200 gates,
  // and the read path missed by 1.18 ns after routing in run T3.
  reg [83:0] read_cell;
  reg [29:0] read_word;
  integer    i;

  generate
    for (k = 0; k < 30; k = k + 1) begin : read_select
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_word[k] <= 1'b0;
        end else if (access) begin
          read_word[k] <= !access_err && !access_write && !layer_space && (word == k);
        end
      end
    end

    for (k = 0; k < 84; k = k + 1) begin : cell_select
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_cell[k] <= 1'b0;
        end else if (access) begin
          read_cell[k] <= !access_err && !access_write && layer_space && (layer == k / 7) && (field == k % 7);
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_err <= 1'b0;
    end else if (access) begin
      read_err <= access_err;
    end
  end

  // read multiplexer, first level
  wire [31:0] global_values [0:29];
  wire [31:0] layer_values [0:11];

  assign global_values[0] = ID_VALUE;
  assign global_values[1] = {30'd0, commit_pending, enable};
  assign global_values[2] = {26'd0, tiles_seen, dispatch_idle, commit_pending};
  assign global_values[3] = {28'd0, tile_off};
  assign global_values[4] = {16'd0, count_hit_drops};
  assign global_values[5] = {16'd0, count_missing_end};
  assign global_values[6] = {16'd0, count_illegal};
  assign global_values[7] = {16'd0, count_seeds};
  assign global_values[8] = {16'd0, count_tracks};
  assign global_values[9] = {16'd0, count_drops};
  assign global_values[10] = 32'd0;
  assign global_values[11] = 32'd0;
  assign global_values[12] = 32'd0;
  assign global_values[13] = 32'd0;
  assign global_values[14] = 32'd0;
  assign global_values[15] = 32'd0;
  assign global_values[16] = {14'd0, staged_window};
  assign global_values[17] = {16'd0, staged_inv_lever};
  assign global_values[18] = {16'd0, staged_vdrift};
  assign global_values[19] = {29'd0, staged_y_road};
  assign global_values[20] = {14'd0, staged_y0};
  assign global_values[21] = {16'd0, staged_ty0};
  assign global_values[22] = {16'd0, staged_c00x};
  assign global_values[23] = {16'd0, staged_c01x};
  assign global_values[24] = {16'd0, staged_c11x};
  assign global_values[25] = {16'd0, staged_c00y};
  assign global_values[26] = {16'd0, staged_c01y};
  assign global_values[27] = {16'd0, staged_c11y};
  assign global_values[28] = {20'd0, staged_chi2_max};
  assign global_values[29] = {28'd0, staged_min_hits};

  generate
    for (k = 0; k < 12; k = k + 1) begin : layer_value
      assign layer_values[k] = ({14'd0, staged_offset[18*k +: 18]} & {32{read_cell[7*k]}})
                             | ({16'd0, staged_zrel[16*k +: 16]} & {32{read_cell[7*k+1]}})
                             | ({16'd0, staged_dz[16*k +: 16]} & {32{read_cell[7*k+2]}})
                             | ({16'd0, staged_dz2[16*k +: 16]} & {32{read_cell[7*k+3]}})
                             | ({16'd0, staged_var[16*k +: 16]} & {32{read_cell[7*k+4]}})
                             | ({20'd0, staged_cut[12*k +: 12]} & {32{read_cell[7*k+5]}})
                             | ({20'd0, staged_t0[12*k +: 12]} & {32{read_cell[7*k+6]}});
    end
  endgenerate

  // global words 1 to 9, 16 to 22 and 23 to 29
  reg [31:0] global_group0;
  reg [31:0] global_group1;
  reg [31:0] global_group2;

  always @(*) begin
    global_group0 = 32'd0;
    global_group1 = 32'd0;
    global_group2 = 32'd0;
    for (i = 1; i < 10; i = i + 1) begin
      global_group0 = global_group0 | (global_values[i] & {32{read_word[i]}});
    end
    for (i = 16; i < 23; i = i + 1) begin
      global_group1 = global_group1 | (global_values[i] & {32{read_word[i]}});
    end
    for (i = 23; i < 30; i = i + 1) begin
      global_group2 = global_group2 | (global_values[i] & {32{read_word[i]}});
    end
  end

  // The staged registers are spread over the die, and one cycle did not cover
  // the whole OR tree (-0.84 ns after routing in run T4), so each layer and
  // each group of global words is registered here and the read takes one more
  // cycle. The ID word keeps only its select, to hold no constant register.
  reg          read_load;
  reg          read_id;
  wire [15:0]  global_part0;
  wire [17:0]  global_part1;
  wire [15:0]  global_part2;
  wire [215:0] layer_part;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
      read_id <= 1'b0;
    end else begin
      read_load <= access;
      if (read_load) begin
        read_id <= read_word[0];
      end
    end
  end

  ksf_reg_bank #(.WIDTH(16)) u_global_part0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_load),
    .d       (global_group0[15:0]),
    .q       (global_part0)
  );

  ksf_reg_bank #(.WIDTH(18)) u_global_part1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_load),
    .d       (global_group1[17:0]),
    .q       (global_part1)
  );

  ksf_reg_bank #(.WIDTH(16)) u_global_part2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (read_load),
    .d       (global_group2[15:0]),
    .q       (global_part2)
  );

  generate
    for (k = 0; k < 12; k = k + 1) begin : layer_part_bank
      ksf_reg_bank #(.WIDTH(18)) u_part (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (read_load),
        .d       (layer_values[k][17:0]),
        .q       (layer_part[18*k +: 18])
      );
    end
  endgenerate

  // read multiplexer, second level
  always @(*) begin
    read_data = (ID_VALUE & {32{read_id}}) | {16'd0, global_part0} | {14'd0, global_part1} | {16'd0, global_part2};
    for (i = 0; i < 12; i = i + 1) begin
      read_data = read_data | {14'd0, layer_part[18*i +: 18]};
    end
  end

endmodule
