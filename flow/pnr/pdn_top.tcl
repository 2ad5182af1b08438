source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 and TopMetal2 mesh over the whole core, with via stacks down to the rails
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $pdn(top1_width) -pitch $pdn(top1_pitch) -offset $pdn(top1_offset) \
  -spacing [expr {$pdn(top1_pitch) / 2 - $pdn(top1_width)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $pdn(top2_width) -pitch $pdn(top2_pitch) -offset $pdn(top2_offset) \
  -spacing [expr {$pdn(top2_pitch) / 2 - $pdn(top2_width)}]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# tiles: TopMetal1 lands on their Metal5 supply straps
define_pdn_grid -name tiles -macro -cells $macros(tile_master) -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps cross the Metal4 supply pins; at a pitch of 20 um from an offset of 10 um
# two VDD straps fall inside the band on the pin side, where most VDD! pins stop
define_pdn_grid -name srams -macro -cells $macros(sram_master) -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid srams -layer Metal5 -width $pdn(sram_strap_width) -pitch $pdn(sram_strap_pitch) \
  -offset $pdn(sram_strap_offset) -spacing [expr {$pdn(sram_strap_pitch) / 2 - $pdn(sram_strap_width)}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
pdngen

# a VDD strap on Metal5 inside the pin-side band of every SRAM
set vdd [$block findNet VDD]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macros(sram_master)} { continue }
  set box [$inst getBBox]
  set band [expr {round($pdn(sram_pin_band) * 1000)}]
  if {[$inst getOrient] eq "R0"} {
    set band_low [$box yMin]
    set band_high [expr {[$box yMin] + $band}]
  } else {
    set band_low [expr {[$box yMax] - $band}]
    set band_high [$box yMax]
  }
  set found 0
  foreach swire [$vdd getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} { continue }
      if {[$wire yMin] >= $band_low && [$wire yMax] <= $band_high && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "[$inst getName] has no VDD strap inside its pin-side band"
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/5_pdn_$net.err
}

set report [open $report_dir/5_pdn.rpt w]
foreach net {VDD VSS} {
  set count [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict incr count [[$box getTechLayer] getName] }
    }
  }
  puts $report "$net $count"
}
close $report

write_db $::env(OUTPUT)
