source [file join [file dirname [info script]] load.tcl]
source $flow_dir/sizes.tcl
read_constraints

# utilization: standard cells over the rows, which leave out macros, their keep-outs and the channels
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}
set free_area [placeable_area $block]
set die [$block getDieArea]
set core [$block getCoreArea]

# global route for the overflow estimate, with few repair rounds to bound its run time
set_route_adjustments
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $report_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> \
    resource demand usage peak_horizontal peak_vertical overflow]} {
  error "no overflow total in the global route log"
}

# slow corner, ideal clocks, placement parasitics; functional mode holds scan_en and test_mode low
estimate_parasitics -placement
set free_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set func_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set func_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set report [open $report_dir/place.rpt w]
puts $report [format "die                  %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $report [format "core                 %.2f x %.2f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts $report [format "standard cells       %d, %.0f um2" $cells $cell_area]
puts $report [format "placeable area       %.0f um2" $free_area]
puts $report [format "utilization          %.1f %%" [expr {100 * $cell_area / $free_area}]]
puts $report [format "global route         usage %s %%, overflow %d (largest in one cell %d across, %d up)" $usage $overflow $peak_horizontal $peak_vertical]
puts $report [format "worst setup slack    %.3f ns (func: scan_en, test_mode at 0), TNS %.3f ns" $func_slack $func_tns]
puts $report [format "worst setup slack    %.3f ns (scan_en and test_mode free)" $free_slack]
close $report

report_checks -path_delay max -group_path_count 5 > $report_dir/place_timing.rpt
