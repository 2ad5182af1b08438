# floorplan
# Outline fixed at RTL freeze around the tile's: 52% of the area open to top cells
# after scan replacement, from run T5.
set floorplan(utilization) 0.52
set floorplan(aspect) 2.3
set floorplan(die_width) 4593.60
set floorplan(die_height) 2029.86
set floorplan(tile_width) 1080.00
set floorplan(tile_height) 1277.64
set floorplan(core_margin_x) 9.60
set floorplan(core_margin_y) 7.56
set floorplan(west_column) 200.0
set floorplan(tile_channel) 14.40
set floorplan(east_margin) 30.0
set floorplan(north_band) 40.0
set floorplan(column_drop) 180.0
# rows along tile 0's west keep-out, for the buffers and diodes of the chain buses
set floorplan(column_strip) 30.0
set floorplan(min_central_channel) 100.0

# macros
set macros(tile_master) ksf_tile
set macros(tiles) {u_tile0 u_tile1 u_tile2 u_tile3}
set macros(sram_master) RM_IHPSG13_2P_256x32_c2_bm_bist
set macros(north_row) {*u_hit2[./]* *u_hit3[./]* *u_hit4[./]* *u_hit5[./]*}
set macros(south_row) {*u_hit0[./]* *seed_queue[./]* *u_hit1[./]*}
set macros(sram_gap) 60.0
set macros(halo) 10.0

# pins
set pins(west_layer) Metal3
set pins(south_layer) Metal2
set pins(south_pitch) 0.96
set pins(south_order) {hit_valid hit_ready hit_data trk_valid trk_ready trk_data}
set pins(west_order) {apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr scan_in scan_out scan_en test_mode core_rst_n core_clk}

# power grid
set pdn(script) pdn_top.tcl
set pdn(rail_width) 0.44
set pdn(top1_width) 2.20
set pdn(top1_pitch) 75.60
set pdn(top1_offset) 13.60
set pdn(top2_width) 2.20
set pdn(top2_pitch) 75.60
set pdn(top2_offset) 13.60
set pdn(sram_strap_width) 2.00
set pdn(sram_strap_pitch) 20.00
set pdn(sram_strap_offset) 10.00
set pdn(sram_pin_band) 47.045

# placement
# slew target of the flow's repairs (ns), Liberty's 2.5 ns at slow being too loose for timing
set repair(max_slew) 0.75
set place(port_buffer) sg13g2_buf_2
set place(port_buffer_skip) {core_clk apb_clk}
set place(density) 0.62
# SRAM read registers beside the macro: read data pins, gates between pin and
# register at most, gap between registers in a row (um)
set place(macro_registers) {B_DOUT* 3 0.96}
# legalization reach (um across, um up) of the top's detailed placement
set place(legal_reach) {600 600}
# unreset flip-flops share a tie cell up to the library's fanout limit, within a bin (um)
set place(tie_fanout) 8
set place(tie_bin) 30.0

# scan
set scan(clocks) {core_clk {24 25 26 27 28 29 30 31 32} apb_clk {33}}
set scan(pin_edge) west
set scan(max_length) 1500
set scan(first_stage) {*.stage1$* *.stage1\\\[*}

# routing
set route(signal_layers) {Metal2 Metal5}
set route(adjustment) {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route(column_adjustment) {Metal2 0.15 Metal3 0.15}

# clock tree
set cts(cluster_size) 8
set cts(buffer_distance) 200
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_16
set cts(sink_buffer) sg13g2_buf_4
# With a wider rule on the clock roots, global routing dropped the rule one net at a
# time and started its overflow iterations over each time, so the tree gets none.
set cts(ndr) none
set cts(hold_margin) 0.05
# runs of this many rebuffer cells in series are removed after setup repair
set cts(buffer_chain) 3
set cts(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing
set route(global_adjustment) {}
set route(congestion_iterations) 100
set route(diode) sg13g2_antennanp
set route(antenna_iterations) 5
set route(antenna_margin) 30
set route(antenna_rounds) 3
set route(block_diodes) {ksf_tile}
# SRAM inputs given a diode beside the pin (global_route_top.tcl), the clocks left out
set route(sram_diodes) {RM_IHPSG13_2P_256x32_c2_bm_bist}
set route(sram_diode_skip) {A_CLK B_CLK}

# fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
