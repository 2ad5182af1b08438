source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_eco.tcl
source $flow_dir/settings_top_route.tcl
source $flow_dir/eco_common.tcl
source_procs $flow_dir/eco.tcl
set ::clock_tree_built 1
read_constraints

set file [open [file rootname $::env(INPUT)].eco]
set eco_lists [read $file]
close $file

# The touched nets are laid among the released wires, with no layer
# adjustment and few rip-up iterations, as the release's post-route and clock
# stages route theirs (see eco.tcl and eco_clock.tcl), a clock leaf on the
# clock layers.
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $eco(route_adjustment)
}
set nets {}
foreach name [dict get $eco_lists nets] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend nets $net
}
puts "eco route: [llength $nets] nets to route"
global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion \
  -congestion_report_file $report_dir/3_route_congestion.rpt
set drc_report $report_dir/3_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# each antenna round reroutes only what the new diodes touch
for {set round 0} {$round < $route(antenna_rounds) && [check_antennas] > 0} {incr round} {
  set before [snapshot]
  repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
  set touched [changed_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco route, antenna round $round: [llength $touched] nets to route again"
  global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $report_dir/3_route_antennas.rpt]
global_connect

set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set report [open $report_dir/3_route.rpt w]
puts $report "nets routed [llength $nets], router violations $markers, antenna nets $antenna_nets, antenna rounds $round"
close $report
if {$markers > 0 || $antenna_nets > 0} {
  error "eco route: $markers router violations and $antenna_nets antenna nets, see $report_dir/3_route.rpt"
}

write_db $::env(OUTPUT)
file copy -force [file rootname $::env(INPUT)].eco [file rootname $::env(OUTPUT)].eco
