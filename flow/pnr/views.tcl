source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# write_timing_model would count the clock port's driving cell into every arc, so
# the clock sources keep none while the constraints are read
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

set corner [lindex $corners 0]
set spef_names {slow slow typ typical fast fast}
read_spef $build_dir/$level/final_[dict get $spef_names $corner].spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$level/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level/$level.lef
}

# report
set report [open $report_dir/views_$corner.rpt w]
report_corner_slack $report
close $report
