source [file join [file dirname [info script]] load.tcl]
read_constraints
set_repair_slew

# The repair after placement, at both levels: fan-out, slew and capacitance
# first, then setup over every violating endpoint, so that the placed slack
# judges the RTL rather than the fan-out trees that repair_design builds from
# buf_1. With a single pass on the worst path the placed top of run T3 read
# -0.944 ns (the whole pass: -0.073 ns in 98 s), and the placed tile of run R4
# -0.513 ns (the whole pass on the same global placement: -0.323 ns).
set_dont_use [get_lib_cells $cts(dont_use)]
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
if {[info exists repair(single_pass)] && $repair(single_pass)} {
  repair_timing -setup -repair_tns 0
} else {
  repair_timing -setup

  # With the slew target, the repair strung 22 sg13g2_buf_1 rebuffer cells in
  # series on the top's hit writer head_valid path (-0.47 ns after placement).
  if {[remove_buffer_chains $cts(buffer_chain)] > 0} {
    repair_timing -setup -skip_buffering
  }
}

set report [open $report_dir/8_repair.rpt w]
puts $report "instances before $before, after [llength [$block getInsts]]"
close $report

write_db $::env(OUTPUT)
