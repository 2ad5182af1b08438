# one box per placed instance of the database named by PICTURE_DB, for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set handle [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  } else {
    regexp {^(u_[a-z_0-9]+)} $name -> group
    if {![info exists group] || $group eq ""} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $handle "$group [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
  unset -nocomplain group
}
close $handle
