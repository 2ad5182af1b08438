source [file join [file dirname [info script]] load.tcl]
source $flow_dir/sizes.tcl

read_verilog $build_dir/$level/synth.v
link_design $level
set block [ord::get_db_block]
read_constraints

# outline, fixed at RTL freeze
set die_width $floorplan(die_width)
set die_height $floorplan(die_height)
if {$level eq "ksf_tile"} {
  set cell_area [netlist_cell_area $build_dir/ksf_tile/synth.v]
} else {
  set cell_area [netlist_cell_area $build_dir/ksf_top/synth.v]
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect / $floorplan(aspect) - 1.0) > 0.05} {
    error [format "die %.1f x %.1f um has an aspect of %.3f, more than 5%% from %.2f" \
      $die_width $die_height $aspect $floorplan(aspect)]
  }
  set tile_master [[ord::get_db] findMaster $macros(tile_master)]
  foreach {name value} [list width [$tile_master getWidth] height [$tile_master getHeight]] {
    if {$value != round($floorplan(tile_$name) * 1000)} {
      error [format "tile view is %.2f um in %s, the floorplan expects %.2f um" [expr {$value / 1000.0}] $name $floorplan(tile_$name)]
    }
  }
}
set core_area [list $floorplan(core_margin_x) $floorplan(core_margin_y) \
  [expr {$die_width - $floorplan(core_margin_x)}] [expr {$die_height - $floorplan(core_margin_y)}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_area

# tracks on the cell grid: 0.48 um across the sites, 0.42 um across the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# report
set report [open $report_dir/1_floorplan.rpt w]
puts $report [format "%s cell area with scan flip-flops  %10.0f um2" $level $cell_area]
puts $report [format "%s die %.2f x %.2f um, core %s" $level $die_width $die_height $core_area]
puts $report "instances [llength [$block getInsts]]"
close $report

write_db $::env(OUTPUT)
