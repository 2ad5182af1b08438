source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_top_route.tcl
source $flow_dir/clock_pads.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells $cts(dont_use)]

# The tree stage balances both levels on placement estimates. On the routed top
# of run T9 the tiles' pins came 0.15 ns apart and the top's gated trees late,
# so the core clock spanned 0.838 ns over every register of both levels against
# 0.7, where the tree stage had read 0.658. This stage measures the routed
# clock on sign-off's extraction and delays whatever is early against the
# late end less clock(span_goal): a tile's trunk branch, a leaf of the top's
# registers, a register or an SRAM's clock buffer. Only delay cells are taken
# out, so the SRAMs' port registers stay at the late end.

# span to reach over both levels at slow (ns, against the specification's
# 0.7), rounds, delay cells (coarse, fine, finest) and how far legalization
# may move one (um, x and y)
set clock(span_goal) 0.62
set clock(rounds) 3
set clock(pads) {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set clock(pad_reach) {100 40}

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

  set file [open $base.spef]
  set text [read $file]
  close $file
  foreach corner $::corners {
    set scale [dict get $::rc_capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $base.spef"
    }
    set file [open $base.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $base.$corner.spef
    file delete $base.$corner.spef
  }
}

set block [ord::get_db_block]
set register_pins [register_clock_pins core_clk]
lassign [register_leaves $register_pins] leaves others
lassign [tile_insertion $build_dir/ksf_tile/ksf_tile_slow.lib $cts(late_derate)] insertion_min insertion_max

# Heads: the input ahead of which delay cells go, with the clock pins behind
# it. A tile's delay cells go ahead of its trunk's last buffer, which keeps
# driving the pin, since the tile's Liberty takes its insertion as fixed
# whatever the pin's slew (0.18 pF of pin, on which a delay cell alone added
# 0.5 to 1.0 ns). The trunk's wire into that buffer is routed again, which
# moved a tile by up to 0.05 ns more or less than its cells' delay, so a head
# that ends past the late end by less than a quarter of a fine cell keeps its
# cells.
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
if {[dict size $tile_heads] != [llength $macros(tiles)] || [dict size $sram_heads] != 8} {
  error "found [dict size $tile_heads] tile trunk ends and [dict size $sram_heads] SRAM clock buffers"
}

# late arrival ranges of the top's registers, the SRAM pins and each tile's registers
proc clock_ranges {} {
  global register_pins sram_heads tile_heads insertion_min insertion_max
  set ranges [dict create]
  lassign [arrival_range $register_pins] low - high
  dict set ranges registers [list $low $high]
  set sram_pins {}
  dict for {name head} $sram_heads { lappend sram_pins {*}[lindex $head 1] }
  lassign [arrival_range $sram_pins] low - high
  dict set ranges srams [list $low $high]
  dict for {tile head} $tile_heads {
    set arrival [get_property [lindex $head 1] arrival_max_rise]
    dict set ranges $tile [list [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}]]
  }
  return $ranges
}

proc report_ranges {file title ranges} {
  set low {}
  set high {}
  puts $file "$title, late rise arrivals at slow"
  dict for {name range} $ranges {
    lassign $range first last
    lappend low $first
    lappend high $last
    puts $file [format "  %-10s %6.3f to %6.3f ns" $name $first $last]
  }
  set span [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]
  puts $file [format "  span %.3f ns, insertion %.3f ns" $span [tcl::mathfunc::max {*}$high]]
  return $span
}

# One delay cell's delay, measured in a short chain of each kind ahead of head.
proc measure_chain {head} {
  set source [$head getNet]
  lassign [[$head getInst] getLocation] x y
  foreach master $::clock(pads) {
    set first $::pads
    set input $head
    for {set index 0} {$index < $::cts(pad_sample)} {incr index} {
      set input [insert_pad $input $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    # each cell goes in ahead of the one before, so the first is the last in the chain
    set chain_start [get_pins clock_pad_[expr {$::pads - 1}]/X]
    set chain_end [get_pins clock_pad_$first/X]
    set ::pad_delay($master) [expr {([get_property $chain_end arrival_max_rise] - [get_property $chain_start arrival_max_rise]) / ($::cts(pad_sample) - 1)}]
    if {$::pad_delay($master) <= 0} { error "$master measured at $::pad_delay($master) ns in a chain" }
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
}

# The delay cells that bring a head closest to the middle of its window: up
# to three coarse ones and up to four of each fine kind.
proc pad_choice {least most} {
  lassign $::clock(pads) coarse fine finest
  set goal [expr {$most >= $least ? ($least + $most) / 2 : $least}]
  set best {}
  set best_error 1e9
  for {set c 0} {$c <= 3} {incr c} {
    for {set f 0} {$f <= 4} {incr f} {
      for {set g 0} {$g <= 4} {incr g} {
        set delay [expr {$c * $::pad_delay($coarse) + $f * $::pad_delay($fine) + $g * $::pad_delay($finest)}]
        set error [expr {abs($delay - $goal) + 0.001 * ($c + $f + $g)}]
        if {$error < $best_error} {
          set best_error $error
          set best [concat [lrepeat $c $coarse] [lrepeat $f $fine] [lrepeat $g $finest]]
        }
      }
    }
  }
  return $best
}

# A head whose pins start before the floor gets delay cells, aimed at the
# middle of what it lacks and what the late end allows. One whose pins end
# past the late end loses delay cells.
proc plan_step {plan head low last floor high} {
  upvar $plan steps
  if {$low < $floor} {
    set masters [pad_choice [expr {$floor - $low}] [expr {$high - $last}]]
    if {[llength $masters] > 0} { lappend steps [list $head add $masters] }
  } elseif {$last > $high + $::pad_delay([lindex $::clock(pads) end]) / 4} {
    lappend steps [list $head remove [expr {$last - $high}]]
  }
}

proc plan_pads {floor high} {
  global leaves others tile_heads sram_heads insertion_min insertion_max block
  set plan {}
  dict for {tile head} $tile_heads {
    lassign $head iterm pin
    set arrival [get_property $pin arrival_max_rise]
    plan_step plan $iterm [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}] $floor $high
  }
  dict for {name head} $sram_heads {
    lassign $head iterm clock_pins
    lassign [arrival_range $clock_pins] low - last
    plan_step plan $iterm $low $last $floor $high
  }
  dict for {name leaf_pins} $leaves {
    lassign [arrival_range $leaf_pins] low - last
    plan_step plan [clock_input [$block findInst $name]] $low $last $floor $high
  }
  foreach pin $others {
    set arrival [get_property $pin arrival_max_rise]
    plan_step plan [sta::sta_to_db_pin $pin] $arrival $arrival $floor $high
  }
  return $plan
}

set ::pads 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> index]} { set ::pads [expr {max($::pads, $index + 1)}] }
}
set report [open $report_dir/12_clock.rpt w]
read_extraction 12_clock_before
set span [report_ranges $report "routed tree" [clock_ranges]]
if {[llength $others]} {
  lassign [arrival_range $others] low - high
  puts $report [format "  %d registers on clock nets that drive more than registers, %.3f to %.3f ns" [llength $others] $low $high]
  flush $report
}

# The late end is the latest arrival behind a head without a delay cell of
# ours right ahead of it. The tree stage pads the leaves of the SRAMs' port
# registers to the late end, and routing moved some of them further: in run
# T10 the latest, at 3.991 ns, stood behind four cells, and holding the late
# end there would have put 740 delay cells into 261 branches. Such a leaf
# gives cells back down to the late end instead.
proc padded {head} {
  set driver [[$head getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [string match clock_pad_* [[$driver getInst] getName]]}]
}

proc fixed_late_end {} {
  global leaves others tile_heads sram_heads insertion_max block
  set high 0.0
  dict for {tile head} $tile_heads {
    lassign $head iterm pin
    if {![padded $iterm]} { set high [expr {max($high, [get_property $pin arrival_max_rise] + $insertion_max)}] }
  }
  dict for {name head} $sram_heads {
    lassign $head iterm clock_pins
    if {![padded $iterm]} { set high [expr {max($high, [lindex [arrival_range $clock_pins] 2])}] }
  }
  dict for {name leaf_pins} $leaves {
    if {![padded [clock_input [$block findInst $name]]]} { set high [expr {max($high, [lindex [arrival_range $leaf_pins] 2])}] }
  }
  foreach pin $others {
    set high [expr {max($high, [get_property $pin arrival_max_rise])}]
  }
  return $high
}

set high [fixed_late_end]
set floor [expr {$high - $clock(span_goal)}]
for {set round 0} {$round < $clock(rounds) && $span > $clock(span_goal)} {incr round} {
  if {![info exists ::pad_delay]} { measure_chain [lindex [dict get $tile_heads [lindex $macros(tiles) 0]] 0] }
  set plan [plan_pads $floor $high]
  if {[llength $plan] == 0} { break }

  # delay cells beside each head, then legalized with every other cell held
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set touched {}
  set removed 0
  foreach step $plan {
    lassign $step head action amount
    lassign [[$head getInst] getLocation] x y
    if {$action eq "add"} {
      lappend touched [$head getNet]
      foreach master $amount {
        set head [insert_pad $head $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    } else {
      while {$amount > $::pad_delay([lindex $::clock(pads) end]) / 4} {
        set delay [remove_pad $head]
        if {$delay == 0} { break }
        set amount [expr {$amount - $delay}]
        incr removed
      }
      lappend touched [$head getNet]
    }
  }
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
      lappend touched [[$inst findITerm X] getNet]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $clock(pad_reach)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/12_clock_check.rpt
  puts $report [format "round %d: floor %.3f ns, late end %.3f ns, %d heads, %d delay cells added, %d taken out" $round $floor $high [llength $plan] $added $removed]
  flush $report

  # only the nets around the new cells are routed again, with the clock layers of the global route
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -congestion_iterations 5 -allow_congestion
  set drc_report $report_dir/12_clock_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set antenna_round 0} {$antenna_round < $route(antenna_rounds) && [check_antennas] > 0} {incr antenna_round} {
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $drc_report -verbose 1
  }
  set antenna_nets [check_antennas -report_file $report_dir/12_clock_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  global_connect
  if {$markers > 0 || $antenna_nets > 0} {
    close $report
    error "clock: $markers router violations and $antenna_nets antenna nets after rerouting"
  }

  read_extraction 12_clock_round$round
  set span [report_ranges $report "round $round, routed" [clock_ranges]]
  flush $report
}
close $report
write_db $::env(OUTPUT)
