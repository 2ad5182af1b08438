source [file join [file dirname [info script]] load.tcl]

set_route_adjustments

global_placement -routability_driven -density $place(density)

write_db $::env(OUTPUT)
