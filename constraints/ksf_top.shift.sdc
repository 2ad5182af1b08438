# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# both resets are inactive for the whole shift
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_valid trk_data*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# every port, 40% of the period each way; chain 33 and the apb ports on apb_clk
set core_inputs [get_ports {hit_valid hit_data* trk_ready}]
set core_outputs [get_ports {hit_ready trk_valid trk_data*}]
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[33]}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[33]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains never mix the clocks, so after scan insertion no path crosses
# between them in shift. The functional crossing of a netlist before scan
# insertion keeps a bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
