# Escaped Verilog names keep their brackets in the netlist and their
# backslashes in the database.
proc db_names {name} {
  return [lsort -unique [list $name [string map {[ \\[ ] \\]} $name]]]
}

proc find_net {name} {
  foreach candidate [db_names $name] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  error "no net $name"
}

proc find_inst {name} {
  foreach candidate [db_names $name] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no instance $name"
}

proc new_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name for $name" }
  # the database keeps the backslashes of escaped names, as the extracted SPEF does
  set name [string map {[ \\[ ] \\]} $name]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "instance $name exists in the released database" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master_name has no pin $pin" }
    $iterm connect [find_net $net]
  }
  return $inst
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The procedures of a released stage script, without its body: only its
# top-level proc commands are evaluated.
proc source_procs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    if {[regexp {^proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {$count == 0} { error "no procedures in $path" }
  return $count
}

# Cells placed at the centre of the placed pins on their nets, nets with more
# than spread pins left out. Cells that meet only unplaced cells wait for a
# later pass.
proc place_at_centres {insts spread} {
  set waiting $insts
  for {set pass 0} {$pass < 16 && [llength $waiting] > 0} {incr pass} {
    set still {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        if {[llength [$net getITerms]] > $spread} { continue }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} { continue }
          lassign [centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        lappend still $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set waiting $still
  }
  if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells meet no placed cell: [lmap inst [lrange $waiting 0 9] { $inst getName }]"
  }
}

# clock port behind a clock net, traced through buffers and inverters, and
# whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { set gated 1 }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# The nearest leaf of the ungated clock whose loads are registers alone and
# stay within the fanout limit with one more, by the distance from the
# register to the centre of the leaf's loads.
proc nearest_leaf {inst clock limit} {
  lassign [centre $inst] x y
  set best NULL
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} { continue }
    # the tree's dummy loads count against the fanout limit too
    set loads [clock_loads $net]
    if {[llength $loads] == 0 || [load_count $net] >= $limit} { continue }
    set registers 1
    set xs {}
    set ys {}
    foreach load $loads {
      set peer [$load getInst]
      if {![[$peer getMaster] isSequential] || [[$peer getMaster] isBlock] || [[$peer getMaster] findMTerm GCLK] ne "NULL"} { set registers 0 }
      lassign [centre $peer] px py
      lappend xs $px
      lappend ys $py
    }
    if {!$registers} { continue }
    set distance [expr {hypot([tcl::mathop::+ {*}$xs] / double([llength $xs]) - $x, [tcl::mathop::+ {*}$ys] / double([llength $ys]) - $y)}]
    if {$distance >= $best_distance} { continue }
    lassign [clock_root $net] root gated
    if {$root ne $clock || $gated} { continue }
    set best $net
    set best_distance $distance
  }
  if {$best eq "NULL"} { error "no leaf of $clock with room for [$inst getName]" }
  return $best
}

# the cell that reads a net's scan data, through buffers and delay cells
proc scan_reader {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} { continue }
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { continue }
    set reader [scan_reader [[$inst findITerm X] getNet]]
    if {$reader ne "NULL"} { return $reader }
  }
  return NULL
}

# flip-flops of each chain, in order, traced from scan_in to scan_out
proc trace_chains {indices} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach index $indices {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while {1} {
      set reader [scan_reader $net]
      if {$reader eq "NULL"} { break }
      set flop [$reader getInst]
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {[llength $flops] > 100000} { error "chain $index does not end" }
    }
    if {[llength $flops] == 0} { error "chain $index holds no flip-flop" }
    dict set chains $index $flops
  }
  return $chains
}

# A new register goes into the chain ahead of the nearest flip-flop that is
# not a synchronizer's first stage: it takes that flip-flop's scan data and
# gives it its own output.
proc stitch_ahead {inst chains} {
  lassign [centre $inst] x y
  set best {}
  set best_distance 1e18
  dict for {chain flops} $chains {
    if {[llength $flops] >= $::scan(max_length)} { continue }
    foreach flop $flops {
      if {$flop eq $inst} { continue }
      lassign [centre $flop] fx fy
      set distance [expr {hypot($fx - $x, $fy - $y)}]
      if {$distance < $best_distance} {
        set best [list $chain $flop]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} { error "no chain with room for [$inst getName]" }
  lassign $best chain next
  set data [$next findITerm SCD]
  set previous [$data getNet]
  $data disconnect
  [$inst findITerm SCD] connect $previous
  $data connect [[$inst findITerm Q] getNet]
  set enable [[$next findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  return $best
}

# nets that carry the same signal as net, behind buffers of its tree
proc buffer_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} { lappend copies $output }
    }
  }
  return $copies
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr loads }
  }
  return $loads
}

# A new cell's input goes to the copy of its net, behind the buffers of the
# net's tree, whose driver is nearest to the cell and whose loads stay within
# the fanout limit.
proc nearest_copy {net inst limit} {
  lassign [centre $inst] x y
  set best $net
  set best_distance 1e18
  foreach copy [buffer_copies $net] {
    set loads [expr {[load_count $copy] + ($copy eq $net ? 0 : 1)}]
    if {$loads > $limit} { continue }
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [centre [$driver getInst]] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}
