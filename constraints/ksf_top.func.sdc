# clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in functional mode. The flow sets ::ksf_scan_free to
# leave it free, so that placement and repair see the shift paths at speed.
if {![info exists ::ksf_scan_free] || !$::ksf_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}
# test mode only selects the reset synchronizer bypass, which is for shift
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_valid trk_data*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# hit stream, the receiver abuts
set_input_delay {*}$core -max 3.0 [get_ports {hit_valid hit_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core -max 3.0 [get_ports hit_ready]
set_output_delay {*}$core -min 0.0 [get_ports hit_ready]

# track stream, the sorter sits farther off
set_input_delay {*}$core -max 3.75 [get_ports trk_ready]
set_input_delay {*}$core -min 0.0 [get_ports trk_ready]
set_output_delay {*}$core -max 3.75 [get_ports {trk_valid trk_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_valid trk_data*}]

# apb
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports, 40% of the period as in shift; chain 33 shifts on apb_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[33]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[33]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[33]}]
if {[info exists ::ksf_scan_free] && $::ksf_scan_free} {
  set_input_delay {*}$core -max 3.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]

  # Scan enable changes only between shift and capture, and shift runs at 40 ns.
  # The flow leaves it free for hold repair on the chains, so its setup gets the
  # five core periods that one shift period spans.
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -from [get_ports scan_en]

  # The bound of one core period between the clock domains (below) would take
  # over the five periods at the APB-domain flip-flops, whose scan enable pins
  # are on chain 33. Chain 33 shifts on apb_clk at 40 ns, and scan enable
  # changes only between shift and capture, so those paths get the same five
  # core periods. Only the flow reads this: sign-off holds scan enable low in
  # its functional mode and times shift in its own. Without it the flow read
  # -0.691 ns after the tree of run T7 on scan_en -> apb_rdata, its worst path.
  set_max_delay 37.5 -from [get_ports scan_en] -to [get_clocks apb_clk]
}

# The tiles' chains run straight from their scan_in ports to the tile pins,
# across the die to tile 3. Each such port drives only the scan input of the
# first flip-flop of a tile chain, which captures it only while scan_en is 1,
# in shift at 40 ns. These paths therefore get the five core periods of one
# shift period, as in the shift constraints.
set tile_scan_inputs {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend tile_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_multicycle_path 5 -setup -from $tile_scan_inputs
set_multicycle_path 4 -hold -from $tile_scan_inputs

# The tiles' chain outputs run from the tile pins straight to their scan_out
# ports. Each such port is driven only by the last flip-flop of a tile chain,
# and only the tester reads it, in shift. The same five periods apply.
set tile_scan_outputs {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend tile_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_multicycle_path 5 -setup -to $tile_scan_outputs
set_multicycle_path 4 -hold -to $tile_scan_outputs

# Both resets assert asynchronously. Their paths to the reset synchronizers,
# the tiles' ones included, are bounded to one core period instead of timed
# against a clock, and need no hold check. The tile's timing model gives its
# reset pin a setup check, which the timer counts as unconstrained unless the
# arrival has a clock, so core_rst_n starts on core_clk under the same bound.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 7.5 -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# The APB slave and the core register file exchange a four-phase request and
# acknowledge through two-flop synchronizers, and the address, write data and
# read data are held stable while the request or acknowledge is up. One core
# period bounds every path between the domains, so held data settles before
# the synchronized strobe that qualifies it. Hold is not checked between
# asynchronous clocks.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
