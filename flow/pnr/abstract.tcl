source [file join [file dirname [info script]] load.tcl]
read_constraints

# the top places this view until the routed tile exists; its timing rests on placement parasitics
write_abstract_lef -bloat_occupied_layers $build_dir/ksf_tile/ksf_tile.lef
estimate_parasitics -placement
write_timing_model -library_name ksf_tile_slow -cell_name ksf_tile $build_dir/ksf_tile/ksf_tile_slow.lib
