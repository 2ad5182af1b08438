source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and the Metal5 straps both run east-west, so narrow Metal4 straps at a fixed
# pitch join every rail to them; the Metal5 straps are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins $pdn(pin_layer)
add_pdn_stripe -grid tile -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid tile -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
  -spacing [expr {$pdn(strap_pitch) / 2 - $pdn(strap_width)}] -offset [expr {$pdn(strap_pitch) / 4}]
add_pdn_stripe -grid tile -layer $pdn(pin_layer) -width $pdn(pin_width) -pitch $pdn(pin_pitch) \
  -spacing [expr {$pdn(pin_pitch) / 2 - $pdn(pin_width)}] -offset [expr {$pdn(pin_pitch) / 4}]
add_pdn_connect -grid tile -layers [list Metal1 $pdn(strap_layer)]
add_pdn_connect -grid tile -layers [list $pdn(strap_layer) $pdn(pin_layer)]
pdngen

# cells are not placed yet, so the check covers the grid, its pins and the rails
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
