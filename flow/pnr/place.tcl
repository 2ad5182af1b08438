source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [join $route(signal_layers) -]
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -routability_driven -density $place(density)

write_db $::env(OUTPUT)
