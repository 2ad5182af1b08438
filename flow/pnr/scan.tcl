source [file join [file dirname [info script]] load.tcl]

# every flip-flop becomes its scan twin, with the functional input unchanged; scan_replace
# must run ahead of the power grid, since it crashes on a database that has one
set flops_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} { incr flops_before }
}
scan_replace

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} { continue }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm GCLK] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flip-flops have no scan twin: [lrange $plain 0 9]"
}

set report [open $report_dir/4_scan_replace.rpt w]
puts $report "flip-flops before $flops_before, scan flip-flops after $scan_flops"
close $report

write_db $::env(OUTPUT)
