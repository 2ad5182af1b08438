yosys -import

set level $::env(LEVEL)
set out $::env(SYNTH_OUT)
source flow/synth/$level.tcl

# libraries
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Mapping picks no scan flop, latch or clock gate. The scan stage swaps the
# flops, and sg13g2_slgcp_1 stays only where the RTL instantiates it.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*} {
  lappend dont_use -dont_use $cell
}

# elaboration
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arithmetic blocks are mapped on their own, which gave shorter paths than a
# flat mapping, and are flattened once mapped. Elaboration names each instance
# as a module of its own, hence the wildcard.
foreach module $keep_modules {
  select -assert-min 1 "$module*"
  setattr -mod -set keep_hierarchy 1 "$module*"
}

# Case tables become ROMs, and -nordff keeps their address registers out of the
# read port. Merged, such a register would hold table data under a new name,
# on the far side of the APB crossing.
set synth_args [list -top $top -flatten -nordff]
if {$fast_arithmetic} {
  lappend synth_args -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}
synth {*}$synth_args -run :fine
synth {*}$synth_args -noabc -run fine:check
opt -purge

# register names follow the RTL
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
set abc_args [list -liberty $cell_lib {*}$dont_use -D $::env(ABC_DELAY_PS) -constr $constraints]
if {$fast_arithmetic} {
  lappend abc_args -script flow/synth/abc.script
}
abc {*}$abc_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# A black box is instantiated with no parameters, as its views have none.
foreach module $blackboxes {
  set text [tee -q -s result.string dump $top/t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  set unset_args {}
  foreach name [lsort -unique $names] {
    lappend unset_args -unset $name
  }
  setparam {*}$unset_args $top/t:$module
}

hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
check -assert -mapped
set macro_args {}
foreach lib $macro_libs {
  lappend macro_args -liberty $lib
}
tee -q -o $out/synth.stat stat -liberty $cell_lib {*}$macro_args
set cell_stat [tee -q -s result.string stat -liberty $cell_lib]
regexp {Chip area for module '[^']*': ([0-9.]+)} $cell_stat -> cell_area
set cells [tee -q -s result.string select -list $top/c:*]
set buffers [tee -q -s result.string select -list $top/t:sg13g2_buf_*]
set ties [tee -q -s result.string select -list $top/t:sg13g2_tie*]
set flops [tee -q -s result.string select -list $top/t:sg13g2_df* $top/t:sg13g2_sdf*]
set handle [open $out/synth.stat a]
puts $handle "cells [llength $cells] (buffers [llength $buffers], ties [llength $ties])"
puts $handle "flops [llength $flops]"
puts $handle "standard cell area [format %.0f $cell_area] um2"
close $handle
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
