set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/$level/reports
file mkdir $report_dir
source $flow_dir/settings_$level.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
  source $::env(SETTINGS_OVERRIDE)
}
set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set tile_lef $build_dir/ksf_tile/ksf_tile.lef

# Up to global placement only the slow corner is loaded, with ideal clocks. The clock
# tree and routing stages name theirs in CORNERS (slow, typ, fast), and each timing
# view is written in a session with its own corner alone.
set corners slow
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scene $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  if {$level eq "ksf_top"} {
    read_liberty {*}$scene $sram_dir/lib/${sram_master}_[dict get $sram_corners $corner].lib
    read_liberty {*}$scene $build_dir/ksf_tile/ksf_tile_$corner.lib
  }
}

if {$::env(INPUT) eq ""} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  if {$level eq "ksf_top"} {
    read_lef $sram_dir/lef/$sram_master.lef
    read_lef $tile_lef
  }
} else {
  read_db $::env(INPUT)
}
# Parasitic estimates as sign-off extracts: the platform's layer values
# (setRC.tcl), the cut resistances of the kit's technology LEF, of which setRC.tcl
# gives a tenth, and the capacitance scaled by 1.12 at the slow corner and 0.88 at
# the fast one, as sign-off reads its SPEF. Unscaled, with the tenth, the routed
# tile read 1.9 ns worse at sign-off than its global-route estimate (run R2).
set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc set_estimate_rc {} {
  set ::platform_rc {}
  rename set_layer_rc platform_set_layer_rc
  rename set_wire_rc platform_set_wire_rc
  proc ::set_layer_rc {args} { lappend ::platform_rc [list platform_set_layer_rc $args] }
  proc ::set_wire_rc {args} { lappend ::platform_rc [list platform_set_wire_rc $args] }
  set failed [catch {source $::platform_dir/setRC.tcl} message]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename platform_set_layer_rc ::set_layer_rc
  rename platform_set_wire_rc ::set_wire_rc
  if {$failed} { error "setRC.tcl: $message" }
  if {[llength $::platform_rc] == 0} { error "setRC.tcl set no layer values" }
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    set scale [dict get $::rc_capacitance_scale $corner]
    foreach command $::platform_rc {
      lassign $command name arguments
      set via [lsearch -exact $arguments -via]
      set values {}
      for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        lappend values $word
        if {$word eq "-capacitance"} {
          lappend values [expr {[lindex $arguments [incr i]] * $scale}]
        } elseif {$word eq "-resistance" && $via >= 0} {
          set cut [lindex $arguments [expr {$via + 1}]]
          if {![dict exists $::rc_cut_ohms $cut]} { error "no cut resistance for $cut" }
          lappend values [expr {[dict get $::rc_cut_ohms $cut] / 1000.0}]
          incr i
        }
      }
      ::set_layer_rc_dispatch $name $values $scene
    }
  }
}
proc set_layer_rc_dispatch {name values scene} {
  if {$name eq "platform_set_layer_rc"} {
    set_layer_rc {*}$values {*}$scene
  } else {
    set_wire_rc {*}$values {*}$scene
  }
}

set block [ord::get_db_block]
if {$block ne "NULL"} {
  set_estimate_rc
}

# Scan enable stays free, so that placement and repair see the shift paths. A constraint
# that matches nothing only warns in the tool, so the warnings are caught here.
proc read_constraints {} {
  set ::ksf_scan_free 1
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints in $::env(SDC) match nothing:\n[join $misses \n]"
  }
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
  set findings [utl::teeStringEnd]
  if {!$clean} {
    error "check_setup found unconstrained endpoints, unclocked registers or loops in $::env(SDC):\n[join [lrange [split $findings \n] 0 20] \n]"
  }
}

# A design-wide slew target for the flow's repairs, under Liberty's limit. At
# the slow corner that limit is 2.5 ns, which left sg13g2_o21ai_1 and nand3_1
# gates driving 0.1 to 0.15 pF of wire at 1.7 ns a stage on the tile's
# multiplier operands after placement, and repair_timing did not take them.
# Sign-off holds the design to Liberty's limit alone.
proc set_repair_slew {} {
  if {[info exists ::repair(max_slew)]} {
    set_max_transition $::repair(max_slew) [current_design]
  }
}

# global-route layers and capacity, the west column at the top excepted
proc set_route_adjustments {} {
  global route macros floorplan
  set_routing_layers -signal [join $route(signal_layers) -]
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {![info exists route(column_adjustment)]} {
    return
  }

  # The column from the level of the north SRAM row up holds no cells but in its
  # strip along tile 0, so its lower layers need no room for pin access.
  set block [ord::get_db_block]
  set tile [$block findInst [lindex $macros(tiles) 0]]
  set tile_box [$tile getBBox]
  set die [$block getDieArea]
  set region [list 0 [expr {[$tile_box yMin] / 1000.0 - $floorplan(column_drop)}] \
    [expr {[$tile_box xMin] / 1000.0 - $macros(halo) - $floorplan(column_strip)}] [expr {[$die yMax] / 1000.0}]]
  foreach {layer adjustment} $route(column_adjustment) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

# worst setup, total negative and worst hold slack at each loaded corner
proc report_corner_slack {file} {
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    puts $file [format "%-5s setup %7.3f ns  TNS %9.3f ns  hold %7.3f ns  hold TNS %9.3f ns" $corner \
      [sta::worst_slack {*}$scene -max] [sta::total_negative_slack {*}$scene -max] \
      [sta::worst_slack {*}$scene -min] [sta::total_negative_slack {*}$scene -min]]
  }
}

# repair_timing can string dozens of its rebuffer cells in series and then stop on
# the path it made: after the tile's tree, 24 buf_1 in a row between two gates of
# the road buffer's select cost 2.5 ns. Every run of at least min_length rebuffer
# cells in series is removed, so that a repair without buffering sizes the gates
# instead. remove_buffers with no name strips every buffer, the clock tree too, so
# it is called only with names, and the count of removed cells is checked.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set is_rebuffer {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} { dict set is_rebuffer [$inst getName] $inst }
  }
  # the rebuffer cell that each rebuffer cell drives, if any
  set next [dict create]
  set driven [dict create]
  dict for {name inst} $is_rebuffer {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach sink [$net getITerms] {
        set sink_name [[$sink getInst] getName]
        if {[$sink isInputSignal] && [dict exists $is_rebuffer $sink_name] && ![dict exists $next $name]} {
          dict set next $name $sink_name
          dict set driven $sink_name 1
        }
      }
    }
  }
  set names {}
  dict for {name inst} $is_rebuffer {
    if {[dict exists $driven $name]} { continue }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [llength $chain] <= [dict size $is_rebuffer]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} { lappend names {*}$chain }
  }
  if {[llength $names] == 0} {
    puts "buffer chains: none of $min_length or more rebuffer cells"
    return 0
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffers removed $removed cells for [llength $names] rebuffer cells in chains"
  }
  puts "buffer chains: removed $removed rebuffer cells in runs of $min_length or more"
  return $removed
}

# Synthesis gives every unreset flip-flop a tie cell of its own on its reset pin,
# about 7,000 in the tile, which take row space and pin access beside the flops.
# After global placement the loads of the single-load tie cells are binned by
# place, and each run of up to fanout loads in a bin keeps one tie cell, moved to
# its first load. Nets into hardened blocks and ports keep their own.
proc share_tie_cells {fanout bin} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set bin [expr {round($bin * $microns)}]
  set groups [dict create]
  set ties 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} { continue }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set net [$output getNet]
    if {[llength [$net getBTerms]] > 0} { continue }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} { continue }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    dict lappend groups [list $master [$output getMTerm] [expr {$x / $bin}] [expr {$y / $bin}]] [list $y $x [lindex $loads 0] $inst]
    incr ties
  }

  set kept 0
  dict for {key entries} $groups {
    set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
    for {set first 0} {$first < [llength $entries]} {incr first $fanout} {
      set run [lrange $entries $first [expr {$first + $fanout - 1}]]
      lassign [lindex $run 0] y x load tie
      set net [$load getNet]
      foreach entry [lrange $run 1 end] {
        lassign $entry - - other_load other_tie
        set old_net [$other_load getNet]
        $other_load disconnect
        odb::dbInst_destroy $other_tie
        odb::dbNet_destroy $old_net
        $other_load connect $net
      }
      $tie setLocation $x $y
      incr kept
    }
  }

  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > $fanout + 1} {
        error "tie cell [$inst getName] drives [expr {[llength [[$iterm getNet] getITerms]] - 1}] pins, over $fanout"
      }
    }
  }
  puts "tie cells: $ties single-load tie cells shared as $kept"
  return $kept
}
