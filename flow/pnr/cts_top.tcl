source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_top_route.tcl
source $flow_dir/clock_pads.tcl
read_constraints
set_dont_use [get_lib_cells $cts(dont_use)]

# driver and registers of a clock net that drives registers and the tree
# builder's dummy loads alone, or nothing for any other net, one that drives a
# clock gate, a tile or an SRAM included
proc clock_leaf_registers {net} {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} { return {} }
  set driver NULL
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match $::cts(clock_gates) [$master getName]]} {
        return {}
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        return {}
      }
    }
  }
  if {$driver eq "NULL" || [llength $registers] == 0} { return {} }
  return [list $driver $registers]
}

# The net at the top of a clock tree, reached through buffers alone, so that a
# register keeps its gated clock and its polarity.
proc clock_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# nearest leaf among nets, other than net, with fewer than eight loads and every
# register within reach of its driver once one at (x, y) joins
proc nearest_clock_leaf {nets net x y reach} {
  set best NULL
  foreach other $nets {
    set leaf [clock_leaf_registers $other]
    if {$other eq $net || $leaf eq "" || [llength [$other getITerms]] > 8} { continue }
    lassign $leaf driver registers
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach || ($best ne "NULL" && $distance >= $best_distance)} { continue }
    set inside 1
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $reach} { set inside 0 }
    }
    if {$inside} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The tree builder can leave one register of a leaf far from the others, and
# the centroid to which mend_long_clock_leaves then moves the driver is far
# from it too: in run T8 u_feeder.out_bx[7] lay 1,165 um from the other five
# registers of its leaf after both the tree and the repair stage had mended
# it, with 236 ps of clock slew at typical. A register farther than
# max_length um from the middle register of its leaf moves to the nearest
# leaf of the same tree that has room for it. The leaf padding below then
# balances it with its new leaf.
proc move_far_registers {max_length} {
  set block [ord::get_db_block]
  set reach [expr {$max_length * [$block getDbUnitsPerMicron]}]
  set trees [dict create]
  foreach net [$block getNets] {
    if {[clock_leaf_registers $net] ne ""} { dict lappend trees [clock_tree_root $net] $net }
  }
  set moved 0
  dict for {root nets} $trees {
    foreach net $nets {
      lassign [clock_leaf_registers $net] driver registers
      set least {}
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set sum 0
        foreach other $registers {
          lassign [[$other getInst] getLocation] other_x other_y
          set sum [expr {$sum + abs($other_x - $x) + abs($other_y - $y)}]
        }
        if {$least eq "" || $sum < $least} {
          set least $sum
          lassign [list $x $y] middle_x middle_y
        }
      }
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $middle_x) + abs($y - $middle_y) <= $reach} { continue }
        set target [nearest_clock_leaf $nets $net $x $y $reach]
        if {$target eq "NULL"} { continue }
        $iterm disconnect
        $iterm connect $target
        puts "clock leaf [$net getName]: [[$iterm getInst] getName] moved to [$target getName]"
        incr moved
      }
    }
  }
  return $moved
}

proc measure_pads {head pins x y} {
  set source [$head getNet]
  set before [mean_arrival $pins]
  foreach master $::cts(pads) {
    set first $::pads
    set input $head
    for {set index 0} {$index < $::cts(pad_sample)} {incr index} {
      set input [insert_pad $input $master $x $y]
    }
    estimate_parasitics -placement
    set ::pad_delay($master) [expr {([mean_arrival $pins] - $before) / $::cts(pad_sample)}]
    puts [format "%s in a chain: %.3f ns" $master $::pad_delay($master)]
    for {set index $first} {$index < $::pads} {incr index} {
      set pad [[ord::get_db_block] findInst clock_pad_$index]
      set net [[$pad findITerm X] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
    }
    set ::pads $first
    $head connect $source
  }
  estimate_parasitics -placement
}

# SRAM and tile clock pins off the register tree
set core_clock [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
set tile_clock_pins {}
foreach iterm [$core_clock getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $macros(sram_master)} {
    lappend sram_clock_pins $iterm
    $iterm disconnect
  } elseif {[$master getName] eq $macros(tile_master)} {
    lappend tile_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 2 * 8 || [llength $tile_clock_pins] != [llength $macros(tiles)]} {
  error "found [llength $sram_clock_pins] SRAM and [llength $tile_clock_pins] tile clock pins on [$core_clock getName]"
}

# The clock nets are routed on Metal4 and Metal5 alone, so the tree is built
# on their resistance rather than on the platform's clock estimate.
set_wire_rc -clock -layer $cts(wire_layer)

# register tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts(cluster_size) \
  -distance_between_buffers $cts(buffer_distance) \
  -buf_list $cts(buffers) -root_buf $cts(root_buffer) -sink_clustering_buffer $cts(sink_buffer) \
  -apply_ndr $cts(ndr)
set_propagated_clock [all_clocks]

source $flow_dir/clock_leaves.tcl
set ::split_count 0
while {[split_clock_nets] > 0} {}
puts "$::split_count buffers split the clock nets with more than eight sinks"
puts "[move_far_registers $cts(clock_leaf_length)] registers moved to a nearer leaf of their tree"
puts "[mend_long_clock_leaves $cts(clock_leaf_length) $cts(sink_buffer)] long clock leaves mended"

# The port drives the register tree and the tiles' trunk through root buffers
# of their own beside it, so either can be delayed apart from the other.
set tile_box [[$block findInst [lindex $macros(tiles) 0]] getBBox]
set root_x [expr {[$tile_box xMin] / 1000.0 + $cts(root_inset)}]
set root_y [expr {[$tile_box yMin] / 1000.0 - $cts(trunk_drop)}]
set tree_loads [$core_clock getITerms]
set tree_root [clock_cell register_root $cts(root_buffer) $root_x $root_y $core_clock]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_root
}
estimate_parasitics -placement

set register_pins [register_clock_pins core_clk]
set registers {}
foreach pin $register_pins { dict set registers [get_full_name $pin] 1 }

# The registers on an SRAM's address, data and enables, and those that capture
# its read data. The read access takes 5.3 to 5.5 ns of the period, so the read
# registers belong at the late end of the span as well.
proc port_registers {macro} {
  set inputs [get_pins $macro/* -filter "direction == input"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_cells -of_objects $pin]] ne $macro} {
      lappend clocks $pin
    }
  }
  set outputs [get_pins $macro/* -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $macro} { continue }
    foreach clock [get_pins -of_objects $cell] {
      if {[get_property $clock is_register_clock]} { lappend clocks $clock }
    }
  }
  return [lsort -unique $clocks]
}

# Leaves that are early against a floor near the early end of the span are
# delayed to it by delay cells ahead of their driver, and the leaves of the
# SRAMs' port registers are delayed to the late end, so that the SRAMs can lead
# them without widening the span. Each pass measures again and takes cells out
# of a leaf that overshot.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

set port_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(sram_master)} {
    foreach pin [port_registers [$inst getName]] { dict set port_pins [get_full_name $pin] 1 }
  }
}
set leaves {}
set leaf_nets {}
set port_leaves {}
set times {}
foreach pin $register_pins {
  set time [get_property $pin arrival_max_rise]
  lappend times $time
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} { continue }
  set pure 1
  foreach load [sta_pins [clock_loads $net]] {
    if {![dict exists $registers [get_full_name $load]]} { set pure 0 }
  }
  if {!$pure} { continue }
  dict lappend leaves [[$driver getInst] getName] $pin
  dict set leaf_nets [[$driver getInst] getName] [$driver getNet]
  if {[dict exists $port_pins [get_full_name $pin]]} { dict set port_leaves [[$driver getInst] getName] 1 }
}
proc balance_leaves {floor port_floor} {
  global leaves leaf_nets port_leaves cts pad_delay
  set block [ord::get_db_block]
  dict for {name leaf_pins} $leaves {
    set inst [$block findInst $name]
    set goal [expr {[dict exists $port_leaves $name] ? $port_floor : $floor}]
    lassign [$inst getLocation] x y
    set x [expr {$x / 1000.0}]
    set y [expr {$y / 1000.0}]
    if {![info exists pad_delay]} {
      set loads [clock_loads [dict get $leaf_nets $name]]
      measure_pads [clock_input $inst] [sta_pins $loads] $x $y
    }
    pad_to [clock_input $inst] $leaf_pins $goal $x $y
  }
  estimate_parasitics -placement
}
set floor [quantile $times $cts(leaf_floor)]
set port_floor [quantile $times $cts(port_leaf_floor)]
for {set pass 0} {$pass < $cts(balance_passes)} {incr pass} {
  balance_leaves $floor $port_floor
}
puts [format "leaves padded to %.3f ns, port register leaves to %.3f ns, %d delay cells" $floor $port_floor [llength [get_cells -quiet clock_pad_*]]]

# Each SRAM hangs on the register tree about cts(sram_lead) ahead of its port
# registers, since its address hold is long. Its
# buffer takes the latest tree net within reach that is not too late, and
# delay cells make up the rest. Only nets that tree buffers drive straight
# from the port, with room under the fanout limit, serve.
proc on_free_trunk {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [concat $::cts(tree_buffers) $::cts(pads)]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

set tree_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cts(tree_buffers) [[$inst getMaster] getName]] < 0} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] <= 8 && [on_free_trunk $net]} {
    lappend tree_nets $net
  }
}

set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
set sram_index 0
dict for {macro clock_pins} $srams {
  set target [expr {[mean_arrival [port_registers $macro]] - $cts(sram_lead)}]
  set x 0
  set y 0
  foreach iterm $clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / 2000.0}]
    set y [expr {$y + $pin_y / 2000.0}]
  }
  set y [expr {$y + ([[$block findInst $macro] getOrient] eq "MX" ? $cts(sram_buffer_offset) : -$cts(sram_buffer_offset))}]

  set best ""
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] net_x net_y
    if {abs($net_x / 1000.0 - $x) + abs($net_y / 1000.0 - $y) > $cts(sram_reach)} { continue }
    set arrival [expr {[get_property [sta_pins $driver] arrival_max_rise] + $cts(sram_buffer_delay)}]
    if {$best eq "" || ($arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival)) ||
        ($arrival > $target && $best_arrival > $target && $arrival < $best_arrival)} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best eq ""} { error "no tree net within $cts(sram_reach) um of $macro" }
  set tree_nets [lsearch -all -inline -not -exact $tree_nets $best]
  set net [clock_cell sram_clock_$sram_index $cts(sram_buffer) $x $y $best]
  foreach iterm $clock_pins { $iterm connect $net }
  estimate_parasitics -placement
  incr sram_index
}
estimate_parasitics -placement

proc balance_srams {} {
  global srams cts
  set index 0
  dict for {macro clock_pins} $srams {
    set head [[[ord::get_db_block] findInst sram_clock_$index] findITerm A]
    lassign [$head getAvgXY] found x y
    set target [expr {[mean_arrival [port_registers $macro]] - $cts(sram_lead)}]
    set before [mean_arrival [sta_pins $clock_pins]]
    pad_to $head [sta_pins $clock_pins] $target [expr {$x / 1000.0}] [expr {$y / 1000.0}]
    puts [format "%s: clock pins %.3f ns, goal %.3f ns" $macro $before $target]
    incr index
  }
  estimate_parasitics -placement
}
balance_srams

# leaves and SRAMs once more, after legalization of the delay cells so far
detailed_placement
estimate_parasitics -placement
balance_leaves $floor $port_floor
balance_srams

lassign [tile_insertion $build_dir/ksf_tile/ksf_tile_slow.lib $cts(late_derate)] tile_insertion(min) tile_insertion(max)

# The tiles' pins sit at the middle of their south edges at equal spacing, so an
# H-tree in the band between the tiles and the north SRAM row reaches each of
# them over the same length.
set pin_x {}
foreach iterm $tile_clock_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [expr {$x / 1000.0}]
}
lassign [lsort -real $pin_x] x0 x1 x2 x3
set center [expr {($x0 + $x3) / 2}]
set left [expr {($x0 + $x1) / 2}]
set right [expr {($x2 + $x3) / 2}]
set y $root_y

set trunk [clock_cell tile_trunk_root $cts(trunk_buffer) $root_x $y $core_clock]
set trunk [clock_cell tile_trunk_0 $cts(trunk_buffer) [expr {($root_x + $center) / 2}] $y $trunk]
set trunk [clock_cell tile_trunk_center $cts(trunk_buffer) $center $y $trunk]
set trunk_left [clock_cell tile_trunk_1 $cts(trunk_buffer) [expr {($left + $center) / 2}] $y $trunk]
set trunk_right [clock_cell tile_trunk_2 $cts(trunk_buffer) [expr {($right + $center) / 2}] $y $trunk]
set trunk_left [clock_cell tile_trunk_left $cts(trunk_buffer) $left $y $trunk_left]
set trunk_right [clock_cell tile_trunk_right $cts(trunk_buffer) $right $y $trunk_right]
foreach iterm $tile_clock_pins {
  lassign [$iterm getAvgXY] found x -
  set x [expr {$x / 1000.0}]
  set source [expr {$x < $center ? $trunk_left : $trunk_right}]
  $iterm connect [clock_cell tile_trunk_[[$iterm getInst] getName] $cts(trunk_buffer) $x $y $source]
}
estimate_parasitics -placement

# The tiles' registers go to the middle of the span of the top's registers and
# SRAM pins. Whichever of the two roots is early is delayed. A delay cell ahead
# of a root is slower than one ahead of a leaf, so the offset is measured again
# after each step, and a step that leaves it larger is taken back.
set tile_pins [sta_pins $tile_clock_pins]
set tile_head [[$block findInst tile_trunk_root] findITerm A]
set register_head [[$block findInst register_root] findITerm A]
proc tile_offset {} {
  global register_pins sram_clock_pins tile_pins tile_insertion
  lassign [arrival_range [concat $register_pins [sta_pins $sram_clock_pins]]] early_top - late_top
  return [expr {[mean_arrival $tile_pins] + ($tile_insertion(min) + $tile_insertion(max) - $early_top - $late_top) / 2}]
}
set offset [tile_offset]
for {set pass 0} {$pass < 3 && abs($offset) > $pad_delay([lindex $cts(pads) end]) / 4} {incr pass} {
  puts [format "tile pins %.3f ns, tile registers %+.3f ns from the middle of the top's span" [mean_arrival $tile_pins] $offset]
  if {$offset < 0} {
    set head $tile_head
    set sinks $tile_pins
  } else {
    set head $register_head
    set sinks $register_pins
  }
  set before [mean_arrival $sinks]
  insert_pad $head [lindex $cts(pads) end] $root_x $y
  estimate_parasitics -placement
  set step [expr {[mean_arrival $sinks] - $before}]
  set count [expr {round(abs($offset) / $step) - 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_pad $head [lindex $cts(pads) end] $root_x $y
  }
  estimate_parasitics -placement
  set next [tile_offset]
  if {abs($next) >= abs($offset)} {
    remove_pad $head
    estimate_parasitics -placement
    break
  }
  set offset $next
}
puts [format "tile registers %+.3f ns from the middle of the top's span" [tile_offset]]

global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists only
# now, so the constraints are read again before any timing repair.
set ::clock_tree_built 1
read_constraints
set_repair_slew
estimate_parasitics -placement

proc report_tree {file} {
  global register_pins sram_clock_pins tile_pins tile_insertion srams
  lassign [arrival_range $register_pins] register_min register_mean register_max
  lassign [arrival_range [sta_pins $sram_clock_pins]] sram_min - sram_max
  lassign [arrival_range $tile_pins] tile_min - tile_max
  set track {}
  foreach pin [get_fanin -to [get_ports {trk_valid trk_data*}] -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} { lappend track $pin }
  }
  lassign [arrival_range $track] track_min track_mean track_max
  set tile_register_min [expr {$tile_min + $tile_insertion(min)}]
  set tile_register_max [expr {$tile_max + $tile_insertion(max)}]
  set low [tcl::mathfunc::min $register_min $sram_min $tile_register_min]
  set high [tcl::mathfunc::max $register_max $sram_max $tile_register_max]
  puts $file "late rise arrivals, slow corner"
  puts $file [format "registers       %6.3f to %6.3f ns, mean %6.3f ns, %d pins" $register_min $register_max $register_mean [llength $register_pins]]
  puts $file [format "trk_ registers  %6.3f to %6.3f ns, mean %6.3f ns, %d pins" $track_min $track_max $track_mean [llength $track]]
  puts $file [format "SRAM pins       %6.3f to %6.3f ns" $sram_min $sram_max]
  puts $file [format "tile pins       %6.3f to %6.3f ns, their registers %6.3f to %6.3f ns" $tile_min $tile_max $tile_register_min $tile_register_max]
  puts $file [format "both levels     insertion %6.3f ns, skew %6.3f ns" $high [expr {$high - $low}]]
  dict for {macro clock_pins} $srams {
    lassign [arrival_range [port_registers $macro]] low mean high
    lassign [arrival_range [sta_pins $clock_pins]] pin_low - pin_high
    puts $file [format "%-26s %6.3f to %6.3f ns, %5.3f ns ahead of its port registers (%6.3f to %6.3f ns)" \
      $macro $pin_low $pin_high [expr {$mean - $pin_high}] $low $high]
  }
}
report_tree stdout

# Setup repair is bounded in iterations, so that paths that no sizing can
# mend do not hold up the stage.
repair_timing -setup -verbose -max_iterations $cts(setup_iterations)
if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
  repair_timing -setup -skip_buffering -verbose -max_iterations $cts(setup_iterations)
}
repair_timing -hold -hold_margin $cts(hold_margin) -verbose
detailed_placement
check_placement -verbose -report_file_name $report_dir/10_cts_check.rpt

# report
estimate_parasitics -placement
set report [open $report_dir/10_cts.rpt w]
report_corner_slack $report
puts $report "instances [llength [$block getInsts]], clock delay cells [llength [get_cells -quiet clock_pad_*]]"
report_tree $report
close $report
file delete $report_dir/10_cts_latency.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report_dir/10_cts_latency.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/10_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report_dir/10_cts_timing.rpt

write_db $::env(OUTPUT)
