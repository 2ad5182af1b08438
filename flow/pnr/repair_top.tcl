source [file join [file dirname [info script]] load.tcl]
read_constraints
set_repair_slew

# The top's repair after placement: fan-out, slew and capacitance first, then
# setup over every violating endpoint. With the tile's single pass on the worst
# path (repair.tcl), the placed top of run T3 read -0.944 ns, and with the SRAM
# read registers beside their macros still -0.616 ns, on fan-out trees that
# repair_design builds from buf_1 (a select of the hit input's head through
# twelve of them). The whole pass took the same placement to -0.073 ns in 98 s.
set_dont_use [get_lib_cells $cts(dont_use)]
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
if {[info exists repair(single_pass)] && $repair(single_pass)} {
  repair_timing -setup -repair_tns 0
} else {
  repair_timing -setup

  # With the slew target, the repair strung 22 sg13g2_buf_1 rebuffer cells in
  # series on the hit writer's head_valid path (-0.47 ns after placement).
  if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
    repair_timing -setup -skip_buffering
  }
}

set report [open $report_dir/8_repair.rpt w]
puts $report "instances before $before, after [llength [$block getInsts]]"
close $report

write_db $::env(OUTPUT)
