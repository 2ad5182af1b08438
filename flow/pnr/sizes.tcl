# Every flip-flop is counted as the scan flip-flop that replaces it, since
# utilization is held after scan replacement.

proc netlist_cell_area {netlist} {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  set db [ord::get_db]
  set count [dict create]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+)\s} $line -> name]} {
      dict incr count $name
    }
  }
  close $file
  set area 0.0
  dict for {name number} $count {
    set master [$db findMaster $name]
    if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
      set master [$db findMaster sg13g2_s$flop]
    }
    if {$master eq "NULL"} {
      error "no library cell for $name in $netlist"
    }
    set area [expr {$area + $number * [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# area open to standard cells: the rows, less what hard placement blockages cover
proc placeable_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} { continue }
      set cover [$blockage getBBox]
      if {[$cover yMin] < [$box yMax] && [$cover yMax] > [$box yMin]} {
        set overlap [expr {min([$cover xMax], [$box xMax]) - max([$cover xMin], [$box xMin])}]
        if {$overlap > 0} { set length [expr {$length - $overlap}] }
      }
    }
    set area [expr {$area + double($length) * [$box dy] / 1e6}]
  }
  return $area
}
