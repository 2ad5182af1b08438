source [file join [file dirname [info script]] load.tcl]

# Legal rows and sites, so that check_placement holds macros and cells alike.
# The top's repair buffers the long nets from tile 0's west edge to the
# collector, and some of its buffers land over the tile, farther from a free row
# than the legalizer's default reach of 100 rows (DPL-0036 on three buffers
# about 370 um above the tile's lower edge, at commit 20425a6), so the top
# legalizes with the reach of place(legal_reach), in um across and up.
detailed_placement -max_displacement $place(legal_reach)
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
