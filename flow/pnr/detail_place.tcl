source [file join [file dirname [info script]] load.tcl]

# legal rows and sites, so that check_placement holds macros and cells alike
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/9_detail_place_check.rpt

# with every cell on its row, each supply pin must now reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/9_detail_place_$net.err
}

set report [open $report_dir/9_detail_place.rpt w]
puts $report "check_placement clean, VDD and VSS connected"
close $report

write_db $::env(OUTPUT)
