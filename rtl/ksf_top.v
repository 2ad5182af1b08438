module ksf_top (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_sel,
  input  wire        apb_enable,
  input  wire        apb_write,
  input  wire [11:0] apb_addr,
  input  wire [31:0] apb_wdata,
  output wire [31:0] apb_rdata,
  output wire        apb_ready,
  output wire        apb_slverr,
  input  wire        hit_valid,
  output wire        hit_ready,
  input  wire [63:0] hit_data,
  output wire        trk_valid,
  input  wire        trk_ready,
  output wire [95:0] trk_data,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [33:0] scan_in,
  output wire [33:0] scan_out
);

  // the top does not override the tile's MULTS, so this copy must equal the tile's default
  localparam MULTS = 6;

  // road buffers per tile (SLOTS + 2) and collector entries (four tiles' worth)
  localparam [3:0] NBUF = (MULTS == 6) ? 4'd5 : ((MULTS == 8) ? 4'd6 : 4'd8);
  localparam [5:0] ENTRIES = {NBUF, 2'b00};

  // resets
  wire core_rst_sync_n;
  wire apb_rst_sync_n;
  wire link_rst_sync_n;

  ksf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // the slave is also held in reset with the core, so apb_ready stays low from the core reset's assertion
  ksf_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // The slave's side of the register handshake is reset with the core alone,
  // so that an APB reset never drops a request that the core may still take.
  ksf_reset_sync u_link_reset (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_sync_n)
  );

  // registers
  wire [1:0]   cnt_hit_drop;
  wire [1:0]   cnt_missing_end;
  wire [1:0]   cnt_illegal;
  wire         cnt_seed;
  wire         cnt_track;
  wire         cnt_drop;
  wire         dispatch_idle;
  wire [3:0]   tiles_seen;
  wire         enable;
  wire         commit_pending;
  wire [3:0]   tile_off;
  wire [17:0]  window;
  wire [15:0]  inv_lever;
  wire [15:0]  vdrift;
  wire [2:0]   y_road;
  wire [17:0]  y0;
  wire [15:0]  ty0;
  wire [15:0]  seed_c00x;
  wire [15:0]  seed_c01x;
  wire [15:0]  seed_c11x;
  wire [15:0]  seed_c00y;
  wire [15:0]  seed_c01y;
  wire [15:0]  seed_c11y;
  wire [11:0]  chi2_max;
  wire [3:0]   min_hits;
  wire [215:0] layer_offset;
  wire [191:0] layer_zrel;
  wire [191:0] layer_dz;
  wire [191:0] layer_dz2;
  wire [191:0] layer_var;
  wire [143:0] layer_cut;
  wire [143:0] layer_t0;

  ksf_apb_regs u_apb_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_sync_n),
    .link_rst_n      (link_rst_sync_n),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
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

  // hit writer
  wire [15:0]  slot_closed;
  wire         sf_take;
  wire [3:0]   sf_slot;
  wire [15:0]  sf_map;
  wire         sf_release;
  wire [3:0]   sf_release_slot;
  wire         fd_release;
  wire [3:0]   fd_release_slot;
  wire [3:0]   map_slot;
  wire [95:0]  map_bits;
  wire [127:0] slot_bx;
  wire [5:0]   h_a_en;
  wire [47:0]  h_a_addr;
  wire [191:0] h_a_wdata;
  wire [191:0] h_a_mask;

  ksf_hit_writer u_hit_writer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .slot_closed     (slot_closed),
    .sf_take         (sf_take),
    .sf_slot         (sf_slot),
    .sf_map          (sf_map),
    .sf_release      (sf_release),
    .sf_release_slot (sf_release_slot),
    .fd_release      (fd_release),
    .fd_release_slot (fd_release_slot),
    .map_slot        (map_slot),
    .map_bits        (map_bits),
    .slot_bx         (slot_bx),
    .cnt_hit_drop    (cnt_hit_drop),
    .cnt_missing_end (cnt_missing_end),
    .cnt_illegal     (cnt_illegal),
    .h_a_en          (h_a_en),
    .h_a_addr        (h_a_addr),
    .h_a_wdata       (h_a_wdata),
    .h_a_mask        (h_a_mask)
  );

  // hit store, port B of H0 to the seed former and of H1 to H5 to the feeder
  wire         h0_b_en;
  wire [7:0]   h0_b_addr;
  wire [31:0]  h0_b_rdata;
  wire [4:0]   h_b_en;
  wire [39:0]  h_b_addr;
  wire [159:0] h_b_rdata;

  ksf_sram_2p u_hit0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[0]),
    .a_addr  (h_a_addr[7:0]),
    .a_wdata (h_a_wdata[31:0]),
    .a_mask  (h_a_mask[31:0]),
    .b_en    (h0_b_en),
    .b_addr  (h0_b_addr),
    .b_rdata (h0_b_rdata)
  );

  ksf_sram_2p u_hit1 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[1]),
    .a_addr  (h_a_addr[15:8]),
    .a_wdata (h_a_wdata[63:32]),
    .a_mask  (h_a_mask[63:32]),
    .b_en    (h_b_en[0]),
    .b_addr  (h_b_addr[7:0]),
    .b_rdata (h_b_rdata[31:0])
  );

  ksf_sram_2p u_hit2 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[2]),
    .a_addr  (h_a_addr[23:16]),
    .a_wdata (h_a_wdata[95:64]),
    .a_mask  (h_a_mask[95:64]),
    .b_en    (h_b_en[1]),
    .b_addr  (h_b_addr[15:8]),
    .b_rdata (h_b_rdata[63:32])
  );

  ksf_sram_2p u_hit3 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[3]),
    .a_addr  (h_a_addr[31:24]),
    .a_wdata (h_a_wdata[127:96]),
    .a_mask  (h_a_mask[127:96]),
    .b_en    (h_b_en[2]),
    .b_addr  (h_b_addr[23:16]),
    .b_rdata (h_b_rdata[95:64])
  );

  ksf_sram_2p u_hit4 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[4]),
    .a_addr  (h_a_addr[39:32]),
    .a_wdata (h_a_wdata[159:128]),
    .a_mask  (h_a_mask[159:128]),
    .b_en    (h_b_en[3]),
    .b_addr  (h_b_addr[31:24]),
    .b_rdata (h_b_rdata[127:96])
  );

  ksf_sram_2p u_hit5 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .a_en    (h_a_en[5]),
    .a_addr  (h_a_addr[47:40]),
    .a_wdata (h_a_wdata[191:160]),
    .a_mask  (h_a_mask[191:160]),
    .b_en    (h_b_en[4]),
    .b_addr  (h_b_addr[39:32]),
    .b_rdata (h_b_rdata[159:128])
  );

  // seeds
  wire [8:0]  queue_level;
  wire        push_valid;
  wire [63:0] push_data;
  wire        head_valid;
  wire [63:0] head_data;
  wire        head_take;

  ksf_seed_former u_seed_former (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .offset_0        (layer_offset[17:0]),
    .offset_11       (layer_offset[215:198]),
    .window          (window),
    .inv_lever       (inv_lever),
    .slot_closed     (slot_closed),
    .sf_take         (sf_take),
    .sf_slot         (sf_slot),
    .sf_map          (sf_map),
    .slot_bx         (slot_bx),
    .sf_release      (sf_release),
    .sf_release_slot (sf_release_slot),
    .h0_b_en         (h0_b_en),
    .h0_b_addr       (h0_b_addr),
    .h0_b_rdata      (h0_b_rdata),
    .queue_level     (queue_level),
    .push_valid      (push_valid),
    .push_data       (push_data)
  );

  ksf_seed_queue u_seed_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .level      (queue_level),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .cnt_seed   (cnt_seed)
  );

  // feeder and collector at the head of the chain
  wire [3:0]   tile_free;
  wire [3:0]   tile_ready;
  wire         record_seen;
  wire         free_drop;
  wire         free_track;
  wire [1:0]   chain_valid [0:4];
  wire [255:0] chain_data [0:4];
  wire         up_valid [0:4];
  wire         up_kind [0:4];
  wire [1:0]   up_hop [0:4];
  wire [3:0]   up_free [0:4];
  wire [3:0]   up_ready [0:4];
  wire [95:0]  up_data [0:4];

  ksf_feeder #(
    .NBUF    (NBUF),
    .ENTRIES (ENTRIES)
  ) u_feeder (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .commit_pending  (commit_pending),
    .tile_off        (tile_off),
    .dispatch_idle   (dispatch_idle),
    .tiles_seen      (tiles_seen),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .map_slot        (map_slot),
    .map_bits        (map_bits),
    .fd_release      (fd_release),
    .fd_release_slot (fd_release_slot),
    .h_b_en          (h_b_en),
    .h_b_addr        (h_b_addr),
    .h_b_rdata       (h_b_rdata),
    .tile_free       (tile_free),
    .tile_ready      (tile_ready),
    .record_seen     (record_seen),
    .free_drop       (free_drop),
    .free_track      (free_track),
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
    .layer_t0        (layer_t0),
    .down_valid      (chain_valid[0]),
    .down_data       (chain_data[0])
  );

  ksf_collector #(
    .DEPTH (ENTRIES)
  ) u_collector (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .up_valid    (up_valid[0]),
    .up_kind     (up_kind[0]),
    .up_hop      (up_hop[0]),
    .up_free     (up_free[0]),
    .up_ready    (up_ready[0]),
    .up_data     (up_data[0]),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .trk_data    (trk_data),
    .tile_free   (tile_free),
    .tile_ready  (tile_ready),
    .record_seen (record_seen),
    .free_drop   (free_drop),
    .free_track  (free_track),
    .cnt_track   (cnt_track),
    .cnt_drop    (cnt_drop)
  );

  // tile chain from west to east, with the east end of the up chain tied off
  assign up_valid[4] = 1'b0;
  assign up_kind[4] = 1'b0;
  assign up_hop[4] = 2'd0;
  assign up_free[4] = 4'd0;
  assign up_ready[4] = 4'd0;
  assign up_data[4] = 96'd0;

  ksf_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0]),
    .down_in_valid  (chain_valid[0]),
    .down_in_data   (chain_data[0]),
    .down_out_valid (chain_valid[1]),
    .down_out_data  (chain_data[1]),
    .up_in_valid    (up_valid[1]),
    .up_in_kind     (up_kind[1]),
    .up_in_hop      (up_hop[1]),
    .up_in_free     (up_free[1]),
    .up_in_ready    (up_ready[1]),
    .up_in_data     (up_data[1]),
    .up_out_valid   (up_valid[0]),
    .up_out_kind    (up_kind[0]),
    .up_out_hop     (up_hop[0]),
    .up_out_free    (up_free[0]),
    .up_out_ready   (up_ready[0]),
    .up_out_data    (up_data[0])
  );

  ksf_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6]),
    .down_in_valid  (chain_valid[1]),
    .down_in_data   (chain_data[1]),
    .down_out_valid (chain_valid[2]),
    .down_out_data  (chain_data[2]),
    .up_in_valid    (up_valid[2]),
    .up_in_kind     (up_kind[2]),
    .up_in_hop      (up_hop[2]),
    .up_in_free     (up_free[2]),
    .up_in_ready    (up_ready[2]),
    .up_in_data     (up_data[2]),
    .up_out_valid   (up_valid[1]),
    .up_out_kind    (up_kind[1]),
    .up_out_hop     (up_hop[1]),
    .up_out_free    (up_free[1]),
    .up_out_ready   (up_ready[1]),
    .up_out_data    (up_data[1])
  );

  ksf_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12]),
    .down_in_valid  (chain_valid[2]),
    .down_in_data   (chain_data[2]),
    .down_out_valid (chain_valid[3]),
    .down_out_data  (chain_data[3]),
    .up_in_valid    (up_valid[3]),
    .up_in_kind     (up_kind[3]),
    .up_in_hop      (up_hop[3]),
    .up_in_free     (up_free[3]),
    .up_in_ready    (up_ready[3]),
    .up_in_data     (up_data[3]),
    .up_out_valid   (up_valid[2]),
    .up_out_kind    (up_kind[2]),
    .up_out_hop     (up_hop[2]),
    .up_out_free    (up_free[2]),
    .up_out_ready   (up_ready[2]),
    .up_out_data    (up_data[2])
  );

  ksf_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18]),
    .down_in_valid  (chain_valid[3]),
    .down_in_data   (chain_data[3]),
    .down_out_valid (),
    .down_out_data  (),
    .up_in_valid    (up_valid[4]),
    .up_in_kind     (up_kind[4]),
    .up_in_hop      (up_hop[4]),
    .up_in_free     (up_free[4]),
    .up_in_ready    (up_ready[4]),
    .up_in_data     (up_data[4]),
    .up_out_valid   (up_valid[3]),
    .up_out_kind    (up_kind[3]),
    .up_out_hop     (up_hop[3]),
    .up_out_free    (up_free[3]),
    .up_out_ready   (up_ready[3]),
    .up_out_data    (up_data[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[33:24] = 10'd0;

endmodule
