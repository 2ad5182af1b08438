source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_eco.tcl
source $flow_dir/clock_leaves.tcl
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells $cts(dont_use)]

# Extraction as in sign-off: the cut resistances of the kit's technology LEF
# (rc_cut_ohms in load.tcl), which the platform's setRC.tcl sets to a tenth, and the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The
# scale alone moved the routed tile's setup from -2.39 to sign-off's -3.27 ns,
# so each corner reads its own copy of the SPEF with that unit. Extraction
# rewrites the wires it reads, and the detailed router then stops on them
# (DRT-1010), so it runs on a copy of the database in a session of its own.
proc extract_corners {spef} {
  set base [file rootname $spef]_extract
  write_db $base.odb
  set file [open $base.tcl w]
  puts $file [subst -nocommands {
    set_thread_count $::env(THREADS)
    read_db $base.odb
    foreach {layer ohms} {$::rc_cut_ohms} {
      [[ord::get_db_tech] findLayer \$layer] setResistance \$ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
  }]
  close $file
  exec openroad -no_init -no_splash -exit $base.tcl > $base.log 2>@1
  file delete $base.odb $base.tcl

  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $::corners {
    set scale [dict get $::rc_capacitance_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $spef"
    }
    set file [open $spef.$corner w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
}

# The repair works in the functional mode alone. Shift holds scan enable,
# test mode and the reset high and gives the chain ports no hold budget, but its
# constraints cannot be read over the functional ones and back in one session:
# on the routed tile of run R3 the functional hold read -0.035 ns before the
# round trip and +0.009 ns after it, with loads and driving cells kept, so the
# shift mode is judged by sign-off alone. Scan enable stays free in the
# functional constraints of the flow, so the scan paths get hold repair at speed.

# instance masters, places and the net on each pin, to find what a round changed
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $state
}

# Nets to route again: every net of a cell that is new, removed, resized or
# moved, and on a cell that kept its master and place only the old and the new
# net of a pin that changed nets. On run R7's routed tile a round that routed
# every net of each changed cell again took _05711_, whose pins had not
# changed, from 0.104 to 0.246 pF, since its cell only gained a new driver on
# another pin.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
      foreach {pin net} $pins { dict set names $net 1 }
      if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 2] { dict set names $net 1 }
      }
      continue
    }
    set old [lindex [dict get $before $name] 2]
    foreach {pin net} $pins {
      if {![dict exists $old $pin] || [dict get $old $pin] ne $net} {
        dict set names $net 1
        if {[dict exists $old $pin]} { dict set names [dict get $old $pin] 1 }
      }
    }
    foreach {pin net} $old {
      if {![dict exists $pins $pin]} { dict set names $net 1 }
    }
  }
  dict for {name state} $before {
    if {![dict exists $seen $name]} {
      foreach {pin net} [lindex $state 2] { dict set names $net 1 }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  return $nets
}

# repair_design puts the buffer that splits a net over the fanout limit beside
# the net's driver. On run R7's routed tile the antenna diodes of detailed
# routing took six nets over the limit, and one such sg13g2_buf_1, fanout7394,
# stood at the tile's edge 140 to 480 um from its eight loads, which took
# setup from -0.456 to -1.585 ns. A new fanout buffer farther than
# eco(fanout_buffer_reach) um from the centre of its loads moves there, and
# legalization finds it a site.
proc move_fanout_buffers {before} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match fanout* [$inst getName]]} { continue }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "NULL"} { continue }
    set xs {}
    set ys {}
    foreach sink [$output getITerms] {
      if {![$sink isInputSignal]} { continue }
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} { continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x0 y0
    if {hypot($x - $x0, $y - $y0) / $microns > $::eco(fanout_buffer_reach)} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# IHP's fanout limit of 8 binds clock nets too. The tree builder left some roots
# with more sinks, which are split here by position, each group behind a buffer
# of the driver's own kind at the group's centroid.
proc split_clock_nets {} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      } else {
        set driver $iterm
      }
    }
    if {[llength $sinks] <= 8 || $driver eq "NULL"} { continue }
    set master [[$driver getInst] getMaster]
    set buffer [expr {[$master getName] in [concat $::cts(buffers) $::cts(root_buffer)] ? [$master getName] : $::eco(clock_buffer)}]

    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set groups [expr {([llength $sinks] + 7) / 8}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members] / $microns}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members] / $microns}]
      set name [$net getName]_split$group
      insert_buffer -buffer_cell $buffer -load_pins [lmap sink $members { sta::find_pin [lindex $sink 0] }] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_clock
    }
    incr splits
  }
  return $splits
}

# Scan enable stays free in the flow's functional constraints, for hold repair
# on the chains at speed, but sign-off holds it low in its functional mode and
# times shift at 40 ns. Setup is therefore repaired and judged with scan enable
# held low, as signed off, and hold with it free, which covers both modes' hold
# paths. On run R7's routed tile a round judged with it free kept its worst
# setup path on scan_en into a road-buffer clock gate (-1.138 ns), a path that
# neither sign-off mode has at the core period.
proc with_scan_held {script} {
  set_case_analysis 0 [get_ports scan_en]
  set code [catch {uplevel 1 $script} result]
  unset_case_analysis [get_ports scan_en]
  if {$code} { error $result }
  return $result
}

# the next stronger cell of a master's family that the flow may use, or ""
proc stronger_master {master} {
  if {![regexp {^(.+)_(\d+)$} $master -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other]} { continue }
    if {$name in $::cts(dont_use) || [[ord::get_db] findMaster $name] eq "NULL"} { continue }
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# Gates and buffers on the setup paths under margin whose output slew passes a
# limit go one drive step up per pass, with scan enable held low as signed off.
# The launching clock's tree is left alone: a clock gate is a sequential cell,
# and without the check on clock nets the first trial took its tree buffers
# for data stages.
# The limit steps down the list whenever a pass finds nothing above it. The
# parasitics stay as extracted, so each pass is timed on the routed wires with
# the new pin capacitances until legalization moves a cell. On run R7's routed
# tile the road buffer's select tree ran through sg13g2_buf_1 fanout buffers at
# slews up to 0.94 ns, and one pass of 66 cells took setup from -0.456 to
# +0.053 ns on sign-off's parasitics.
proc size_slow_stages {corner margin slew_limits passes} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_en]
  set resized [dict create]
  set slew_limit [lindex $slew_limits 0]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set worst [sta::worst_slack -corner $corner -max]
    if {$worst >= $margin} { break }
    # path objects last only until the next timing query, so names are taken first
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    set paths [lmap end $ends { lmap pin [lreverse [[$end path] pins]] { get_full_name $pin } }]
    set chosen [dict create]
    foreach path $paths {
      set launched 0
      foreach pin_name $path {
        if {[string first / $pin_name] < 0} { continue }
        set pin [sta::find_pin $pin_name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
        set dbinst [sta::sta_to_db_inst [$pin instance]]
        set master [$dbinst getMaster]
        set output [expr {[sta::pin_direction $pin] eq "output"}]
        if {[$master isSequential]} {
          if {$output} { set launched 1 }
          continue
        }
        if {!$launched || !$output || [$dbinst isDoNotTouch]} { continue }
        if {[get_property $pin slew_max] <= $slew_limit} { continue }
        set stronger [stronger_master [$master getName]]
        if {$stronger ne ""} { dict set chosen [$dbinst getName] $stronger }
      }
    }
    puts "sizing pass $pass: [llength $paths] endpoints under [format %.2f $margin] ns, worst [format %.3f $worst] ns,\
      [dict size $chosen] cells over [format %.2f $slew_limit] ns of slew to upsize"
    if {[dict size $chosen] == 0} {
      set slew_limits [lrange $slew_limits 1 end]
      if {[llength $slew_limits] == 0} { break }
      set slew_limit [lindex $slew_limits 0]
      continue
    }
    dict for {name stronger} $chosen {
      set dbinst [$block findInst $name]
      if {![dict exists $resized $name]} { dict set resized $name [[$dbinst getMaster] getName] }
      $dbinst swapMaster [[ord::get_db] findMaster $stronger]
    }
  }
  puts "sizing: [dict size $resized] cells upsized, worst setup [format %.3f [sta::worst_slack -corner $corner -max]] ns at $corner"
  unset_case_analysis [get_ports scan_en]
  return $resized
}

# Outputs whose hold at the fast corner is under margin get a delay cell ahead
# of their port buffer. The down lanes' gated clocks reach their hop registers
# about 50 ps before the mean arrival that the output budgets count from, which
# left five chain outputs at -0.014 ns at sign-off (run R7).
proc delay_early_outputs {corner margin cell} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
  set ports [lmap end $ends { get_full_name [lindex [[$end path] pins] 0] }]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set delayed 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { continue }
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "output $port has no driving cell" }
    set buffer [$driver getInst]
    set input {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { lappend input [sta::find_pin [$buffer getName]/[[$iterm getMTerm] getName]] }
    }
    if {[llength $input] != 1} { error "the cell driving output $port, [$buffer getName], has [llength $input] inputs" }
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $input -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
      -buffer_name hold_delay_$delayed -net_name hold_delay_net_$delayed
    incr delayed
  }
  puts "hold: $delayed outputs under [format %.3f $margin] ns at $corner given a $cell, worst hold now [format %.3f [sta::worst_slack -corner $corner -min]] ns"
  return $delayed
}

# Nets over the fanout limit as sign-off counts them: antenna diodes count as
# capacitance and not as fanout. The diodes that detailed routing adds took six
# nets of run R7's routed tile to 9 to 11 loads in OpenSTA's count, and the
# buffers that repair_design put in to split them broke setup.
proc fanout_violations {} {
  set count 0
  set file [open $::report_dir/12_eco_fanout.rpt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::route(diode)} { incr loads }
    }
    if {$loads > $::eco(max_fanout)} {
      puts $file "[$net getName] $loads"
      incr count
    }
  }
  close $file
  return $count
}

# nets whose loads pass the fanout limit only with their antenna diodes
proc diode_fanout_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set loads 0
    set diodes 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[[[$iterm getInst] getMaster] getName] eq $::route(diode)} { incr diodes } else { incr loads }
    }
    if {$loads <= $::eco(max_fanout) && $loads + $diodes > $::eco(max_fanout)} {
      lappend nets $net
    }
  }
  return $nets
}

# The violation counts crash unless the checks have been reported once.
proc limit_violations {round} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/12_eco_${round}_limits.rpt
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [fanout_violations]
}

# slack at both corners, limit violations, routing state
proc report_round {round markers antenna_nets} {
  set file [open $::report_dir/12_eco_$round.rpt w]
  puts $file "round $round: router violations $markers, antenna nets $antenna_nets"
  puts $file "scan enable held low (functional mode as signed off):"
  with_scan_held { report_corner_slack $file }
  puts $file "scan enable free (hold of both modes):"
  report_corner_slack $file
  set ::limits [limit_violations $round]
  lassign $::limits slews capacitances fanouts
  puts $file "slew violations $slews, capacitance violations $capacitances, fanout violations without diodes $fanouts"

  puts $file "instances [llength [[ord::get_db_block] getInsts]]"
  close $file
  with_scan_held {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::report_dir/12_eco_${round}_timing.rpt
  }
  report_checks -path_delay min -group_path_count 5 >> $::report_dir/12_eco_${round}_timing.rpt
}

# worst setup slack with scan enable held low, or worst hold slack with it
# free, over the loaded corners
proc worst_slack_all {} {
  set worst 1e9
  foreach corner $::corners {
    set setup [with_scan_held { sta::worst_slack -corner $corner -max }]
    set worst [expr {min($worst, $setup, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}

proc clean {markers antenna_nets} {
  if {[worst_slack_all] < 0} { return 0 }
  expr {$markers == 0 && $antenna_nets == 0 && $::limits eq {0 0 0}}
}

set spef [file rootname $::env(OUTPUT)].spef
set route_args [list -verbose 1]

# The nets that a round reroutes are laid among finished wires, which already
# hold their tracks, so the derating that keeps room for pin access before
# detailed routing is counted twice. On run R7's routed tile, a round routed
# with the stage's own adjustments and 100 congestion iterations found gcells
# with no capacity left and sent the nets of the road buffer's select tree
# around them: fanout4836's net went from 0.18 to 0.52 pF with its pins moved
# by at most 11 um, and setup from -0.456 to -4.906 ns. The round routes with
# no adjustment and few congestion iterations, and the detailed router
# settles the local crowding.
set_routing_layers -signal [join $route(signal_layers) -]
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $eco(route_adjustment)
}
extract_corners $spef
report_round 0 0 [check_antennas]
set markers 0
set antenna_nets 0
write_db [file rootname $::env(OUTPUT)]_round0.odb
set best_round 0
set best_slack [worst_slack_all]

for {set round 1} {$round <= $eco(rounds) && ![clean $markers $antenna_nets]} {incr round} {
  set before [snapshot]
  remove_fillers

  # On the routed tile the repair commands made setup worse or crashed (see
  # settings_eco.tcl), so the tile's round sizes its slow stages and delays its
  # early outputs on the extracted parasitics instead.
  if {$eco(method) eq "size"} {
    size_slow_stages slow $eco(size_margin) $eco(size_slews) $eco(size_passes)
    delay_early_outputs fast $eco(output_hold_margin) $eco(hold_delay_cell)
  } else {
    # Nets that repair touches are timed on a placement estimate until the next
    # extraction, and the rest keep their extracted values. The margins cover that
    # estimate.
    est::set_parasitics_src placement
    # repair_design would also split nets whose loads pass the fanout limit only
    # with their antenna diodes, so those nets are dont_touch while it runs.
    set diode_fanout [diode_fanout_nets]
    foreach net $diode_fanout { $net setDoNotTouch 1 }
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) -verbose
    foreach net $diode_fanout { $net setDoNotTouch 0 }
    puts "round $round: [llength $diode_fanout] nets over the fanout limit only with diodes kept,\
      [move_fanout_buffers $before] new fanout buffers moved to their loads"
    split_clock_nets
    puts "round $round: [mend_long_clock_leaves $eco(clock_leaf_length) $eco(clock_leaf_buffer)] long clock leaves mended"
    with_scan_held {
      repair_timing -setup -setup_margin $eco(setup_margin) -verbose
      if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
        repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffering -verbose
      }
    }
    repair_timing -hold -hold_margin $eco(hold_margin) -verbose
  }

  # Registers keep their cells. The hop registers fill rows packed at the
  # tile's edges, and in run R3 a resized one found no site among them (DPL-0036
  # once legalization was bounded, a move of up to 393 um when it was not).
  # Keeping them from resizing by dont_touch also stops buffering at their
  # pins (RSZ-3006), so a register that the repair resized gets its cell back.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || ![[$inst getMaster] isSequential]} { continue }
    set was [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $was} {
      $inst swapMaster [[ord::get_db] findMaster $was]
      incr restored
    }
  }
  puts "round $round: $restored resized registers given their cells back"

  # Only new and resized cells move, no farther than eco(legal_reach) across
  # and up, or else eco(legal_reach_far). The hop registers and the logic at
  # their pins fill the tile's edges: in a trial round on run R3, 247 new
  # buffers there (hold buffers of the chain inputs, long-wire buffers, clock
  # splits) found no site within 100 um across and 10 rows up.
  set wanted [dict create]
  foreach inst [$block getInsts] {
    dict set wanted [$inst getName] [$inst getLocation]
  }
  set locked [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
    if {[lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      dict set locked $name $inst
    }
  }
  if {[catch {detailed_placement -max_displacement $eco(legal_reach)}]} {
    puts "round $round: legalization within $eco(legal_reach) um failed, again within $eco(legal_reach_far) um"
    detailed_placement -max_displacement $eco(legal_reach_far)
  }
  puts "round $round: [dict size $locked] cells locked in placement"

  # legalization's moves from where the repair put each cell
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $wanted $name]} { continue }
    lassign [dict get $wanted $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $microns}]
    if {$moved > 0} { lappend moves [list $moved $name] }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set far 0
  foreach move $moves {
    if {[lindex $move 0] >= 20.0} { incr far }
  }
  puts "round $round: [llength $moves] cells moved in legalization, $far of them 20 um or more, farthest [lrange $moves 0 4]"
  dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/12_eco_check.rpt

  set touched [changed_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "round $round: [llength $touched] nets to route again"

  # Global routing takes every net with wires as routed, so it routes only those
  # whose wires were destroyed. Incremental routing through the repair fails, as it
  # reads a changed net's route from wires that miss a moved or resized pin
  # (GRT-0703), and repair builds no tree from such routes (RSZ-0074). The wires
  # count against the derated capacity, so the global router reports overflow
  # that the detailed router then clears.
  global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion \
    -congestion_report_file $report_dir/12_eco_${round}_congestion.rpt
  set drc_report $report_dir/12_eco_${round}_drc.rpt
  detailed_route -output_drc $drc_report {*}$route_args

  # Each antenna round reroutes only what the new diodes touch. The detailed
  # router refuses the guides that repair_antennas makes incrementally after a
  # global route that ended congested (DRT-0352, seen on the tile's first round),
  # so the touched nets lose their wires and a full global route makes new guides.
  for {set antenna_round 0} {$antenna_round < $route(antenna_rounds) && [check_antennas] > 0} {incr antenna_round} {
    set before_diodes [snapshot]
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
    set touched [changed_nets $before_diodes]
    foreach net $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "round $round, antenna round $antenna_round: [llength $touched] nets to route again"
    global_route -congestion_iterations $eco(congestion_iterations) -allow_congestion
    detailed_route -output_drc $drc_report {*}$route_args
  }
  set antenna_nets [check_antennas -report_file $report_dir/12_eco_${round}_antennas.rpt]
  global_connect

  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  extract_corners $spef
  report_round $round $markers $antenna_nets
  write_db [file rootname $::env(OUTPUT)]_round$round.odb
  if {[worst_slack_all] > $best_slack && $markers == 0} {
    set best_round $round
    set best_slack [worst_slack_all]
  }
}

# A round that leaves the worst slack lower than an earlier one is dropped,
# since a trial round on the tile of run R3 took it from -0.499 to -2.83 ns.
set last_round [expr {$round - 1}]
if {$best_round == $last_round} {
  write_db $::env(OUTPUT)
} else {
  puts "eco: round $best_round kept, worst slack [format %.3f $best_slack] ns, against [format %.3f [worst_slack_all]] ns after round $last_round"
  file copy -force [file rootname $::env(OUTPUT)]_round$best_round.odb $::env(OUTPUT)
}
set file [open $report_dir/12_eco.rpt w]
puts $file "rounds run $last_round, round kept $best_round, worst setup or hold slack [format %.3f $best_slack] ns"
close $file
if {![clean $markers $antenna_nets]} {
  puts "eco: not clean after $last_round rounds, see $report_dir/12_eco_$last_round.rpt"
}
