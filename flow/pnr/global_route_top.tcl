source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_top_route.tcl
set ::clock_tree_built 1
read_constraints
set_repair_slew

# repair_design leaves a net over the fanout limit whole when all its loads
# lie in one row, and counts it as repaired: the ten mux selects of _19876_
# kept their buffer through every repair of run T8, and with one of them a
# row up repair_design split the net. Such a net keeps its nearest loads, and
# the farthest go behind buffers at their centroid, so that the driver has
# max_fanout loads with the buffers. Antenna diodes stay on the driver's net
# and, as at sign-off, are not counted.
proc split_fanout_nets {max_fanout buffer} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} { lassign [[$driver getInst] getLocation] driver_x driver_y }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::route(diode)} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $loads] <= $max_fanout} { continue }

    set groups 1
    while {[llength $loads] - $max_fanout + $groups > $groups * $max_fanout} { incr groups }
    set far [lrange [lsort -real -index 3 $loads] [expr {$max_fanout - $groups}] end]
    set size [expr {([llength $far] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $far [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members] / $microns}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 2 }]] / [llength $members] / $microns}]
      set name [$net getName]_fanout$group
      insert_buffer -buffer_cell $buffer -load_pins [lmap load $members { sta::find_pin [lindex $load 0] }] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
    puts "fanout: [$net getName] drove [llength $loads] loads, [llength $far] of them moved behind $groups [expr {$groups == 1 ? "buffer" : "buffers"}]"
    incr splits
  }
  return $splits
}

# A hardened block's abstract has no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. Each tile input gets
# the gate area of the library's smallest input, so that the antenna check and
# repair see the top's wire to it. Diodes cannot sit beside those pins: the rows
# stop a keep-out short of each tile, and the west column beside tile 0 takes no
# cells. A tile output carries no diffusion area either, so each top gate that
# one drives gets a diode beside it.
set gate_area_pins 0
foreach name $route(block_diodes) {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
    if {[$mterm getDefaultAntennaModel] eq "NULL"} {
      $mterm createDefaultAntennaModel
      [$mterm getDefaultAntennaModel] addGateAreaEntry $route(block_gate_area)
      incr gate_area_pins
    }
  }
}

set diode [[ord::get_db] findMaster $route(diode)]
set diodes 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $route(block_diodes) [[$inst getMaster] getName]] < 0} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} { continue }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} { continue }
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
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
foreach {layer adjustment} $route(global_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $report_dir/11_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow]} {
  error "no overflow total in the global route log"
}

# Legalization here has the top's longer reach (place(legal_reach)), since repair
# buffers on the nets from tile 0 to the collector can land over the tile.
# Routed clock and signal wires are longer than placement assumed, so slew, setup
# and hold are repaired on their estimate, with the margins by which the extracted
# values read worse after detailed routing. Each repair moves cells, and only the
# nets that the move touched are routed again.
set_dont_use [get_lib_cells $cts(dont_use)]
estimate_parasitics -global_routing
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
split_fanout_nets $route(max_fanout) $route(fanout_buffer)
global_route -start_incremental
detailed_placement -max_displacement $place(legal_reach)
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin) -verbose
if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_buffering -verbose
}
repair_timing -hold -hold_margin $route(hold_margin) -verbose
global_route -start_incremental
detailed_placement -max_displacement $place(legal_reach)
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_timing.rpt

# An SRAM's LEF gives each input its gate area and its Metal2 stub, but not the
# rest of the macro's own wire to the gates, which takes up to 41% of the antenna
# limit, so check_antennas passes nets that break the rule in the GDS. Each SRAM
# input gets a diode beside its pin, once the repairs have placed their buffers,
# so that none comes between diode and pin, and a short wire joins the diode to
# the pin before the net climbs. The clock pins are left out: the two of each
# SRAM hang on a clock buffer of their own (cts_top.tcl), placed 12 um off the
# macro's edge at their midpoint, whose output diffusion guards the net. Only
# the new diodes move in legalization, every other cell held where it stands.
proc add_macro_input_diodes {masters skip diode_name reach} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $diode_name]
  set half [expr {[$diode getWidth] / 2}]
  set created {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} { continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
      if {[lsearch -exact $skip [$mterm getName]] >= 0} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "SRAM diodes: no pin shape for [$inst getName]/[$mterm getName]"
      }
      # named after its pin, so that a later stage finds it again (eco_ties.tcl)
      set cell [odb::dbInst_create $block $diode antenna_sram_[regsub -all {[^A-Za-z0-9]} [$inst getName]/[$mterm getName] _]]
      [$cell findITerm A] connect $net
      $cell setLocation [expr {$x - $half}] $y
      $cell setPlacementStatus PLACED
      lappend created $cell
    }
  }
  if {[llength $created] == 0} {
    error "SRAM diodes: no SRAM input found on the masters $masters"
  }
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach cell $created {
    $cell setPlacementStatus PLACED
  }
  detailed_placement -max_displacement $reach
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # how far each diode stands from its pin, and that each still shares its net
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set farthest 0.0
  set total 0.0
  foreach cell $created {
    set net [[$cell findITerm A] getNet]
    set distance ""
    lassign [$cell getLocation] cx cy
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $masters [[[$iterm getInst] getMaster] getName]] < 0} { continue }
      lassign [$iterm getAvgXY] found x y
      set d [expr {(abs($cx + $half - $x) + abs($cy - $y)) / $microns}]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    if {$distance eq ""} {
      error "SRAM diodes: [$cell getName] lost its SRAM pin"
    }
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "SRAM diodes: %d inserted, %.1f um from their pins on average, %.1f um at most" \
    [llength $created] [expr {$total / [llength $created]}] $farthest]
  return [list [llength $created] [expr {$total / [llength $created]}] $farthest]
}

set sram_diodes {0 0.0 0.0}
if {[info exists route(sram_diodes)]} {
  global_route -start_incremental
  set sram_diodes [add_macro_input_diodes $route(sram_diodes) $route(sram_diode_skip) $route(diode) $place(legal_reach)]
  global_route -end_incremental -congestion_report_file $report_dir/11_congestion_diodes.rpt
}

repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
global_connect
check_placement -verbose -report_file_name $report_dir/11_global_route_check.rpt

# report
estimate_parasitics -global_routing
set report [open $report_dir/11_global_route.rpt w]
report_corner_slack $report
puts $report "usage $usage %, overflow $overflow"
puts $report "tile input pins given a gate area $gate_area_pins, diodes at gates driven by tiles $diodes"
puts $report [format "SRAM input diodes %d, %.1f um from their pins on average, %.1f um at most" {*}$sram_diodes]
puts $report "instances [llength [$block getInsts]]"
close $report
report_checks -path_delay max -group_path_count 5 > $report_dir/11_global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/11_global_route_timing.rpt

write_db $::env(OUTPUT)
