source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_pads.tcl
source $flow_dir/eco_common.tcl
package require json

set file [open $::env(PATCH)]
set patch [json::json2dict [read $file]]
close $file
set microns [expr {double([$block getDbUnitsPerMicron])}]
set report [open $report_dir/1_patch.rpt w]

# Fill goes back in after routing; the sites it frees are where new cells go.
remove_fillers

# new nets and cells
foreach name [dict get $patch new_nets] {
  if {[$block findNet $name] ne "NULL"} { error "new net $name exists in the released database" }
  odb::dbNet_create $block $name
}
set added {}
foreach cell [dict get $patch new_cells] {
  lappend added [new_cell [dict get $cell name] [dict get $cell master] [dict get $cell pins]]
}

set loose_nets {}

# Registers that change function take their new input. The old cone's cells
# are removed below once they drive nothing.
foreach move [dict get $patch reconnect] {
  set inst [find_inst [dict get $move inst]]
  set iterm [$inst findITerm [dict get $move pin]]
  set was [$iterm getNet]
  if {$was eq "NULL" || $was ne [find_net [dict get $move was]]} {
    error "[dict get $move inst]/[dict get $move pin] is not on [dict get $move was]"
  }
  $iterm disconnect
  $iterm connect [find_net [dict get $move net]]
  lappend loose_nets [$was getName]
  puts $report "reconnected [dict get $move inst]/[dict get $move pin] from [dict get $move was] to [dict get $move net]"
}

# New registers get the scan twin of their cell, as the scan stage gives every
# flip-flop, and their clock and chain place below.
set registers {}
foreach register [dict get $patch new_registers] {
  set master [dict get $register master]
  if {![regsub {^sg13g2_d} $master sg13g2_sd scan_master]} { error "no scan twin for $master" }
  set inst [new_cell [dict get $register name] $scan_master [dict get $register pins]]
  lappend registers $inst
  lappend added $inst
}

# Cells left without loads, each named with its reason. Antenna diodes on a
# net that the removals leave undriven or unread go with it.
set doomed [dict create]
foreach cell [dict get $patch removed_cells] { dict set doomed [dict get $cell name] 1 }
set removed 0
foreach cell [dict get $patch removed_cells] {
  set inst [find_inst [dict get $cell name]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    lappend loose_nets [$net getName]
    if {![$iterm isOutputSignal]} { continue }
    if {[llength [$net getBTerms]] > 0} { error "[dict get $cell name] drives a port" }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$load ne $iterm && ![is_diode $other] && ![dict exists $doomed [$other getName]]} {
        error "[dict get $cell name] still drives [$other getName]/[[$load getMTerm] getName]"
      }
    }
  }
  puts $report "removed [dict get $cell name] ([[$inst getMaster] getName]): [dict get $cell reason]"
  odb::dbInst_destroy $inst
  incr removed
}
set diodes 0
foreach name [lsort -unique $loose_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 } elseif {![is_diode [$iterm getInst]]} { set read 1 }
  }
  if {$driven && $read} { continue }
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      puts $report "removed [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]): antenna diode on $name, which the removals leave [expr {$driven ? "unread" : "undriven"}]"
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {!$driven} {
    error "net $name is left undriven with [llength [$net getITerms]] pins"
  }
}

# Each new cell starts at the centre of the placed pins on its nets, nets of
# more than eco_patch(spread_pins) pins left out; cells that meet only other
# new cells follow in later passes.
set eco_patch(spread_pins) 24
# the Liberty's fanout limit, for clock leaves and for the nets new cells read
set eco_patch(leaf_loads) 8
place_at_centres $added $eco_patch(spread_pins)

# A new cell reads each released signal from the copy of its net nearest to
# it that has room under the fanout limit: the reset and address nets reach
# the patch through buffer trees whose root already drives eight loads.
set moved_inputs 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set copy [nearest_copy $net $inst $eco_patch(leaf_loads)]
    if {$copy ne $net} {
      $iterm disconnect
      $iterm connect $copy
      incr moved_inputs
    }
  }
}
puts $report "inputs of new cells moved to a nearer copy of their net: $moved_inputs"

# Each new register goes on the nearest ungated core clock leaf with room
# under the fanout limit, and into the nearest core clock chain ahead of the
# chain's nearest flip-flop.
set chains [trace_chains [dict get $scan(clocks) core_clk]]
foreach inst $registers {
  set leaf [nearest_leaf $inst core_clk $eco_patch(leaf_loads)]
  [$inst findITerm CLK] connect $leaf
  lassign [stitch_ahead $inst $chains] chain next
  dict set chains $chain [linsert [dict get $chains $chain] [lsearch -exact [dict get $chains $chain] $next] $inst]
  puts $report "new register [$inst getName] ([[$inst getMaster] getName]) on clock leaf [$leaf getName],\
    chain $chain ahead of [$next getName], now [llength [dict get $chains $chain]] flip-flops"
}
dict for {chain flops} $chains {
  if {[llength $flops] > $scan(max_length)} { error "chain $chain has [llength $flops] flip-flops" }
}

puts $report "cells added [llength $added] (registers [llength $registers]), removed $removed and $diodes antenna diodes,\
  reconnected pins [llength [dict get $patch reconnect]]"
close $report

# What the later stages place and route: the new cells, and every net that
# gained or lost a pin.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
foreach name $loose_nets {
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}
set file [open [file rootname $::env(OUTPUT)].eco w]
puts $file [list cells [lmap inst $added { $inst getName }] nets [dict keys $touched]]
close $file

write_db $::env(OUTPUT)
write_verilog -remove_cells $fill(cells) [file rootname $::env(OUTPUT)].v
