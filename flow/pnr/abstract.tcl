source [file join [file dirname [info script]] load.tcl]
read_constraints

# the top places this view until the routed tile exists; its timing rests on placement parasitics
write_abstract_lef -bloat_occupied_layers $build_dir/ksf_tile/ksf_tile.lef
estimate_parasitics -placement
set model $build_dir/ksf_tile/ksf_tile_slow.lib
write_timing_model -library_name ksf_tile_slow -cell_name ksf_tile $model

# The clock net has no tree yet, so the model would give the clock pin 9 to 12 ns
# of insertion through one unbuffered net. The top's placement runs with ideal
# clocks, so the clock tree path arcs are removed and the tile's registers are
# clocked at the pin, as the top's own are.
set file [open $model]
set text [read $file]
close $file
set removed [regsub -all {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*\}} $text {} text]
if {$removed != 2} {
  error "expected two clock tree path arcs in $model, found $removed"
}
set file [open $model w]
puts -nonewline $file $text
close $file
