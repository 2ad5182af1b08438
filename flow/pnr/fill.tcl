source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_constraints

filler_placement $fill(cells)
check_placement -verbose -report_file_name $report_dir/13_fill_check.rpt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/13_fill_$net.err
}

# database, DEF for the GDS, and the netlist without fill
write_db $::env(OUTPUT)
set final [file rootname $::env(OUTPUT)]
write_def $final.def
write_verilog -remove_cells $fill(cells) $final.v

# The platform has one set of extraction rules, so every corner's SPEF is the same
# extraction; the corners differ in their Liberty only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach name {slow typical fast} {
  write_spef ${final}_$name.spef
}

# timing on the extracted values, read back for each corner as in the routing stage
foreach corner $corners {
  read_spef -corner $corner ${final}_slow.spef
}

# report
set report [open $report_dir/13_fill.rpt w]
report_corner_slack $report
close $report
report_checks -path_delay max -group_path_count 5 > $report_dir/13_fill_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/13_fill_timing.rpt
