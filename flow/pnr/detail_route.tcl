source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $route(signal_layers) -]
set route_args [list -output_drc $report_dir/12_detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# each antenna round reroutes only what the new diodes touch
for {set round 0} {$round < $route(antenna_rounds) && [check_antennas -report_file $report_dir/12_antennas_$round.rpt] > 0} {incr round} {
  repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/12_antennas.rpt]

# report
set markers 0
if {[file exists $report_dir/12_detail_route_drc.rpt]} {
  set file [open $report_dir/12_detail_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_db $::env(OUTPUT)

# Extraction drops the router's patches, so it follows the database. In a session
# with two corners the extracted values reach only one of them, so each corner
# reads them back from the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set report [open $report_dir/12_detail_route.rpt w]
puts $report "router violations $markers, antenna nets $antenna_nets, antenna rounds $round"
report_corner_slack $report
close $report
report_checks -path_delay max -group_path_count 5 > $report_dir/12_detail_route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/12_detail_route_timing.rpt
