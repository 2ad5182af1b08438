source [file join [file dirname [info script]] load.tcl]

# clock of a register: its clock net traced back through buffers, inverters and clock gates to a port
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] falling" : [$bterm getName]}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "no clock port found for [$flop getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flip-flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict lappend by_clock [clock_of $inst] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if {![dict exists $scan(clocks) $clock]} {
    error "[llength [dict get $by_clock $clock]] scan flip-flops on $clock have no chain"
  }
}

# Chains are cut from strips across the scan pin edge, by location after global placement.
# A chain runs away from the edge in the first half of its strip and back in the second.
set along [expr {$scan(pin_edge) eq "south" ? 0 : 1}]
set across [expr {1 - $along}]
set chains [dict create]
dict for {clock indices} $scan(clocks) {
  set flops {}
  foreach flop [dict get $by_clock $clock] {
    lappend flops [list $flop {*}[centre $flop]]
  }
  set flops [lsort -integer -index [expr {1 + $along}] $flops]
  set count [llength $indices]
  set total [llength $flops]
  if {$total > $count * $scan(max_length)} {
    error "$total flip-flops on $clock do not fit $count chains of $scan(max_length)"
  }
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set out [lsort -integer -increasing -index [expr {1 + $across}] [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index [expr {1 + $across}] [lrange $strip $half end]]
    set chain [lmap entry [concat $out $back] {lindex $entry 0}]

    # never end on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      set name [[lindex $chain $k] getName]
      set first_stage 0
      foreach pattern $scan(first_stage) {
        if {[string match $pattern $name]} { set first_stage 1 }
      }
      if {!$first_stage} { break }
    }
    if {$k < 0} {
      error "chain [lindex $indices $i] holds only synchronizer first stages"
    }
    set flop [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $flop
    dict set chains [lindex $indices $i] $chain
  }
}

# stitch: scan_in[i] -> SCD ... Q -> SCD ... Q -> buffer -> scan_out[i]
# behind the port's own buffer where it has one
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend enable_loads $iterm }
}
if {[llength $enable_loads] == 1 && [string match port_buffer_* [[[lindex $enable_loads 0] getInst] getName]]} {
  set scan_enable [[[lindex $enable_loads 0] getInst] findITerm X]
  set scan_enable [$scan_enable getNet]
}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [$test_enable getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
dict for {index chain} $chains {
  set in_port [$block findBTerm scan_in\[$index\]]
  set in_net [$in_port getNet]
  set in_loads {}
  foreach iterm [$in_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { lappend in_loads $iterm }
  }
  if {[llength $in_loads] > 0} {
    error "scan_in\[$index\] already drives [llength $in_loads] pins"
  }
  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm X] connect $previous
  lassign [centre [lindex $chain 0]] x y
  set pin [$in_port getBBox]
  $in_buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
  $in_buffer setPlacementStatus PLACED
  set position 0
  foreach flop $chain {
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_$position]
      $q connect $previous
    }
    incr position
  }

  # the port loses its tie cell and takes a buffer beside the last flip-flop
  set out_port [$block findBTerm scan_out\[$index\]]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {[llength [$out_net getITerms]] > 0 || [llength [$out_net getBTerms]] > 1} {
    error "scan_out\[$index\] shares its net [$out_net getName] with other pins"
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
}
global_connect

# report
set report [open $report_dir/7_scan_chains.rpt w]
dict for {index chain} $chains {
  puts $report [format "scan_in\[%d\] -> scan_out\[%d\]  %-16s %5d flip-flops  first %s  last %s" $index $index \
    [clock_of [lindex $chain 0]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

write_db $::env(OUTPUT)
