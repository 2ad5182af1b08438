# Both levels take their sizes from here, from the two synthesized netlists, so that
# the tile outline and the top die always agree. Every flip-flop is counted as the
# scan flip-flop that replaces it, since utilization is held after scan replacement.

proc snap {value grid {direction nearest}} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps) * $grid}]
}

proc netlist_cell_area {netlist} {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  set db [ord::get_db]
  set count [dict create]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s} $line -> name]} {
      dict incr count $name
    }
  }
  close $file
  set area 0.0
  dict for {name number} $count {
    set master [$db findMaster $name]
    if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
      set master [$db findMaster sg13g2_s$flop]
    }
    if {$master eq "NULL"} {
      error "no library cell for $name in $netlist"
    }
    set area [expr {$area + $number * [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Outline of the tile and the top for a die width: the tile width follows from the row of
# tiles across the die, its height from its core area. The area open to top cells is the
# core less the rows that the tiles, SRAMs and their keep-outs cut, as cut_rows does it.
proc outline {width tile_core_area} {
  upvar tile tile top top macros macros
  set row 3.78
  set site 0.48
  set sram_width 702.83
  set sram_height 136.97
  set halo $macros(halo)
  set rows_of [list apply {{length row} {expr {ceil($length / $row - 1e-9) * $row}}}]

  set tile_width [snap [expr {($width - $top(west_column) - 3 * $top(tile_channel) - $top(east_margin)) / 4}] $site down]
  set tile_core_width [expr {$tile_width - 2 * $tile(core_margin_x)}]
  set tile_core_height [snap [expr {$tile_core_area / $tile_core_width}] $row nearest]
  set tile_height [expr {$tile_core_height + 2 * $tile(core_margin_y)}]
  set die_width [snap [expr {4 * $tile_width + $top(west_column) + 3 * $top(tile_channel) + $top(east_margin)}] $site up]
  set core_width [expr {$die_width - 2 * $top(core_margin_x)}]
  set core_height [snap [expr {$die_width / $top(aspect) - 2 * $top(core_margin_y)}] $row nearest]

  set tiles [expr {(4 * $tile_width + 3 * $top(tile_channel) + 2 * $halo) * ($tile_height + [{*}$rows_of $halo $row])}]
  set north [expr {4 * ($sram_width + 2 * $halo) * ([{*}$rows_of $halo $row] + [{*}$rows_of [expr {$sram_height + $halo}] $row])}]
  set south [expr {4 * ($sram_width + 2 * $halo) * [{*}$rows_of [expr {$sram_height + $halo}] $row]}]
  set column [expr {($top(west_column) - $top(core_margin_x)) * ($tile_height + $top(north_band))}]
  set free [expr {$core_width * $core_height - $tiles - $north - $south - $column}]
  set central [expr {$core_height - $tile_height - $top(north_band) - 2 * $sram_height}]

  return [dict create tile_width $tile_width tile_height $tile_height \
    tile_core_width $tile_core_width tile_core_height $tile_core_height \
    die_width $die_width die_height [expr {$core_height + 2 * $top(core_margin_y)}] \
    core_width $core_width core_height $core_height free_area $free central_channel $central]
}

proc floorplan_sizes {build_dir} {
  foreach level {ksf_tile ksf_top} {
    array unset floorplan
    source [file join $::flow_dir settings_$level.tcl]
    if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
      source $::env(SETTINGS_OVERRIDE)
    }
    array set [expr {$level eq "ksf_tile" ? "tile" : "top"}] [array get floorplan]
  }

  set tile_cells [netlist_cell_area $build_dir/ksf_tile/synth.v]
  set top_cells [netlist_cell_area $build_dir/ksf_top/synth.v]
  set tile_core_area [expr {$tile_cells / $tile(utilization)}]

  # smallest die width that leaves the top cells their utilization
  set low [expr {$top(west_column) + 3 * $top(tile_channel) + $top(east_margin) + 400.0}]
  set high 20000.0
  while {$high - $low > 0.48} {
    set width [expr {($low + $high) / 2}]
    set free [dict get [outline $width $tile_core_area] free_area]
    if {$free * $top(utilization) < $top_cells} { set low $width } else { set high $width }
  }
  set sizes [outline $high $tile_core_area]

  if {[dict get $sizes central_channel] < $top(min_central_channel)} {
    error [format "die %.1f x %.1f um leaves a central channel of %.1f um, under the %.1f um needed" \
      [dict get $sizes die_width] [dict get $sizes die_height] [dict get $sizes central_channel] $top(min_central_channel)]
  }
  dict set sizes tile_cell_area $tile_cells
  dict set sizes top_cell_area $top_cells
  return $sizes
}

# area open to standard cells: the rows, less what hard placement blockages cover
proc placeable_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} { continue }
      set cover [$blockage getBBox]
      if {[$cover yMin] < [$box yMax] && [$cover yMax] > [$box yMin]} {
        set overlap [expr {min([$cover xMax], [$box xMax]) - max([$cover xMin], [$box xMin])}]
        if {$overlap > 0} { set length [expr {$length - $overlap}] }
      }
    }
    set area [expr {$area + double($length) * [$box dy] / 1e6}]
  }
  return $area
}
