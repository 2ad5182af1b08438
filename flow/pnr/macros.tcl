source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set row 3.78
set site 0.48

# tiles in a row along the north edge of the core
set tile_master [[ord::get_db] findMaster $macros(tile_master)]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set tile_y [expr {$core_y1 - $tile_height}]
set x [expr {ceil($floorplan(west_column) / $site) * $site}]
foreach name $macros(tiles) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $macros(tile_master)} {
    error "no $macros(tile_master) instance named $name"
  }
  place_macro -macro_name $name -location [list $x $tile_y] -orientation R0
  set x [expr {$x + $tile_width + $floorplan(tile_channel)}]
}

# no top cell in the channels between tiles
foreach left [lrange $macros(tiles) 0 end-1] right [lrange $macros(tiles) 1 end] {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  create_blockage -region [list [expr {[$left_box xMax] / 1000.0}] [expr {[$left_box yMin] / 1000.0}] \
    [expr {[$right_box xMin] / 1000.0}] [expr {[$right_box yMax] / 1000.0}]]
}

# The west column beside tile 0 carries the chain buses up to the tile's west pins,
# 366 wires across 180 um, which fills its vertical tracks. It takes no cells from
# the level of the north SRAM row up, but for a strip along the tile's keep-out,
# where the buses' buffers and diodes stand beside the pins that they serve.
set first_box [[$block findInst [lindex $macros(tiles) 0]] getBBox]
set column_box [list [expr {[$core xMin] / 1000.0}] [expr {$tile_y - $floorplan(column_drop)}] \
  [expr {[$first_box xMin] / 1000.0 - $macros(halo) - $floorplan(column_strip)}] $core_y1]
create_blockage -region $column_box

# SRAM rows, found by master and hierarchy, west to east in the order of the patterns
proc find_srams {patterns} {
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::macros(sram_master) && [string match $pattern [$inst getName]]} {
        lappend matches [$inst getName]
      }
    }
    if {[llength $matches] == 0} {
      error "no $::macros(sram_master) instance matches $pattern"
    }
    lappend found {*}[lsort -dictionary $matches]
  }
  return $found
}

set sram_cell [[ord::get_db] findMaster $macros(sram_master)]
set sram_width [expr {[$sram_cell getWidth] / 1000.0}]
set sram_height [expr {[$sram_cell getHeight] / 1000.0}]
set north_row [find_srams $macros(north_row)]
set south_row [find_srams $macros(south_row)]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macros(sram_master)} { incr sram_count }
}
if {[llength [lsort -unique [concat $north_row $south_row]]] != $sram_count || [llength $north_row] + [llength $south_row] != $sram_count} {
  error "the row patterns place [concat $north_row $south_row], not each of the $sram_count SRAMs once"
}

# north row hangs below the north band with its pins facing south, south row sits on the core edge facing north
set north_y [expr {$tile_y - $floorplan(north_band) - $sram_height}]
set north_y [expr {$core_y0 + floor(($north_y - $core_y0) / $row) * $row}]

# Both rows end at the east edge of the core, so that the west end of the channel,
# beside the pins and tile 0's chain pins, is open for the collector, the register
# file, the hit writer's input and the feeder's output. Placed from the east, the
# last keep-out ends within one site of the core edge and leaves no sliver of row.
set core_x1 [expr {[$core xMax] / 1000.0}]
foreach {names y orient} [list $north_row $north_y R0 $south_row $core_y0 MX] {
  set x_end [expr {$core_x1 - $macros(halo)}]
  foreach name [lreverse $names] {
    set x [expr {floor(($x_end - $sram_width) / $site) * $site}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set x_end [expr {$x - $macros(sram_gap)}]
  }
}
cut_rows -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# The east margin beside the last tile keeps no rows: no TopMetal1 strap pair crosses a sliver
# this narrow, so its rails would float, and global placement overfills it. The tie cells of the
# east tile's up_in_ inputs are placed in the north band below it.
set east_box [[$block findInst [lindex $macros(tiles) end]] getBBox]
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  if {[$box xMin] >= [$east_box xMax] && [$box yMin] >= [$east_box yMin] - round($macros(halo) * 1000)} {
    odb::dbRow_destroy $site_row
  }
}

# The east tile's up_in_ inputs are tied inactive, one tie cell a bit after synthesis.
# Their 112 nets would all climb the narrow east margin, so neighbouring pins of one
# value share a tie cell, eight pins at most, the library's fan-out limit.
set last_tile [$block findInst [lindex $macros(tiles) end]]
set tied {}
foreach iterm [$last_tile getITerms] {
  if {![string match up_in_* [[$iterm getMTerm] getName]]} { continue }
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || [$net getITermCount] != 2} {
    error "[$last_tile getName]/[[$iterm getMTerm] getName] is not driven by a tie cell of its own"
  }
  lappend tied [list [[$iterm getBBox] yMin] $iterm [$driver getInst] [[[$driver getInst] getMaster] getName]]
}
set shared 0
set group_master ""
set group_count 0
foreach entry [lsort -integer -index 0 $tied] {
  lassign $entry y iterm tie master
  if {$master ne $group_master || $group_count == 8} {
    set group_master $master
    set group_net [$iterm getNet]
    set group_count 1
    continue
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $group_net
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $old_net
  incr group_count
  incr shared
}

# legal macro placement: on the grid, inside the core, no overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
foreach inst $blocks {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} { error "[$inst getName] is off the manufacturing grid" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}
foreach first $blocks {
  foreach second [lrange $blocks [expr {[lsearch $blocks $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "[$first getName] overlaps [$second getName]"
    }
  }
}

# report
set report [open $report_dir/2_macros.rpt w]
foreach inst $blocks {
  set box [$inst getBBox]
  puts $report [format "%-40s %-8s %10.2f %10.2f %10.2f %10.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
puts $report [format "central channel %.2f um" [expr {$north_y - $core_y0 - $sram_height}]]
puts $report "tie cells removed from [$last_tile getName] by sharing: $shared"
close $report

write_db $::env(OUTPUT)
