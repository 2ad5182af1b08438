source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_constraints
if {[info exists cts(root_padding)]} {
  set_placement_padding -masters $cts(root_buffer) -left $cts(root_padding) -right $cts(root_padding)
}

# A hardened block's abstract has no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside each
# block input and beside each gate that a block output drives.
set diode [[ord::get_db] findMaster $route(diode)]
set diodes 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $route(block_diodes) [[$inst getMaster] getName]] < 0} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      set sinks [list $iterm]
    } else {
      set sinks {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} { lappend sinks $sink }
      }
    }
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      if {!$found} { lassign [[$sink getInst] getLocation] x y }
      set cell [odb::dbInst_create $block $diode antenna_block_$diodes]
      [$cell findITerm A] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement -verbose -report_file_name $report_dir/11_global_route_check.rpt
}

# Placement reads route(adjustment) as well, so the smaller margins that global
# routing needs after the tree are kept apart in route(global_adjustment).
set_route_adjustments
foreach {layer adjustment} $route(global_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $report_dir/11_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow]} {
  error "no overflow total in the global route log"
}

# Routed clock and signal wires are longer than placement assumed (the tile has one
# horizontal signal layer), so slew, setup and hold are repaired on their estimate.
# Each repair moves cells, and only the nets that the move touched are routed again.
set_dont_use [get_lib_cells $cts(dont_use)]
# The margins cover the detailed router's detours on long nets, which left 95 slew
# and 88 capacitance misses at sign-off without them (run R2). The tile's repair
# holds Liberty's limits here, not the slew target of the earlier stages: with
# it the repair inserted 348 buffers into the rows at the tile's edges, and the
# incremental routing after it had not ended after 75 minutes (run R4).
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin) -verbose
if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_buffering -verbose
}
repair_timing -hold -hold_margin $cts(hold_margin) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_timing.rpt

# Diodes only: the layer jumpers that the repair also inserts took two of the road
# buffer's select nets from +0.1 to -0.78 ns (run R7).
repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(global_antenna_margin) -diode_only
global_connect

# The repairs above see their own new wires and diodes on estimates, so setup is
# repaired again on the routes until it holds, and antennas after it.
estimate_parasitics -global_routing
set passes 0
while {$passes < 3 && [sta::worst_slack -max] < 0} {
  puts [format "setup repair on the routes, pass %d: worst slack %.3f ns" $passes [sta::worst_slack -max]]
  repair_timing -setup -setup_margin $route(setup_margin) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/11_congestion_timing_$passes.rpt
  estimate_parasitics -global_routing
  incr passes
}
if {$passes > 0} {
  repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(global_antenna_margin) -diode_only
  global_connect
}
check_placement -verbose -report_file_name $report_dir/11_global_route_check.rpt

# report
estimate_parasitics -global_routing
set report [open $report_dir/11_global_route.rpt w]
report_corner_slack $report
puts $report "usage $usage %, overflow $overflow"
puts $report "block diodes $diodes"
puts $report "instances [llength [$block getInsts]]"
close $report
report_checks -path_delay max -group_path_count 5 > $report_dir/11_global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/11_global_route_timing.rpt

write_db $::env(OUTPUT)
