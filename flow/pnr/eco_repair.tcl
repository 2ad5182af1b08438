source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_eco.tcl
source $flow_dir/settings_top_route.tcl
source $flow_dir/clock_pads.tcl
source $flow_dir/eco_common.tcl
source_procs $flow_dir/eco.tcl
source_procs $flow_dir/eco_clock.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells $cts(dont_use)]

set file [open [file rootname $::env(INPUT)].eco]
set eco_lists [read $file]
close $file
set new [dict create]
foreach name [dict get $eco_lists cells] { dict set new $name 1 }

# The clock over every register of both levels, as the release's clock stage
# measures it: the top's registers, the SRAM pins and each tile's registers
# behind its pin with the insertion of the tile's Liberty.
set register_pins [register_clock_pins core_clk]
lassign [register_leaves $register_pins] leaves others
lassign [tile_insertion $build_dir/ksf_tile/ksf_tile_slow.lib $cts(late_derate)] insertion_min insertion_max
set tile_heads {}
foreach tile $macros(tiles) {
  dict set tile_heads $tile [list [[$block findInst tile_trunk_$tile] findITerm A] [get_pins $tile/core_clk]]
}
set sram_heads {}
foreach inst [$block getInsts] {
  if {![string match sram_clock_* [$inst getName]]} { continue }
  set clock_pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend clock_pins $iterm }
  }
  dict set sram_heads [$inst getName] [list [$inst findITerm A] [sta_pins $clock_pins]]
}

# the specification's clock span over both levels and the slack margins that
# a round repairs to (ns), and one round: a second stopped on EST-0104
# (inconsistent parasitics state) after reading the first round's SPEF
set eco_repair(span) 0.7
set eco_repair(rounds) 1
set eco_repair(setup_margin) 0.05
set eco_repair(hold_margin) 0.03

set spef [file rootname $::env(OUTPUT)].spef
set report [open $report_dir/4_repair.rpt w]
proc measure {title} {
  global report spef
  extract_corners $spef
  set span [report_ranges $report "$title, clock" [clock_ranges]]
  set worst [worst_slack_all]
  puts $report "$title:"
  with_scan_held { report_corner_slack $report }
  report_corner_slack $report
  lassign [limit_violations [string map {" " _} $title]] slews capacitances fanouts
  puts $report "  slew violations $slews, capacitance violations $capacitances, fanout violations $fanouts"
  flush $report
  return [list $span $worst [expr {$slews + $capacitances + $fanouts}]]
}

# A cell of the release that a round resizes keeps its place. It keeps the
# new cell only where that fits its own sites and free ones to its right;
# otherwise it gets its old cell back.
proc keep_footprints {before} {
  set block [ord::get_db_block]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::new $name] || ![dict exists $before $name]} { continue }
    set was [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] eq $was} { continue }
    set box [$inst getBBox]
    set clash 0
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} { continue }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set clash 1
        break
      }
    }
    if {$clash || [[$inst getMaster] isSequential]} {
      $inst swapMaster [[ord::get_db] findMaster $was]
      incr restored
    }
  }
  return $restored
}

lassign [measure "after routing"] span worst limits
for {set round 1} {$round <= $eco_repair(rounds) && ($worst < 0 || $limits > 0)} {incr round} {
  set before [snapshot]
  est::set_parasitics_src placement
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) -verbose
  with_scan_held {
    repair_timing -setup -setup_margin $eco_repair(setup_margin) -skip_buffering -verbose
  }
  repair_timing -hold -hold_margin $eco_repair(hold_margin) -verbose
  puts $report "round $round: [keep_footprints $before] resized cells of the release given their cells back"

  # new cells are legalized with every cell of the release locked in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set new $name 1
    } elseif {![dict exists $new $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $eco(legal_reach)
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose -report_file_name $report_dir/4_repair_check.rpt

  set touched [changed_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $report "round $round: [llength $touched] nets to route again"
  set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $eco(route_adjustment)
  }
  global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion
  set drc_report $report_dir/4_repair_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set antenna_round 0} {$antenna_round < $route(antenna_rounds) && [check_antennas] > 0} {incr antenna_round} {
    set before_diodes [snapshot]
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
    foreach net [changed_nets $before_diodes] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion
    detailed_route -output_drc $drc_report -verbose 1
  }
  global_connect
  set antenna_nets [check_antennas -report_file $report_dir/4_repair_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  # Left over, they are reported and the database goes on to sign-off,
  # which judges routing and antennas, as the release's repair stage does.
  # Run T12 stopped here on one antenna net after three antenna rounds.
  puts $report "round $round: router violations $markers, antenna nets $antenna_nets"
  lassign [measure "round $round"] span worst limits
}
close $report

set file [open [file rootname $::env(OUTPUT)].eco w]
puts $file [list cells [dict keys $new] nets [dict get $eco_lists nets]]
close $file
write_db $::env(OUTPUT)
set markers [expr {[info exists markers] ? $markers : 0}]
set antenna_nets [expr {[info exists antenna_nets] ? $antenna_nets : 0}]
if {$worst < 0 || $limits > 0 || $span > $eco_repair(span) || $markers > 0 || $antenna_nets > 0} {
  puts "eco repair: not clean, worst slack [format %.3f $worst] ns, $limits limit violations,\
    clock span [format %.3f $span] ns, $markers router violations, $antenna_nets antenna nets"
}
