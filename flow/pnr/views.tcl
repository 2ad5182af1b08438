source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

# write_timing_model would count the clock port's driving cell into every arc, so
# the clock sources keep none while the constraints are read
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell

set corner [lindex $corners 0]
set spef_names {slow slow typ typical fast fast}
read_spef $build_dir/$level/final_[dict get $spef_names $corner].spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/$level/${level}_$corner.lib
# OpenROAD's abstract carries no antenna values, so each signal pin gets the gate
# area of the inputs on its net inside the tile and the diffusion area of the
# drivers and diodes there, from the cells' LEF. The top's antenna check and
# repair then see the gates and diffusion that its wires into the tile reach,
# in place of the library's smallest input on every input pin, which its
# global-route stage still gives a pin that has no gate area here (an input
# that the tile does not read). An input port buffer, sg13g2_buf_2, has 0.2132
# um2 of gate against that model's 0.0975.
proc lef_pin_areas {path} {
  set gate [dict create]
  set diff [dict create]
  set cell_class [dict create]
  set macro ""
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { continue }
    if {$macro ne "" && [regexp {^  CLASS\s+(.*\S)\s*;} $line -> class]} { dict set cell_class $macro $class }
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      set key $macro/$pin
      set areas [expr {$kind eq "GATE" ? "gate" : "diff"}]
      set sum [expr {[dict exists [set $areas] $key] ? [dict get [set $areas] $key] : 0.0}]
      dict set $areas $key [expr {$sum + $area}]
    }
  }
  close $file
  list $gate $diff $cell_class
}

proc add_pin_antenna_areas {lef} {
  lassign [lef_pin_areas $::platform_dir/lef/sg13g2_stdcell.lef] gate diff cell_class
  set areas [dict create]
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {[dict exists $diff $key]} { set diff_area [expr {$diff_area + [dict get $diff $key]}] }
      if {![$iterm isInputSignal]} { continue }
      if {[dict exists $gate $key]} {
        set gate_area [expr {$gate_area + [dict get $gate $key]}]
      } elseif {![string match "CORE ANTENNACELL" [dict get $cell_class [$master getName]]]} {
        error "no gate area in the cells' LEF for $key on port [$bterm getName]"
      }
    }
    dict set areas [$bterm getName] [list $gate_area $diff_area]
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set written 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^    USE SIGNAL ;} $line] && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] gate_area diff_area
      if {$diff_area > 0} { lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff_area] }
      if {$gate_area > 0} {
        lappend out "    ANTENNAMODEL OXIDE1 ;"
        lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate_area]
      }
      dict unset areas $pin
      incr written
    }
  }
  if {[dict size $areas] > 0} { error "no LEF pin for the ports [dict keys $areas]" }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  return $written
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level/$level.lef
  puts "antenna areas written for [add_pin_antenna_areas $build_dir/$level/$level.lef] pins"
}

# report
set report [open $report_dir/views_$corner.rpt w]
report_corner_slack $report
close $report
