# One box per placed instance of the ECO database named by PICTURE_DB, for
# scripts/layout_picture.py: the ECO's new cells (the cell list of the .eco
# file named by PICTURE_ECO) as group eco, grown by PICTURE_GROW um on each
# side so that they show at the picture's scale and written last so that
# they are drawn on top, the released cells as group base, macros as macro.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set grow $::env(PICTURE_GROW)

set file [open $::env(PICTURE_ECO)]
set eco_lists [read $file]
close $file
set new [dict create]
foreach name [dict get $eco_lists cells] { dict set new $name 1 }
if {[dict size $new] == 0} { error "no new cells in $::env(PICTURE_ECO)" }

set handle [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"
set eco_lines {}
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set coordinates [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  if {[$master isBlock]} {
    puts $handle "macro $coordinates"
  } elseif {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  } elseif {[dict exists $new $name]} {
    lassign $coordinates x0 y0 x1 y1
    lappend eco_lines "eco [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]"
    incr found
  } else {
    puts $handle "base $coordinates"
  }
}
foreach line $eco_lines { puts $handle $line }
close $handle
if {$found != [dict size $new]} {
  error "[dict size $new] new cells listed, $found found in the database"
}
puts "eco boxes: $found new cells of [dict size $new] listed"
