set level $::env(LEVEL)
set lef $::env(HANDOFF_LEF)
set misses {}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef holds no macro $level"
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(HANDOFF_SOURCE)
set block [[$db getChip] getBlock]
set die [$block getDieArea]

# outline
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend misses "macro is [$master getType] [$master getWidth] x [$master getHeight], die is [$die dx] x [$die dy]"
}

# every port a pin of its own, on the same layers and boxes
proc boxes_of_bterm {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $boxes
}

proc boxes_of_mterm {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $boxes
}

set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend misses "no pin $name"
    continue
  }
  incr ports
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend misses "pin $name is [$mterm getSigType] [$mterm getIoType], port is [$bterm getSigType] [$bterm getIoType]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    # supply pins need only cover the layers of the straps
    set layers [lsort -unique [lmap box [boxes_of_mterm $mterm] {lindex $box 0}]]
    set expected [lsort -unique [lmap box [boxes_of_bterm $bterm] {lindex $box 0}]]
    if {$layers ne $expected} { lappend misses "supply pin $name on $layers, straps on $expected" }
  } elseif {[boxes_of_mterm $mterm] ne [boxes_of_bterm $bterm]} {
    lappend misses "pin $name [boxes_of_mterm $mterm], port [boxes_of_bterm $bterm]"
  }
}
set pins [llength [$master getMTerms]]
if {$pins != $ports} {
  lappend misses "$pins pins in the LEF, $ports ports in the database"
}

# obstructions
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {[llength $obstructed] == 0} {
  lappend misses "no obstructions"
}

# antenna areas, which the database does not keep from a LEF
set file [open $lef]
set text [read $file]
close $file
set gate_pins [regexp -all {\n\s+ANTENNAGATEAREA\s+[0-9.]+\s*;} $text]
set diff_pins [regexp -all {\n\s+ANTENNADIFFAREA\s+[0-9.]+\s*;} $text]

odb::dbDatabase_destroy $db
puts "$level.lef: [$master getWidth] x [$master getHeight] dbu, $pins pins, obstructions on $obstructed, gate area on $gate_pins pins, diffusion area on $diff_pins pins"
if {[llength $misses] > 0} {
  puts "MISS [join [lrange $misses 0 20] "\nMISS "]"
  error "$lef does not match [file tail $::env(HANDOFF_SOURCE)] in [llength $misses] points"
}
puts "read back"
