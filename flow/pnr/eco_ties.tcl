source [file join [file dirname [info script]] load.tcl]

# Tie cells far from their loads. The repairs leave tie cells alone, and in run
# T9 the tie of u_hit3's unused B_DIN[19] stood 1.2 mm from the pin, whose wire
# gave it 0.397 ns of slew at fast against the SRAM's 0.38 ns. Each tie farther than
# eco(tie_reach) um from the centre of its loads moves there, legalization
# finds it the nearest site, and its net is routed again.
set eco(tie_reach) 50
set eco(legal_reach) {100 40}

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set moved {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set xs {}
    set ys {}
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      lassign [$load getAvgXY] found x y
      if {!$found} { lassign [[$load getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} { continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / $microns}]
    if {$distance > $eco(tie_reach)} {
      puts "tie [$inst getName] on [[$iterm getNet] getName]: [format %.1f $distance] um from its loads"
      lappend moved [list $inst $x $y [$iterm getNet]]
    }
  }
}

# only the moved ties are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach tie $moved {
  lassign $tie inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement -max_displacement $eco(legal_reach)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/12_ties_check.rpt

foreach tie $moved {
  lassign $tie inst x y net
  lassign [$inst getLocation] x1 y1
  puts "tie [$inst getName] placed [format %.1f [expr {(abs($x1 - $x) + abs($y1 - $y)) / $microns}]] um from its loads' centre"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Each SRAM input's diode (global_route_top.tcl) must stay on the pin's net, and
# a repair after global routing can put a buffer between them, leaving the
# diode on the driver's side. Such a diode, which still stands beside its pin,
# is joined to the pin's net again, and both nets are routed again.
set rejoined 0
set rerouted {}
if {[info exists route(sram_diodes)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $route(sram_diodes) [[$inst getMaster] getName]] < 0} { continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} { continue }
      if {[lsearch -exact $route(sram_diode_skip) [$mterm getName]] >= 0} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set name antenna_sram_[regsub -all {[^A-Za-z0-9]} [$inst getName]/[$mterm getName] _]
      set diode [$block findInst $name]
      if {$diode eq "NULL"} {
        error "ties: the diode $name of [$inst getName]/[$mterm getName] is missing"
      }
      set pin [$diode findITerm A]
      set old [$pin getNet]
      if {$old eq $net} { continue }
      puts "ties: $name rejoined from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
      if {$old ne "NULL"} {
        $pin disconnect
        lappend rerouted $old
      }
      $pin connect $net
      lappend rerouted $net
      incr rejoined
    }
  }
}
foreach net [lsort -unique $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Global routing takes the nets with wires as routed and routes the others,
# among finished wires, with no layer adjustment (as the repair stage does).
if {[llength $moved] > 0 || $rejoined > 0} {
  set_routing_layers -signal [join $route(signal_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -congestion_iterations 5 -allow_congestion
  set drc_report $report_dir/12_ties_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set antenna_nets [check_antennas -report_file $report_dir/12_ties_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  global_connect
  if {$markers > 0 || $antenna_nets > 0} {
    error "ties: $markers router violations and $antenna_nets antenna nets after rerouting"
  }
}

set file [open $report_dir/12_ties.rpt w]
puts $file "ties moved [llength $moved]"
puts $file "SRAM diodes rejoined to their pins' nets $rejoined"
close $file
write_db $::env(OUTPUT)
