source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco_common.tcl

set file [open [file rootname $::env(INPUT)].eco]
set eco_lists [read $file]
close $file
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Only the new cells move: every cell of the release is locked while they are
# legalized, and gets its own status back after.
set new [dict create]
foreach name [dict get $eco_lists cells] { dict set new $name [find_inst $name] }
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} { continue }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set wanted [dict create]
dict for {name inst} $new { dict set wanted $name [$inst getLocation] }

# farthest that a new cell may land from the centre of its nets, x and y (um)
set eco_place(reach) {60 30}
detailed_placement -max_displacement $eco_place(reach)
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
check_placement -verbose -report_file_name $report_dir/2_place_check.rpt

set report [open $report_dir/2_place.rpt w]
dict for {name inst} $new {
  lassign [dict get $wanted $name] x0 y0
  lassign [$inst getLocation] x1 y1
  puts $report [format "%-50s %-22s at %9.2f %9.2f, %6.2f um from the centre of its nets" $name [[$inst getMaster] getName] \
    [expr {$x1 / $microns}] [expr {$y1 / $microns}] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $microns}]]
}
close $report

write_db $::env(OUTPUT)
file copy -force [file rootname $::env(INPUT)].eco [file rootname $::env(OUTPUT)].eco
