source [file join [file dirname [info script]] load.tcl]

set_route_adjustments

# Free sites beside each cell spread the cells for pin access on Metal2. Only global
# placement pads them: legalization after the clock tree fails in the densest rows.
if {[info exists place(padding)]} {
  set_placement_padding -global -left $place(padding) -right $place(padding)
}
global_placement -routability_driven -density $place(density)

write_db $::env(OUTPUT)
