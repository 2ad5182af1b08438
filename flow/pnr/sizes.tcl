# Both levels take their sizes from here, from their synthesized netlists. Every
# flip-flop is counted as the scan flip-flop that replaces it, since utilization is
# held after scan replacement.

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

# Area open to top cells: the core less the rows that the tiles, SRAMs and their
# keep-outs cut, as cut_rows does it, and less the west column beside the tiles.
proc free_area {core_width core_height tile_width tile_height} {
  upvar top top macros macros
  set row 3.78
  set sram_width 702.83
  set sram_height 136.97
  set halo $macros(halo)
  set rows_of [list apply {{length row} {expr {ceil($length / $row - 1e-9) * $row}}}]

  set tiles [expr {(4 * $tile_width + 3 * $top(tile_channel) + 2 * $halo) * ($tile_height + [{*}$rows_of $halo $row])}]
  set north [expr {4 * ($sram_width + 2 * $halo) * ([{*}$rows_of $halo $row] + [{*}$rows_of [expr {$sram_height + $halo}] $row])}]
  set south [expr {4 * ($sram_width + 2 * $halo) * [{*}$rows_of [expr {$sram_height + $halo}] $row]}]
  set column [expr {($top(west_column) - $top(core_margin_x)) * ($tile_height + $top(column_drop))}]
  return [expr {$core_width * $core_height - $tiles - $north - $south - $column}]
}

# Outline of the top around a tile that is already built: the row of tiles fixes the
# die width, and the die height gives the top cells their utilization.
proc outline_for_tile {tile_width tile_height top_cells} {
  upvar top top macros macros
  set row 3.78
  set site 0.48
  set sram_height 136.97
  set die_width [snap [expr {4 * $tile_width + $top(west_column) + 3 * $top(tile_channel) + $top(east_margin)}] $site up]
  set core_width [expr {$die_width - 2 * $top(core_margin_x)}]
  set core_height [snap [expr {$tile_height + $top(north_band) + 2 * $sram_height}] $row up]
  while {[free_area $core_width $core_height $tile_width $tile_height] * $top(utilization) < $top_cells} {
    set core_height [expr {$core_height + $row}]
  }
  set free [free_area $core_width $core_height $tile_width $tile_height]
  set central [expr {$core_height - $tile_height - $top(north_band) - 2 * $sram_height}]
  return [dict create tile_width $tile_width tile_height $tile_height \
    die_width $die_width die_height [expr {$core_height + 2 * $top(core_margin_y)}] \
    core_width $core_width core_height $core_height free_area $free central_channel $central]
}

# The tile width is a setting, chosen so that the row of tiles, the west column,
# the channels and the east margin span a die near its aspect ratio. The tile
# height follows from the tile's cells, and the top's height from the top's.
proc tile_outline {build_dir} {
  array set floorplan {}
  source [file join $::flow_dir settings_ksf_tile.tcl]
  if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    source $::env(SETTINGS_OVERRIDE)
  }
  set row 3.78
  set cells [netlist_cell_area $build_dir/ksf_tile/synth.v]
  set core_width [expr {$floorplan(width) - 2 * $floorplan(core_margin_x)}]
  set core_height [snap [expr {$cells / $floorplan(utilization) / $core_width}] $row nearest]
  return [dict create tile_width $floorplan(width) tile_height [expr {$core_height + 2 * $floorplan(core_margin_y)}] \
    tile_cell_area $cells]
}

proc top_outline {build_dir tile_width tile_height} {
  array set floorplan {}
  source [file join $::flow_dir settings_ksf_top.tcl]
  if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    source $::env(SETTINGS_OVERRIDE)
  }
  array set top [array get floorplan]
  set cells [netlist_cell_area $build_dir/ksf_top/synth.v]
  set sizes [outline_for_tile $tile_width $tile_height $cells]
  if {[dict get $sizes central_channel] < $top(min_central_channel)} {
    error [format "die %.1f x %.1f um leaves a central channel of %.1f um, under the %.1f um needed" \
      [dict get $sizes die_width] [dict get $sizes die_height] [dict get $sizes central_channel] $top(min_central_channel)]
  }
  dict set sizes top_cell_area $cells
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
