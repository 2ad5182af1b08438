# core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Chain hop budgets. Each hop register sits at the edge where its lanes enter,
# so the launching tile carries the long route across itself (2.7 ns after
# placement, clock to pin) and the capturing tile has a short route from its
# pin into the 97-bit select of the up hop, whose fan-out needs about 2 ns. Of
# the 7.5 ns the launching side gets 3.25 ns, so its output is seen 4.0 ns
# before the next edge, and the capturing side gets 3.75 ns after the input
# arrives 3.5 ns after the edge. The two delays add to 7.5 ns, which covers
# the uncertainty, the 150 ps clock arrival difference and the channel. For
# hold, every output keeps at least 0.3 ns after the clock edge, which the
# neighbour sees no earlier than 0.3 - 0.15 = 0.15 ns after its own edge.
set chain_inputs [get_ports {down_in_* up_in_*}]
set chain_outputs [get_ports {down_out_* up_out_*}]
set_input_delay {*}$core -max 3.5 $chain_inputs
set_input_delay {*}$core -min 0.15 $chain_inputs
set_output_delay {*}$core -max 4.0 $chain_outputs
set_output_delay {*}$core -min -0.3 $chain_outputs

# scan ports, 40% of the period as in shift
set_input_delay {*}$core -max 3.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {[info exists ::ksf_scan_free] && $::ksf_scan_free} {
  set_input_delay {*}$core -max 3.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# Reset assertion is asynchronous. Its path to the reset synchronizer is bounded
# to one period instead of timed against a clock, and it needs no hold check.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
