proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# late rise arrival at pins, the latest of the loaded corners
proc arrival_range {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

proc mean_arrival {pins} {
  return [lindex [arrival_range $pins] 1]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# tile insertion from its slow Liberty, derated as the registers behind it
proc tile_insertion {path derate} {
  set file [open $path]
  set liberty [read $file]
  close $file
  set pattern {timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}
  set insertion {}
  foreach type {min max} {
    if {![regexp [string map [list TYPE $type] $pattern] $liberty -> value]} {
      error "no ${type}_clock_tree_path in $path"
    }
    lappend insertion [expr {$value * $derate}]
  }
  return $insertion
}

# clock pins of the top's own registers, without SRAMs, tiles and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni [list $::macros(sram_master) $::macros(tile_master)] && ![string match $::cts(clock_gates) $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# The tree builder hangs dummy loads (clkload*) on some leaves for balance. They
# drive nothing, so a leaf with one still counts as a leaf of registers alone.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set drives 0
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set drives 1 }
    }
    if {$drives || [[[$iterm getInst] getMaster] isSequential]} { lappend loads $iterm }
  }
  return $loads
}

proc clock_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# one delay cell ahead of head, whose input it then is
proc insert_pad {head master x y} {
  set source [$head getNet]
  set net [clock_cell clock_pad_$::pads $master $x $y $source]
  $head disconnect
  $head connect $net
  set pad [[ord::get_db_block] findInst clock_pad_$::pads]
  incr ::pads
  return [$pad findITerm A]
}

# Delay cells ahead of head delay its pins by the given time, coarse ones first.
# Each kind's delay is measured once, in a chain of a few.
set ::pads 0
proc pad_ahead {head delay x y} {
  foreach master $::cts(pads) {
    set count [expr {$master eq [lindex $::cts(pads) end] ? round($delay / $::pad_delay($master)) : int($delay / $::pad_delay($master))}]
    for {set index 0} {$index < $count} {incr index} {
      set head [insert_pad $head $master $x $y]
    }
    set delay [expr {$delay - $count * $::pad_delay($master)}]
  }
}

# Takes out the delay cell right ahead of head, if there is one of ours, and
# gives back its delay.
proc remove_pad {head} {
  set net [$head getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} { return 0 }
  set pad [$driver getInst]
  set master [[$pad getMaster] getName]
  set source [[$pad findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return $::pad_delay($master)
}

# Moves the pins behind head toward the goal by adding or taking out delay cells.
proc pad_to {head pins goal x y} {
  set delay [expr {$goal - [mean_arrival $pins]}]
  set step [expr {$::pad_delay([lindex $::cts(pads) end]) / 2}]
  while {$delay < -$step} {
    set removed [remove_pad $head]
    if {$removed == 0} { break }
    set delay [expr {$delay + $removed}]
  }
  if {$delay > $step} {
    pad_ahead $head $delay $x $y
  }
}

# leaves that drive the given registers alone, by the name of their driver, and
# the registers on other clock nets
proc register_leaves {register_pins} {
  set registers [dict create]
  foreach pin $register_pins { dict set registers [get_full_name $pin] 1 }
  set leaves [dict create]
  set others {}
  foreach pin $register_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    set pure [expr {$driver ne "NULL" && [clock_input [$driver getInst]] ne "NULL"}]
    foreach load [sta_pins [clock_loads $net]] {
      if {![dict exists $registers [get_full_name $load]]} { set pure 0 }
    }
    if {$pure} {
      dict lappend leaves [[$driver getInst] getName] $pin
    } else {
      lappend others $pin
    }
  }
  return [list $leaves $others]
}
