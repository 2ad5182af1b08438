set level $::env(LEVEL)
set out $::env(SYNTH_OUT)
source flow/synth/$level.tcl

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design $top
read_sdc constraints/$level.func.sdc

# Nets such as resets and lane valid bits are still unbuffered here, so the
# paths between registers are listed apart from the worst path of each group.
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 3 -fields {fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
