source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_top_route.tcl
source $flow_dir/clock_pads.tcl
source $flow_dir/eco_common.tcl
set ::clock_tree_built 1
read_constraints

# The specification bounds the slew at registers' clock pins at the typical
# corner (0.15 ns). The tree and repair stages hold only Liberty's limits, at
# slow and fast, and in run T16 one register of the top, h_a_wdata[118],
# came 200 um from the other five sinks of its gated leaf: its clock pin saw
# 0.172 ns at typical on the routed wires. This stage measures every register
# clock pin at typical on sign-off's extraction, and gives the pins over
# slew(goal) on one clock net, grouped within slew(group) um, a buffer at their
# centre that drives them alone. Only the new buffers are legalized, and only
# the nets that they split are routed again. The stage fails if a pin stays over
# the goal.

# goal (ns, against the specification's 0.15), buffer, how far pins on one net
# may lie apart to share a buffer (um), and how far legalization may move a
# buffer (um, x and y)
set slew(goal) 0.135
set slew(buffer) sg13g2_buf_8
set slew(group) 40.0
set slew(reach) {100 40}

if {$corners ne "typ"} { error "the clock slew stage measures at typ alone, not $corners" }
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Extraction as in sign-off, in a session of its own, since extraction
# rewrites the wires that the detailed router reads afterwards.
proc read_extraction {name} {
  set base $::build_dir/$::level/$name
  write_db $base.odb
  set input $::env(INPUT)
  set ::env(INPUT) $base.odb
  set ::env(SPEF) $base.spef
  set ::env(RC_CUT_OHMS) $::rc_cut_ohms
  set failed [catch {exec openroad -no_init -no_splash -exit $::flow_dir/extract.tcl > $base.log 2>@1} message]
  set ::env(INPUT) $input
  file delete $base.odb
  if {$failed} { error "extraction for $name failed, log in $base.log: $message" }
  read_spef $base.spef
}

# clock pins of the registers of every clock, without SRAMs, tiles and clock gates
proc slew_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni [list $::macros(sram_master) $::macros(tile_master)] && ![string match $::cts(clock_gates) $master]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} { error "no register clock pins" }
  return $pins
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the worst pin, and the pins over the goal with their slews
proc measure {pins} {
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::slew(goal)} { lappend over [list $pin $slew] }
  }
  return [list $worst $worst_pin $over]
}

proc report_state {file title pins} {
  lassign [measure $pins] worst worst_pin over
  puts $file [format "%s: %d register clock pins, worst %.4f ns at %s, %d over %.3f ns" \
    $title [llength $pins] $worst $worst_pin [llength $over] $::slew(goal)]
  foreach item $over {
    lassign $item pin slew
    puts $file [format "  %.4f ns  %s on %s" $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  puts $file [format "  worst slack at typ: setup %.4f ns, hold %.4f ns" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  flush $file
  return $over
}

set report [open $report_dir/12_slew.rpt w]
read_extraction 12_slew_before
set reg_pins [slew_pins]
set over [report_state $report "routed" $reg_pins]

# pins over the goal, by clock net, grouped by distance
set groups [dict create]
foreach item $over {
  set iterm [sta::sta_to_db_pin [lindex $item 0]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [centre [$iterm getInst]] x y }
  set net [[$iterm getNet] getName]
  set placed 0
  if {[dict exists $groups $net]} {
    set list [dict get $groups $net]
    for {set index 0} {$index < [llength $list]} {incr index} {
      lassign [lindex $list $index] gx gy members
      if {(abs($gx - $x) + abs($gy - $y)) / $microns <= $slew(group)} {
        lappend members [list $iterm $x $y]
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        lset list $index [list [expr {round([mean $xs])}] [expr {round([mean $ys])}] $members]
        set placed 1
        break
      }
    }
    if {$placed} { dict set groups $net $list }
  }
  if {!$placed} { dict lappend groups $net [list $x $y [list [list $iterm $x $y]]] }
}

set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_slew_(\d+)$} [$inst getName] -> index]} { set buffers [expr {max($buffers, $index + 1)}] }
}
set first $buffers
set touched {}
dict for {name list} $groups {
  set source [$block findNet $name]
  foreach group $list {
    lassign $group x y members
    set cell clock_slew_$buffers
    set net [clock_cell $cell $slew(buffer) [expr {$x / $microns}] [expr {$y / $microns}] $source]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    puts $report [format "%s (%s) at %.1f, %.1f um on %s drives %d pins" $cell $slew(buffer) \
      [expr {$x / $microns}] [expr {$y / $microns}] $name [llength $members]]
    lappend touched $source $net
    incr buffers
  }
}
set added [expr {$buffers - $first}]
puts $report "buffers added $added"
flush $report

if {$added > 0} {
  # only the new buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_slew_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $slew(reach)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/12_slew_check.rpt
  for {set index $first} {$index < $buffers} {incr index} {
    set inst [$block findInst clock_slew_$index]
    lassign [$inst getLocation] x y
    puts $report [format "clock_slew_%d placed at %.1f, %.1f um" $index [expr {$x / $microns}] [expr {$y / $microns}]]
  }

  # the split nets are routed again, with the clock layers of the global route
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -congestion_iterations 5 -allow_congestion
  set drc_report $report_dir/12_slew_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set antenna_round 0} {$antenna_round < $route(antenna_rounds) && [check_antennas] > 0} {incr antenna_round} {
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $drc_report -verbose 1
  }
  set antenna_nets [check_antennas -report_file $report_dir/12_slew_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  global_connect
  if {$markers > 0 || $antenna_nets > 0} {
    close $report
    error "clock slew: $markers router violations and $antenna_nets antenna nets after rerouting"
  }

  read_extraction 12_slew_after
  set over [report_state $report "after the buffers, routed" [slew_pins]]
}
close $report
if {[llength $over] > 0} {
  error "clock slew: [llength $over] register clock pins stay over $slew(goal) ns at typ, see $report_dir/12_slew.rpt"
}
write_db $::env(OUTPUT)
