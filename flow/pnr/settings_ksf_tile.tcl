# floorplan
# Outline fixed at RTL freeze: 60% of the core after scan replacement, from run P3.
set floorplan(utilization) 0.60
set floorplan(die_width) 1080.00
set floorplan(die_height) 1277.64
set floorplan(core_margin_x) 4.80
set floorplan(core_margin_y) 3.78

# pins
set pins(chain_layer) Metal3
# Eight Metal3 tracks a pin spread the 366 pins of each side over the height of the
# edge. At 1.26 um they filled the lowest 460 um, whose edge rows, with a port
# buffer, a hop register and a tie cell for each pin, held the detailed router
# for hours (run R5).
set pins(chain_pitch) 3.36
set pins(chain_offset) 20.0
set pins(south_layer) Metal2
set pins(west) {down_in_valid down_in_data up_out_valid up_out_kind up_out_hop up_out_free up_out_ready up_out_data}
set pins(east) {down_out_valid down_out_data up_in_valid up_in_kind up_in_hop up_in_free up_in_ready up_in_data}
set pins(south) {core_clk core_rst_n test_mode scan_en}

# power grid
set pdn(script) pdn_tile.tcl
set pdn(rail_width) 0.44
set pdn(strap_layer) Metal4
set pdn(strap_width) 1.20
set pdn(strap_pitch) 40.32
set pdn(pin_layer) Metal5
set pdn(pin_width) 2.40
set pdn(pin_pitch) 30.24

# placement
# slew target of the flow's repairs (ns), Liberty's 2.5 ns at slow being too loose for timing
set repair(max_slew) 0.75
set place(density) 0.70
set place(padding) 1
# a buffer between every port and its logic, the clock and scan ports aside
set place(port_buffer) sg13g2_buf_2
set place(port_buffer_skip) {core_clk scan_in* scan_out*}
# An antenna diode on every input but the clock, beside its pin, protects the gates
# inside against the top's long wires to the pin, and the abstract gives the top
# its diffusion area.
set place(port_diode) sg13g2_antennanp
set place(port_diode_skip) {core_clk}
# unreset flip-flops share a tie cell up to the library's fanout limit, within a bin (um)
set place(tie_fanout) 8
set place(tie_bin) 30.0
# Chain hop registers beside their input pins, packed inward with this gap (um).
# With a gap of 9.6 um global placement filled the gaps with other logic, and
# global routing overflowed on Metal3 along the west edge (136 gcells).
set place(edge_registers) {down_out_* up_out_*}
set place(edge_register_gap) 4.8

# scan
set scan(clocks) {core_clk {0 1 2 3 4 5}}
set scan(pin_edge) south
set scan(max_length) 1500
set scan(first_stage) {*.stage1$* *.stage1\\\[*}

# routing
set route(signal_layers) {Metal1 Metal4}
set route(adjustment) {Metal1 0.6 Metal2 0.65 Metal3 0.15 Metal4 0.15}

# clock tree
set cts(cluster_size) 8
set cts(buffer_distance) 200
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_16
set cts(sink_buffer) sg13g2_buf_4
set cts(split_buffer) sg13g2_buf_8
# free sites on each side of the largest clock buffers, for pin access among the flops
set cts(root_padding) 2
# With a wider rule on the clock roots, global routing dropped the rule one net at a
# time and started its overflow iterations over each time, so the tree gets none.
set cts(ndr) none
set cts(hold_margin) 0.05
# runs of this many rebuffer cells in series are removed after setup repair
set cts(buffer_chain) 3
set cts(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# routing
set route(global_adjustment) {Metal1 0.5 Metal2 0.5 Metal3 0.1 Metal4 0.05}
set route(congestion_iterations) 100
# repair margins on the global-route estimate: slew and capacitance in percent, setup in ns
set route(slew_margin) 20
set route(cap_margin) 20
set route(setup_margin) 0.1
set route(diode) sg13g2_antennanp
set route(antenna_iterations) 5
set route(antenna_margin) 30
# The estimate of global routing misses wire on long Metal3 nets: at a margin of 30
# the detailed router's check still found 37 nets, and their round took hours (run R5).
set route(global_antenna_margin) 60
set route(antenna_rounds) 3
set route(block_diodes) {}

# fill
set fill(cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
