# Long clock leaves. The tree builder places a leaf buffer where its branch
# ends, which for a few registers spread along an SRAM row can be far from all
# of them: in the routed top (run T1) a leaf of the hit writer's head clock drove
# four registers 1.4 mm away, with 386 ps of clock slew at typical against the
# limit of 150. A leaf net that drives only registers, with a register farther
# than max_length um from its driver, is mended at the centroid of its
# registers: a driving buffer that feeds this leaf alone moves there, which
# keeps the leaf's latency but takes the long wire to the branch above, where
# one buffer input is its only load, and the dummy loads that the tree builder
# added for balance move with it; any other driver gets a buffer of the given
# kind there, which adds a stage (tried on the top of run T1: the two feeder
# leaves so buffered came out 1.1 ns later than the mean), and the dummy loads
# stay on the original net. Moved cells are left for the next legalization.
# Returns the number of leaves mended.
proc mend_long_clock_leaves {max_length buffer} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set reach [expr {$max_length * $microns}]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} { continue }
    set driver NULL
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set leaf 0
        break
      }
      if {[$master isSequential]} {
        lappend registers $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $registers] == 0} { continue }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$far <= $reach} { continue }
    set count [llength $registers]
    set location [list [expr {$sum_x / $count / double($microns)}] [expr {$sum_y / $count / double($microns)}]]
    set driver_inst [$driver getInst]
    set driver_inputs 0
    set driver_outputs 0
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { incr driver_inputs }
      if {[$iterm isOutputSignal]} { incr driver_outputs }
    }
    if {[[$driver_inst getMaster] getName] in $::cts_buffer_masters && $driver_inputs == 1 && $driver_outputs == 1} {
      set x [expr {round([lindex $location 0] * $microns)}]
      set y [expr {round([lindex $location 1] * $microns)}]
      $driver_inst setLocation $x $y
      $driver_inst setPlacementStatus PLACED
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
      }
      puts [format "clock leaf %s: %d registers up to %.0f um from the driver, driver %s moved to (%.1f, %.1f)" \
        [$net getName] $count [expr {$far / double($microns)}] [$driver_inst getName] {*}$location]
      incr inserted
      continue
    }
    set name [$net getName]_near
    set pins [lmap iterm $registers { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location $location -buffer_name $name -net_name ${name}_clock
    set leaf_net [[lindex $registers 0] getNet]
    if {$leaf_net eq $net} { error "insert_buffer left [$net getName] on its driver" }
    $leaf_net setSigType CLOCK
    puts [format "clock leaf %s: %d registers up to %.0f um from the driver, buffered at (%.1f, %.1f)" \
      [$net getName] $count [expr {$far / double($microns)}] {*}$location]
    incr inserted
  }
  return $inserted
}

# IHP's fanout limit of 8 binds the clock nets too. The tree builder leaves the
# roots of some gated branches with 16 or 32 sinks, which are split by position
# into groups of at most eight, each behind a buffer at its centroid, until no
# clock net has more. A net must not share its buffer's name, or a SPEF reader
# takes the net's nodes for the buffer's pins and drops them.
proc split_clock_nets {} {
  set block [ord::get_db_block]
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
    if {[llength $sinks] <= 8} { continue }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {min(8, ([llength $sinks] + 7) / 8)}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members] / 1000.0}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members] / 1000.0}]
      set name clock_split_$::split_count
      incr ::split_count
      insert_buffer -buffer_cell $::cts(split_buffer) -load_pins [lmap sink $members { sta::find_pin [lindex $sink 0] }] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_clock
      [[sta::sta_to_db_pin [sta::find_pin [lindex $members 0 0]]] getNet] setSigType CLOCK
    }
    incr splits
  }
  return $splits
}
# the buffers that a clock tree is built of, at either level
set cts_buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
