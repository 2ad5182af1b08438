source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings_top_route.tcl
set ::clock_tree_built 1
read_constraints

# Sign-off holds every pin to its Liberty slew limit at each corner on its own
# extraction. The top's repair stage (12_eco) repairs slew before it adds hold
# cells, and a hold cell that legalization then sets far from its load, or a
# net that the SRAM diodes load further, can leave an SRAM input over the
# SRAM's limit (0.5952 ns at slow). This stage extracts the routed top as
# sign-off does, reads the pins over their limit at slow, and gives the pins
# over it on one net a buffer at their centre that drives them alone, with the
# SRAM diodes beside them, so that each diode stays on its pin's net. Only the
# new buffers are legalized, and only the nets that they split are routed
# again. The stage fails if a pin stays over its limit, or if a pin over it
# is not a load that a buffer can take.

# buffer, and how far legalization may move a buffer (um, x and y)
set pin_slew(buffer) sg13g2_buf_4
set pin_slew(reach) {100 40}

if {$corners ne "slow"} { error "the pin slew stage measures at slow alone, not $corners" }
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
  # sign-off reads the extraction at slow with its capacitance unit scaled by
  # the slow corner's factor (load.tcl, rc_capacitance_scale)
  set file [open $base.spef]
  set text [read $file]
  close $file
  set scale [dict get $::rc_capacitance_scale slow]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "extraction for $name: no line '*C_UNIT 1 PF' in $base.spef"
  }
  set file [open $base.spef w]
  puts -nonewline $file $text
  close $file
  read_spef $base.spef
}

# Pins over their slew limit, as {pin limit slew}, from OpenSTA's own report;
# a line that is not a header, a rule or a violation stops the stage.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 4
  set text [utl::teeStringEnd]
  set violators {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
        || [regexp {^-+$} $line]} { continue }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend violators [list $pin $limit $slew]
      continue
    }
    error "pin slew: unread line in the slew report: $line"
  }
  return $violators
}

proc report_state {file title} {
  set violators [slew_violators]
  puts $file [format "%s: %d pins over their slew limit at slow" $title [llength $violators]]
  foreach item $violators {
    lassign $item pin limit slew
    puts $file [format "  %.4f ns (at most %.4f)  %s on %s" $slew $limit $pin [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  }
  puts $file [format "  worst slack at slow: setup %.4f ns, hold %.4f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
  flush $file
  return $violators
}

# the SRAM diode beside an SRAM input, by the name that global_route_top.tcl gives it
proc sram_diode {iterm} {
  set name antenna_sram_[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName] _]
  return [[ord::get_db_block] findInst $name]
}

set report [open $report_dir/12_pin_slew.rpt w]
read_extraction 12_pin_slew_before
set over [report_state $report "routed"]

# pins over the limit, by net
set groups [dict create]
foreach item $over {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
  if {![$iterm isInputSignal]} { error "pin slew: [lindex $item 0] is over its limit and is not a signal input" }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} { error "pin slew: [lindex $item 0] is on [$net getName], not a signal net" }
  dict lappend groups [$net getName] $iterm
}

set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^pin_slew_(\d+)$} [$inst getName] -> index]} { set buffers [expr {max($buffers, $index + 1)}] }
}
set first $buffers
set touched {}
set master [[ord::get_db] findMaster $pin_slew(buffer)]
if {$master eq "NULL"} { error "pin slew: no master $pin_slew(buffer)" }
dict for {name iterms} $groups {
  set source [$block findNet $name]
  # the pins and the SRAM diodes beside them move to the buffer's net
  set moved {}
  foreach iterm $iterms {
    lappend moved $iterm
    set diode [sram_diode $iterm]
    if {$diode ne "NULL"} {
      set diode_iterm [$diode findITerm A]
      if {[$diode_iterm getNet] ne $source} { error "pin slew: [$diode getName] is not on its pin's net $name" }
      lappend moved $diode_iterm
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "pin slew: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location" }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $moved])}]
  set y [expr {round($sum_y / [llength $moved])}]
  set cell pin_slew_$buffers
  set inst [odb::dbInst_create $block $master $cell]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${cell}_out]
  $net setSigType SIGNAL
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  puts $report [format "%s (%s) at %.1f, %.1f um on %s drives %d pins and %d diodes" $cell $pin_slew(buffer) \
    [expr {$x / $microns}] [expr {$y / $microns}] $name [llength $iterms] [expr {[llength $moved] - [llength $iterms]}]]
  lappend touched $source $net
  incr buffers
}
set added [expr {$buffers - $first}]
puts $report "buffers added $added"
flush $report

if {$added > 0} {
  global_connect
  # only the new buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match pin_slew_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $pin_slew(reach)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/12_pin_slew_check.rpt
  for {set index $first} {$index < $buffers} {incr index} {
    set inst [$block findInst pin_slew_$index]
    lassign [$inst getLocation] x y
    puts $report [format "pin_slew_%d placed at %.1f, %.1f um" $index [expr {$x / $microns}] [expr {$y / $microns}]]
  }

  # the split nets are routed again
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -congestion_iterations 5 -allow_congestion
  set drc_report $report_dir/12_pin_slew_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  for {set antenna_round 0} {$antenna_round < $route(antenna_rounds) && [check_antennas] > 0} {incr antenna_round} {
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $drc_report -verbose 1
  }
  set antenna_nets [check_antennas -report_file $report_dir/12_pin_slew_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  global_connect
  if {$markers > 0 || $antenna_nets > 0} {
    close $report
    error "pin slew: $markers router violations and $antenna_nets antenna nets after rerouting"
  }

  read_extraction 12_pin_slew_after
  set over [report_state $report "after the buffers, routed"]
}
close $report
if {[llength $over] > 0} {
  error "pin slew: [llength $over] pins stay over their slew limit at slow, see $report_dir/12_pin_slew.rpt"
}
write_db $::env(OUTPUT)
