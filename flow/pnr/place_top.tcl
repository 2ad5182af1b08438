source [file join [file dirname [info script]] load.tcl]

set_route_adjustments

# SRAM read registers beside their macro. Each ksf_sram_2p wrapper registers its
# macro's read data, and the SRAM's read path is the one that binds: 5.64 ns from
# the clock to B_DOUT at the slow corner. Placed freely, the read registers of
# run T3 went towards the feeder that reads them, up to 1.6 mm from their pins,
# and the read paths missed by 0.94 ns at placement behind six long-wire buffers.
# Each register that a read data pin reaches through at most
# place(macro_register_depth) gates goes into the first row outside the macro's
# keep-out on the pin side, at the pin's x, packed along the row. Its cells are
# locked through global placement and free again after it; the long wire is then
# on the register's output, which has the whole period.
proc registers_after {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} { continue }
    set inst [$sink getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$depth > 1 && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[registers_after $out [expr {$depth - 1}]] }
      }
    }
  }
  lsort -unique $found
}

proc place_macro_registers {master_name pin_pattern depth gap} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set gap [expr {round($gap * $microns)}]
  set placed {}
  set skipped 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $master_name} { continue }
    set box [$macro getBBox]
    set wanted {}
    foreach iterm [$macro getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]]} { continue }
      set registers [registers_after $iterm $depth]
      if {[llength $registers] != 1} {
        incr skipped
        continue
      }
      set pin [$iterm getBBox]
      set below [expr {([$pin yMin] + [$pin yMax]) / 2 < ([$box yMin] + [$box yMax]) / 2}]
      lappend wanted [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [lindex $registers 0] $below]
    }
    if {[llength $wanted] == 0} { continue }
    set below [lindex $wanted 0 2]

    # rows outside the keep-out on the pin side, nearest first, that lie under or
    # over the macro
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} { continue }
      if {$below && [$row_box yMax] <= [$box yMin]} {
        lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
      } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
        lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
      }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    if {[llength $rows] == 0} { error "macro registers of [$macro getName]: no row on its pin side" }

    set next [dict create]
    foreach entry [lsort -integer -index 0 $wanted] {
      lassign $entry pin_x inst
      if {[lsearch -exact $placed $inst] >= 0} { continue }
      set width [[$inst getMaster] getWidth]
      set done 0
      foreach row $rows {
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set x [expr {max($pin_x - $width / 2, [$row_box xMin])}]
        if {[dict exists $next [$row getName],[$row_box xMin]]} {
          set x [expr {max($x, [dict get $next [$row getName],[$row_box xMin]])}]
        }
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site - 1) / $site * $site}]
        if {$x + $width > [$row_box xMax] || $x - $pin_x > 2 * $width} { continue }
        dict set next [$row getName],[$row_box xMin] [expr {$x + $width + $gap}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus LOCKED
        lappend placed $inst
        set done 1
        break
      }
      if {!$done} { incr skipped }
    }
  }
  puts "macro registers: [llength $placed] placed beside their macro's pins, $skipped pins without a single register or a site"
  return $placed
}

# Port buffers. Every port that switches gets a buffer of its own between the
# pin and the logic, as in the tile: the output's buffer drives the pin alone,
# so a register that the logic reads back (trk_valid) keeps its other loads
# ahead of it. The clocks go to the tree, and the scan ports of the top's own
# chains are buffered when the chains are stitched, so only those that reach a
# tile directly get one here.
proc buffer_top_ports {master clocks} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clocks || $net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
    set to_tile 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set to_tile 1 }
    }
    if {[string match scan_* $name] && $name ne "scan_en" && !$to_tile} { continue }
    set base [regsub -all {[\[\]]} $name _]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for output $name" }
      insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name port_buffer_$base -net_name port_net_$base
    } else {
      insert_buffer -buffer_cell $master -net [$net getName] -buffer_name port_buffer_$base -net_name port_net_$base
    }
    incr count
  }
  puts "port buffers: $count inserted"
}
buffer_top_ports $place(port_buffer) $place(port_buffer_skip)

set macro_registers {}
if {[info exists place(macro_registers)]} {
  lassign $place(macro_registers) pattern depth gap
  set macro_registers [place_macro_registers $macros(sram_master) $pattern $depth $gap]
}

# Free sites beside each cell spread the cells for pin access on Metal2. Only global
# placement pads them.
if {[info exists place(padding)]} {
  set_placement_padding -global -left $place(padding) -right $place(padding)
}
global_placement -routability_driven -density $place(density)
foreach inst $macro_registers {
  $inst setPlacementStatus PLACED
}
if {[info exists place(tie_fanout)]} {
  share_tie_cells $place(tie_fanout) $place(tie_bin)
}

write_db $::env(OUTPUT)
