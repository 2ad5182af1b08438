module ksf_tile #(
  parameter MULTS = 6
) (
  input  wire                                   core_clk,
  input  wire                                   core_rst_n,
  input  wire                                   test_mode,
  input  wire                                   scan_en,
  input  wire [5:0]                             scan_in,
  output wire [5:0]                             scan_out,

  input  wire [((MULTS > 8) ? 3 : 2)-1:0]       down_in_valid,
  input  wire [128*((MULTS > 8) ? 3 : 2)-1:0]   down_in_data,
  output wire [((MULTS > 8) ? 3 : 2)-1:0]       down_out_valid,
  output wire [128*((MULTS > 8) ? 3 : 2)-1:0]   down_out_data,

  input  wire                                   up_in_valid,
  input  wire                                   up_in_kind,
  input  wire [1:0]                             up_in_hop,
  input  wire [3:0]                             up_in_free,
  input  wire [3:0]                             up_in_ready,
  input  wire [95:0]                            up_in_data,
  output wire                                   up_out_valid,
  output wire                                   up_out_kind,
  output wire [1:0]                             up_out_hop,
  output wire [3:0]                             up_out_free,
  output wire [3:0]                             up_out_ready,
  output wire [95:0]                            up_out_data
);

  localparam LANES = (MULTS > 8) ? 3 : 2;
  localparam II = (MULTS > 8) ? 2 : (MULTS > 6) ? 3 : 4;
  localparam SLOTS = 12 / II;
  localparam NBUF = SLOTS + 2;

  // scan chains are stitched after synthesis
  assign scan_out = 6'd0;

  wire rst_n;

  ksf_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  wire [LANES-1:0]     take_valid;
  wire [128*LANES-1:0] take_data;
  wire                 own_free;
  wire                 rec_valid;
  wire                 rec_kind;
  wire [95:0]          rec_data;
  wire                 rec_ready;

  ksf_tile_link #(
    .LANES (LANES)
  ) u_link (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .down_in_valid  (down_in_valid),
    .down_in_data   (down_in_data),
    .down_out_valid (down_out_valid),
    .down_out_data  (down_out_data),
    .take_valid     (take_valid),
    .take_data      (take_data),
    .up_in_valid    (up_in_valid),
    .up_in_kind     (up_in_kind),
    .up_in_hop      (up_in_hop),
    .up_in_free     (up_in_free),
    .up_in_ready    (up_in_ready),
    .up_in_data     (up_in_data),
    .up_out_valid   (up_out_valid),
    .up_out_kind    (up_out_kind),
    .up_out_hop     (up_out_hop),
    .up_out_free    (up_out_free),
    .up_out_ready   (up_out_ready),
    .up_out_data    (up_out_data),
    .own_free       (own_free),
    .rec_valid      (rec_valid),
    .rec_kind       (rec_kind),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready)
  );

  wire         road_ready;
  wire [2:0]   road_head;
  wire [89:0]  road_seed;
  wire [97:0]  road_init;
  wire         road_take;
  wire         rd_en;
  wire [2:0]   rd_id;
  wire [3:0]   rd_layer;
  wire [2:0]   rd_next_id;
  wire [3:0]   rd_next_layer;
  wire [114:0] rd_data;

  ksf_road_buffer #(
    .LANES (LANES),
    .NBUF  (NBUF)
  ) u_road_buffer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .take_valid    (take_valid),
    .take_data     (take_data),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (road_take),
    .rd_en         (rd_en),
    .rd_id         (rd_id),
    .rd_layer      (rd_layer),
    .rd_next_id    (rd_next_id),
    .rd_next_layer (rd_next_layer),
    .rd_data       (rd_data),
    .own_free      (own_free)
  );

  ksf_kf_pipe #(
    .MULTS (MULTS)
  ) u_kf_pipe (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (road_take),
    .rd_en         (rd_en),
    .rd_id         (rd_id),
    .rd_layer      (rd_layer),
    .rd_next_id    (rd_next_id),
    .rd_next_layer (rd_next_layer),
    .rd_data       (rd_data),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

endmodule
