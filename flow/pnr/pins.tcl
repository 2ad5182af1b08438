source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set core [$block getCoreArea]

# bits of a port, lowest index first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm_name]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_in_order {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# a pin 0.2 um wide and 1 um long, reaching in from the edge
proc put_pin {name layer x y} {
  set edge_on_x [expr {$x == 0 || abs($x - $::die_width) < 1e-6}]
  set size [expr {$edge_on_x ? {1.0 0.2} : {0.2 1.0}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set placed {}
if {$level eq "ksf_tile"} {
  # chain pins: bit i of each west port at the height of bit i of its east partner
  set west [ports_in_order $pins(west)]
  set east [ports_in_order $pins(east)]
  if {[llength $west] != [llength $east]} {
    error "west ports have [llength $west] bits and east ports [llength $east]"
  }
  # The band starts just above the south edge: every bus into the first tile climbs the top's
  # west column from the central channel, so low pins keep those runs short.
  set low [expr {ceil(([$core yMin] / 1000.0 + $pins(chain_offset)) / 0.42) * 0.42}]
  set pitch $pins(chain_pitch)
  if {$low + $pitch * [llength $west] > [$core yMax] / 1000.0} {
    error "[llength $west] chain pins at a pitch of $pitch um do not fit the edge"
  }
  foreach west_pin $west east_pin $east {
    put_pin $west_pin $pins(chain_layer) 0 $low
    put_pin $east_pin $pins(chain_layer) $die_width $low
    set low [expr {$low + $pitch}]
  }
  lappend placed {*}$west {*}$east

  # clock, reset and test controls at the middle of the south edge, where the top's north band reaches them
  set x [expr {round($die_width / 2 / 0.48) * 0.48}]
  foreach name $pins(south) offset {0 -9.6 9.6 -19.2} {
    put_pin $name $pins(south_layer) [expr {$x + $offset}] 0
    lappend placed $name
  }

  # each chain takes a strip of the tile, entering at its west end and leaving at its east end
  set chains [llength [lindex $scan(clocks) 1]]
  set strip [expr {$die_width / $chains}]
  foreach index [lindex $scan(clocks) 1] {
    put_pin scan_in\[$index\] $pins(south_layer) [expr {round(($index + 0.25) * $strip / 0.48) * 0.48}] 0
    put_pin scan_out\[$index\] $pins(south_layer) [expr {round(($index + 0.75) * $strip / 0.48) * 0.48}] 0
    lappend placed scan_in\[$index\] scan_out\[$index\]
  }
} else {
  # hits and tracks at the south-west corner, west of the south SRAM row, in the stream's bit order
  set south [ports_in_order $pins(south_order)]
  set x [expr {ceil(([$core xMin] / 1000.0 + 10.0) / 0.48) * 0.48}]
  set last [expr {$x + $pins(south_pitch) * ([llength $south] - 1)}]
  set row_start [expr {[$core xMax] / 1000.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macros(sram_master) && [[$inst getBBox] yMin] == [$core yMin]} {
      set row_start [expr {min($row_start, [[$inst getBBox] xMin] / 1000.0)}]
    }
  }
  if {$last > $row_start - $macros(halo)} {
    error [format "%d south pins reach x = %.2f um, past the south SRAM row at %.2f um" [llength $south] $last $row_start]
  }
  foreach name $south {
    put_pin $name $pins(south_layer) $x 0
    set x [expr {$x + $pins(south_pitch)}]
  }
  lappend placed {*}$south

  # APB, scan and reset pins up the west edge, the core clock last, level with the north band
  set west [ports_in_order $pins(west_order)]
  set tile_y [[[$block findInst [lindex $macros(tiles) 0]] getBBox] yMin]
  set high [expr {$tile_y / 1000.0 - $floorplan(north_band) / 2}]
  set low [expr {[$core yMin] / 1000.0 + 10.0}]
  set pitch [expr {floor(($high - $low) / ([llength $west] - 1) / 0.42) * 0.42}]
  set y [expr {round(($high - $pitch * ([llength $west] - 1)) / 0.42) * 0.42}]
  foreach name $west {
    put_pin $name $pins(west_layer) 0 $y
    set y [expr {$y + $pitch}]
  }
  lappend placed {*}$west
}

# every port has a place by intent
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} { lappend missing [$bterm getName] }
}
if {[llength $missing] > 0} {
  error "ports without a place: [lrange $missing 0 20]"
}

# report
set report [open $report_dir/3_pins.rpt w]
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts $report [format "%-24s %-8s %10.2f %10.2f" [$bterm getName] [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $report

write_db $::env(OUTPUT)
