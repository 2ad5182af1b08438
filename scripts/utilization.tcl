# Utilization counts the synthesized netlist's cells, every flip-flop as the scan
# flip-flop that replaces it, over the rows less the hard placement blockages. The
# flow's own cells (port buffers and diodes, scan buffers) do not count, nor do the
# tie cells that sharing removes, since they carry no logic.
proc logic_utilization {db netlist} {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  set masters [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      dict set masters [$master getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set count [dict create]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s} $line -> name]} {
      dict incr count $name
    }
  }
  close $file
  if {[dict size $count] == 0} {
    error "no cells in $netlist"
  }
  set area 0.0
  dict for {name number} $count {
    if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} { set name sg13g2_s$flop }
    if {![dict exists $masters $name]} {
      error "no library cell for $name in $netlist"
    }
    set area [expr {$area + $number * [dict get $masters $name]}]
  }
  set block [[$db getChip] getBlock]
  set rows [placeable_area $block]
  if {$rows <= 0} {
    error "no rows in [$block getName]"
  }
  return [list [expr {100.0 * $area / $rows}] $area $rows]
}
