source [file join [file dirname [info script]] load.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# Gate and diffusion areas of every master pin in the LEF files, summed over
# the entries of a pin, and the class of each master
proc lef_antenna_areas {paths} {
  set gate [dict create]
  set diff [dict create]
  set classes [dict create]
  foreach path $paths {
    set macro ""
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { continue }
      if {$macro ne "" && [regexp {^  CLASS\s+(.*\S)\s*;} $line -> class]} { dict set classes $macro $class }
      if {[regexp {^  PIN\s+(\S+)} $line -> pin]} { continue }
      if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set areas [expr {$kind eq "GATE" ? "gate" : "diff"}]
        dict set $areas $macro/$pin [expr {[dict exists [set $areas] $macro/$pin] ? [dict get [set $areas] $macro/$pin] + $area : $area}]
      }
    }
    close $file
  }
  list $gate $diff $classes
}

if {$view eq "lef"} {
  set lef $handoff_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Antenna areas at the pins. OpenROAD's abstract carries none, so each signal
  # pin gets the gate area of the inputs on its net and the diffusion area of
  # the drivers and diodes there, from the LEF of each master, as the tile's
  # views for the top do. A block's input without gate area is an input that
  # the block does not read; a standard cell's is an error.
  set lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
  if {$level eq "ksf_top"} {
    lappend lefs $sram_dir/lef/$sram_master.lef $tile_lef
  }
  lassign [lef_antenna_areas $lefs] gate diff classes
  set areas [dict create]
  foreach bterm [$block getBTerms] {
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
      } elseif {![$master isBlock] && ![dict exists $classes [$master getName]]} {
        error "no LEF read for master [$master getName] on port [$bterm getName]"
      } elseif {![$master isBlock] && [dict get $classes [$master getName]] ne "CORE ANTENNACELL"} {
        error "no gate area in the LEF for $key on port [$bterm getName]"
      }
    }
    dict set areas [$bterm getName] [list $gate_area $diff_area]
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set gate_pins 0
  set diff_pins 0
  set diff_inputs 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} { continue }
    if {$pin ne "" && [regexp {^    USE SIGNAL ;} $line] && [dict exists $areas $pin]} {
      lassign [dict get $areas $pin] gate_area diff_area
      if {$diff_area > 0} {
        lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff_area]
        incr diff_pins
        if {[[$block findBTerm $pin] getIoType] eq "INPUT"} { incr diff_inputs }
      }
      if {$gate_area > 0} {
        lappend out "    ANTENNAMODEL OXIDE1 ;"
        lappend out [format "    ANTENNAGATEAREA %.4f ;" $gate_area]
        incr gate_pins
      }
      dict unset areas $pin
    }
  }
  if {[dict size $areas] > 0} { error "no LEF pin for the ports [lrange [dict keys $areas] 0 20]" }
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "antenna areas: gate area on $gate_pins pins, diffusion area on $diff_pins pins ($diff_inputs inputs)"
  exit
}

# Liberty view of one corner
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

if {[llength $corners] != 1} {
  error "a Liberty view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
read_spef $handoff_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

# report
set report [open $report_dir/handoff_$corner.rpt w]
report_corner_slack $report
close $report
