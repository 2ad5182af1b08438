source [file join [file dirname [info script]] load.tcl]
read_constraints
set_dont_use [get_lib_cells $cts(dont_use)]

# IHP's fanout limit of 8 binds the clock nets too, so leaves take at most eight sinks.
# The tree builder alone picks buf_16 throughout, which covered a tenth of the tile's
# cell area and left global routing congested after legalization.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts(cluster_size) \
  -distance_between_buffers $cts(buffer_distance) \
  -buf_list $cts(buffers) -root_buf $cts(root_buffer) -sink_clustering_buffer $cts(sink_buffer) \
  -apply_ndr $cts(ndr)

# The builder left the roots of the two down-lane gated clocks with 32 sinks in
# run R3, against the fanout limit of 8.
source $flow_dir/clock_leaves.tcl
set ::split_count 0
while {[split_clock_nets] > 0} {}
puts "$::split_count buffers split the clock nets with more than eight sinks"

# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before any timing repair.
set ::clock_tree_built 1
read_constraints
set_repair_slew
if {[info exists cts(root_padding)]} {
  set_placement_padding -masters $cts(root_buffer) -left $cts(root_padding) -right $cts(root_padding)
}
detailed_placement
estimate_parasitics -placement

repair_timing -setup -verbose
if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
  repair_timing -setup -skip_buffering -verbose
}
repair_timing -hold -hold_margin $cts(hold_margin) -verbose
detailed_placement
check_placement -verbose -report_file_name $report_dir/10_cts_check.rpt

# report
estimate_parasitics -placement
set report [open $report_dir/10_cts.rpt w]
report_corner_slack $report
puts $report "instances [llength [$block getInsts]]"
close $report
file delete $report_dir/10_cts_latency.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report_dir/10_cts_latency.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/10_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/10_cts_timing.rpt

write_db $::env(OUTPUT)
