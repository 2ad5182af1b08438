# clock tree
set cts(buffer_distance) 400
set cts(buffers) {sg13g2_buf_8 sg13g2_buf_16}
set cts(split_buffer) sg13g2_buf_16
set cts(wire_layer) Metal4
set cts(tree_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(clock_gates) {sg13g2_*lgcp_*}
set cts(pads) {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set cts(pad_sample) 4
# quantiles of the register arrivals to which early leaves and the leaves of
# the SRAMs' port registers are delayed
set cts(leaf_floor) 0.05
set cts(port_leaf_floor) 0.98
set cts(balance_passes) 2
set cts(sram_lead) 0.45
set cts(sram_reach) 300.0
set cts(sram_buffer) sg13g2_buf_8
set cts(sram_buffer_delay) 0.12
set cts(sram_buffer_offset) 12.0
set cts(root_inset) 25.0
set cts(trunk_drop) 20.0
set cts(trunk_buffer) sg13g2_buf_16
set cts(late_derate) 1.05
set cts(setup_iterations) 300
# a leaf that drives registers farther than this (um) gets a buffer near them
set cts(clock_leaf_length) 500

# routing
set route(clock_layers) {Metal4 Metal5}
# With the platform's estimate (a tenth of the kit's cut resistance, capacitance
# unscaled), setup read up to 1.5 ns worse after extraction than at global route
# on buffered fan-out chains, and hold up to 0.14 ns worse (run T1). The estimate
# now follows sign-off's extraction (load.tcl), so the margins cover only the
# detailed router's detours; the hold margin of 0.1 ns had put 1,311 buffers in,
# some in series on paths that then missed setup.
set route(setup_margin) 0.15
set route(hold_margin) 0.05
set route(slew_margin) 20
set route(cap_margin) 20
# the library's fanout limit, and the buffer for a net that repair_design leaves over it
set route(max_fanout) 8
set route(fanout_buffer) sg13g2_buf_2
# Gate area given to each tile input (um2): the library's smallest input.
# The tile's port buffers have 0.1807 or more, but its hold repair puts an
# sg13g2_dlygate4sd3_1 (0.1092) ahead of some of them.
set route(block_gate_area) 0.0975
