source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
read_constraints

filler_placement $fill(cells)
check_placement -verbose -report_file_name $report_dir/13_fill_check.rpt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/13_fill_$net.err
}

# Verilog keeps nets and instances in one name space, and buffer insertion can
# give a net its buffer's name, so such a net is renamed before anything is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} { error "net $name cannot be renamed to ${name}_net" }
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# database, DEF for the GDS, and the netlist without fill
write_db $::env(OUTPUT)
set final [file rootname $::env(OUTPUT)]
write_def $final.def
write_verilog -remove_cells $fill(cells) $final.v

# Extraction as in sign-off: the cut resistances of the kit's technology LEF
# (rc_cut_ohms in load.tcl), which the platform's setRC.tcl sets to a tenth, and the
# platform's one set of rules with the capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, in each SPEF's unit. Unscaled, the routed
# tile's setup read 0.9 ns better than sign-off's.
foreach {layer ohms} $rc_cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${final}_typical.spef
set file [open ${final}_typical.spef]
set text [read $file]
close $file
foreach {name scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit of 1 PF in ${final}_typical.spef"
  }
  set file [open ${final}_$name.spef w]
  puts -nonewline $file $scaled
  close $file
}

# timing on the extracted values, each corner from its own SPEF
set spef_names {slow slow typ typical fast fast}
foreach corner $corners {
  read_spef -corner $corner ${final}_[dict get $spef_names $corner].spef
}

# report
set report [open $report_dir/13_fill.rpt w]
report_corner_slack $report
close $report
report_checks -path_delay max -group_path_count 5 > $report_dir/13_fill_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/13_fill_timing.rpt
