source [file join [file dirname [info script]] load.tcl]

set_route_adjustments

# Chain hop registers beside their input pins. The plan puts each hop register at
# the edge where its lanes enter, so that the long route across the tile lies on
# the launching side, which the port budgets give 3.5 ns; placed freely, the up
# hop registers went to the far edge, by their outputs, and the down hop registers
# spread over 940 um. Each register that drives an output matching a pattern of
# place(edge_registers) goes beside the input of the same name with _out_ read as
# _in_, in the row of that pin, packed inward from the core edge. Its cells are
# locked through global placement and free again after it.
proc register_behind {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return NULL }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Port buffers. Every port that switches gets a buffer of its own between the
# pin and the logic, the chain ports' hop registers included. The scan ports
# get theirs when the chains are stitched, and the clock is left to the tree.
proc buffer_tile_ports {master skip} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { continue }
    set base [regsub -all {[\[\]]} $name _]
    insert_buffer -buffer_cell $master -net [$net getName] -buffer_name port_buffer_$base -net_name port_net_$base
    incr count
  }
  puts "port buffers: $count inserted"
}

proc place_edge_registers {patterns gap} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set gap [expr {round($gap * $microns)}]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
  set fill [dict create]
  set placed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} { continue }
    set input [$block findBTerm [string map {_out_ _in_} $name]]
    if {$input eq "NULL"} { error "edge register of $name: no input [string map {_out_ _in_} $name]" }
    set inst [register_behind $bterm]
    if {$inst eq "NULL"} { continue }
    if {[lsearch -exact $placed $inst] >= 0} { continue }
    set pin [$input getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMin] > ([$die xMin] + [$die xMax]) / 2}]
    set row NULL
    foreach entry $rows {
      set box [[lindex $entry 1] getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} { set row [lindex $entry 1] }
    }
    if {$row eq "NULL"} { error "edge register of $name: no row at the height of [$input getName]" }
    set key [list [$row getName] [[$row getBBox] yMin] $east]
    set depth [expr {[dict exists $fill $key] ? [dict get $fill $key] : 0}]
    # the input pin's own buffer goes first, nearest the pin
    set group {}
    set loads [[$input getNet] getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match port_buffer_* [$buffer getName]] && [lsearch -exact $placed $buffer] < 0} { lappend group $buffer }
    }
    lappend group $inst
    set site [[$row getSite] getWidth]
    foreach cell $group {
      set width [[$cell getMaster] getWidth]
      if {$east} {
        set x [expr {[$core xMax] - $depth - $width}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
        set depth [expr {[$core xMax] - $x}]
      } else {
        set x [expr {[$core xMin] + $depth}]
        set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
        set depth [expr {$x + $width - [$core xMin]}]
      }
      $cell setOrient [$row getOrient]
      $cell setLocation $x [[$row getBBox] yMin]
      $cell setPlacementStatus LOCKED
      lappend placed $cell
    }
    dict set fill $key [expr {$depth + $gap}]
  }

  # Output buffers go beside their own pins. Placed freely, the down lanes'
  # buffers settled by their hop registers at the far edge, where the road
  # buffer's registers already filled the rows, and global routing overflowed
  # there on Metal3.
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match port_buffer_* [$driver getName]]} { continue }
    set pin [$bterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east [expr {[$pin xMin] > ([$die xMin] + [$die xMax]) / 2}]
    set row NULL
    foreach entry $rows {
      set box [[lindex $entry 1] getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} { set row [lindex $entry 1] }
    }
    if {$row eq "NULL"} { continue }
    set key [list [$row getName] [[$row getBBox] yMin] $east]
    set depth [expr {[dict exists $fill $key] ? [dict get $fill $key] : 0}]
    set width [[$driver getMaster] getWidth]
    set site [[$row getSite] getWidth]
    if {$east} {
      set x [expr {[$core xMax] - $depth - $width}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
      set depth [expr {[$core xMax] - $x}]
    } else {
      set x [expr {[$core xMin] + $depth}]
      set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
      set depth [expr {$x + $width - [$core xMin]}]
    }
    dict set fill $key [expr {$depth + $gap}]
    $driver setOrient [$row getOrient]
    $driver setLocation $x [[$row getBBox] yMin]
    $driver setPlacementStatus LOCKED
    lappend placed $driver
    incr outputs
  }
  puts "edge registers: $outputs output buffers placed beside their output pins"

  set deepest 0
  dict for {key depth} $fill { set deepest [expr {max($deepest, $depth)}] }
  puts "edge registers: [llength $placed] registers and input buffers placed beside their input pins, [format %.1f [expr {double($deepest) / $microns}]] um deep at most"
  return $placed
}

if {[info exists place(port_buffer)]} {
  buffer_tile_ports $place(port_buffer) $place(port_buffer_skip)
}

set edge_registers {}
if {[info exists place(edge_registers)]} {
  set edge_registers [place_edge_registers $place(edge_registers) $place(edge_register_gap)]
}

# port diodes, beside their pins
proc add_port_diodes {master_name skip} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} { continue }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} { continue }
    set pin [$bterm getBBox]
    set cell [odb::dbInst_create $block $master port_diode_[regsub -all {[\[\]]} $name _]]
    [$cell findITerm A] connect [$bterm getNet]
    $cell setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $cell setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "port diodes: $count inserted"
}

if {[info exists place(port_diode)]} {
  add_port_diodes $place(port_diode) $place(port_diode_skip)
}

# Free sites beside each cell spread the cells for pin access on Metal2. Only global
# placement pads them: legalization after the clock tree fails in the densest rows.
if {[info exists place(padding)]} {
  set_placement_padding -global -left $place(padding) -right $place(padding)
}
global_placement -routability_driven -density $place(density)
foreach inst $edge_registers {
  $inst setPlacementStatus PLACED
}
if {[info exists place(tie_fanout)]} {
  share_tie_cells $place(tie_fanout) $place(tie_bin)
}

write_db $::env(OUTPUT)
