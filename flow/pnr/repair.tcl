source [file join [file dirname [info script]] load.tcl]
read_constraints
set_repair_slew

# buffer the high-fanout nets (reset, scan enable, chain heads) and mend slew and capacitance,
# so that the slack after global placement means something
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design

# a first setup repair on the worst paths, so that the placed slack judges the
# RTL rather than the fan-out trees that repair_design builds from buf_1.
repair_timing -setup -repair_tns 0

set report [open $report_dir/8_repair.rpt w]
puts $report "instances before $before, after [llength [$block getInsts]]"
close $report

write_db $::env(OUTPUT)
