module ksf_apb_regs (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         link_rst_n,
  input  wire         scan_en,

  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [11:0]  apb_addr,
  input  wire [31:0]  apb_wdata,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr,

  input  wire [1:0]   cnt_hit_drop,
  input  wire [1:0]   cnt_missing_end,
  input  wire [1:0]   cnt_illegal,
  input  wire         cnt_seed,
  input  wire         cnt_track,
  input  wire         cnt_drop,
  input  wire         dispatch_idle,
  input  wire [3:0]   tiles_seen,

  output wire         enable,
  output wire         commit_pending,
  output wire [3:0]   tile_off,
  output wire [17:0]  window,
  output wire [15:0]  inv_lever,
  output wire [15:0]  vdrift,
  output wire [2:0]   y_road,
  output wire [17:0]  y0,
  output wire [15:0]  ty0,
  output wire [15:0]  seed_c00x,
  output wire [15:0]  seed_c01x,
  output wire [15:0]  seed_c11x,
  output wire [15:0]  seed_c00y,
  output wire [15:0]  seed_c01y,
  output wire [15:0]  seed_c11y,
  output wire [11:0]  chi2_max,
  output wire [3:0]   min_hits,
  output wire [215:0] layer_offset,
  output wire [191:0] layer_zrel,
  output wire [191:0] layer_dz,
  output wire [191:0] layer_dz2,
  output wire [191:0] layer_var,
  output wire [143:0] layer_cut,
  output wire [143:0] layer_t0
);

  wire        req;
  wire        ack_n;
  wire        held_write;
  wire [11:0] held_addr;
  wire [31:0] held_wdata;
  wire [31:0] read_data;
  wire        read_err;
  wire        access;
  wire        access_write;
  wire [11:0] access_addr;
  wire [17:0] access_wdata;
  wire [31:0] file_data;
  wire        file_err;

  ksf_apb_slave u_slave (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (scan_en),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .ack_n      (ack_n),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .read_data  (read_data),
    .read_err   (read_err)
  );

  ksf_reg_port u_port (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata[17:0]),
    .file_data    (file_data),
    .file_err     (file_err),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack_n        (ack_n),
    .read_data    (read_data),
    .read_err     (read_err)
  );

  ksf_reg_file u_file (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_data       (file_data),
    .read_err        (file_err),
    .cnt_hit_drop    (cnt_hit_drop),
    .cnt_missing_end (cnt_missing_end),
    .cnt_illegal     (cnt_illegal),
    .cnt_seed        (cnt_seed),
    .cnt_track       (cnt_track),
    .cnt_drop        (cnt_drop),
    .dispatch_idle   (dispatch_idle),
    .tiles_seen      (tiles_seen),
    .enable          (enable),
    .commit_pending  (commit_pending),
    .tile_off        (tile_off),
    .window          (window),
    .inv_lever       (inv_lever),
    .vdrift          (vdrift),
    .y_road          (y_road),
    .y0              (y0),
    .ty0             (ty0),
    .seed_c00x       (seed_c00x),
    .seed_c01x       (seed_c01x),
    .seed_c11x       (seed_c11x),
    .seed_c00y       (seed_c00y),
    .seed_c01y       (seed_c01y),
    .seed_c11y       (seed_c11y),
    .chi2_max        (chi2_max),
    .min_hits        (min_hits),
    .layer_offset    (layer_offset),
    .layer_zrel      (layer_zrel),
    .layer_dz        (layer_dz),
    .layer_dz2       (layer_dz2),
    .layer_var       (layer_var),
    .layer_cut       (layer_cut),
    .layer_t0        (layer_t0)
  );

endmodule
