# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the reset is inactive for the whole shift
set_case_analysis 1 [get_ports core_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port, 40% of the period each way
set data_inputs [get_ports {scan_in* down_in_* up_in_*}]
set data_outputs [all_outputs]
set_input_delay {*}$core -max 16.0 $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max 16.0 $data_outputs
set_output_delay {*}$core -min 0.0 $data_outputs

# The chain ports keep the functional hop budget for hold. The hop registers
# and their clock are the same in shift, so every chain output still keeps at
# least 0.3 ns after the clock edge, and the neighbour sees it no earlier than
# 0.15 ns after its own edge (the plan allows 150 ps of clock arrival between
# neighbouring tiles). Each side's budget assumes the other's. With 0.0 on
# both sides the routed tile of run R3 missed hold at its hop registers by
# 0.064 ns at fast. The hold between tiles is checked at the top.
set chain_inputs [get_ports {down_in_* up_in_*}]
set chain_outputs [get_ports {down_out_* up_out_*}]
set_input_delay {*}$core -min 0.15 $chain_inputs
set_output_delay {*}$core -min -0.3 $chain_outputs
