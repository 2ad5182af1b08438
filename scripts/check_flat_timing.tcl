set mode $::env(MODE)
set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set no_parasitics [expr {[info exists ::env(CHECKS_NO_PARASITICS)] && $::env(CHECKS_NO_PARASITICS) eq "1"}]
foreach name {TOP_NETLIST TILE_NETLIST SDC} {
  if {![file exists $::env($name)]} { error "$name $::env($name) is missing" }
}

# libraries of the corner
set corners(slow) {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
set corners(fast) {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
lassign $corners($corner) cells sram
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib

# both netlists, the tile as a module of four instances
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ksf_top

# parasitics of each level, the tile's once for each instance; CHECKS_NO_PARASITICS=1 leaves
# them out for work on databases that are not routed yet, and the judges never pass such a run
proc read_parasitics {} {
  foreach name {TOP_SPEF TILE_SPEF} {
    if {![file exists $::env($name)]} { error "$name $::env($name) is missing" }
  }
  read_spef $::env(TOP_SPEF)
  foreach tile $::tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

if {!$no_parasitics} {
  read_parasitics
}

# the top's constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC sets port loads after the parasitics are read, and the timer counts such a load
# only once the parasitics are read again.
if {$no_parasitics} {
  puts "parasitics none"
} else {
  read_parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> all listed partial]} {
    error "report_parasitic_annotation gave no counts: $annotation"
  }
  # A driver whose output has no net, or a net with no load, drives nothing and
  # has no parasitics to read: the tree's dummy loads (clkload*), buffers left
  # without a load, and input ports that nothing reads. The first two make up
  # the 449 unannotated drivers of each routed tile of run R7.
  set unannotated 0
  set unconnected 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name eq ""} { continue }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # the netlist names a port's net after the port
      set net [get_nets -quiet $name]
      if {$net eq "" || $net eq "NULL"} { error "unannotated port $name has no net of its name" }
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} { incr loads }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { incr loads }
      }
    }
    if {$loads == 0} {
      incr unconnected
    } else {
      incr unannotated
      puts "unannotated driver $name"
    }
  }
  if {$unannotated + $unconnected != $all} {
    error "report_parasitic_annotation counts $all unannotated drivers and lists [expr {$unannotated + $unconnected}]"
  }
  puts "parasitics extracted unannotated_drivers $unannotated partial_drivers $partial unconnected_drivers $unconnected"
}

# slack
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  puts [format "%s worst_slack_ns %.3f violating_endpoints %d" $check $slack $violating]
}
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(REPORT_DIR)/${mode}_${corner}_setup.paths
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(REPORT_DIR)/${mode}_${corner}_hold.paths

# worst slack at each group of ports, for the interface's achieved port timing
foreach {group pattern} {hit_in {hit_valid hit_data*} hit_ready hit_ready trk_ready trk_ready
                         trk_out {trk_valid trk_data*} apb_in {apb_sel apb_enable apb_write apb_addr* apb_wdata*}
                         apb_out {apb_rdata* apb_ready apb_slverr}} {
  set ports [get_ports $pattern]
  set from [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths $from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "ports $group setup_ns [lindex $slacks 0] hold_ns [lindex $slacks 1]"
}

# clock arrival (rise, late and early) at every register and macro clock pin
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock [lmap object [all_clocks] {get_name $object}] {
  set pins [all_registers -clock $clock -clock_pins]
  lassign [arrivals $pins] late early
  set macro_pins [llength [lsearch -all -glob [lmap pin $pins {get_full_name $pin}] {*/[AB]_CLK}]]
  puts [format "clock %s pins %d macro_pins %d late_max_ns %.3f late_min_ns %.3f early_min_ns %.3f early_max_ns %.3f" \
    $clock [llength $pins] $macro_pins [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

  # the same by level, to show skew between the top and each tile
  foreach part [concat $tiles top] {
    set part_late {}
    foreach pin $pins time $late {
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {$owner eq $part || ($part eq "top" && $owner ni $tiles)} { lappend part_late $time }
    }
    if {[llength $part_late]} {
      puts [format "part %s %s pins %d late_max_ns %.3f late_min_ns %.3f" $clock $part [llength $part_late] \
        [tcl::mathfunc::max {*}$part_late] [tcl::mathfunc::min {*}$part_late]]
    }
  }
}

# registers on a net, back through buffers and inverters, forward through the hold multiplexers too
proc flop_clock {cell} {
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    return [get_pins [get_full_name $cell]/CLK]
  }
  return {}
}

proc register_before {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return {} }
    set cell [get_cells -of_objects $driver]
    set clock_pin [flop_clock $cell]
    if {[llength $clock_pin] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return $clock_pin }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return {}
}

proc registers_after {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[llength [flop_clock $cell]]} {
        lappend found [flop_clock $cell]
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match sg13g2_mux2_* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/[expr {[get_property $cell is_inverter] ? "Y" : "X"}]]]
      }
    }
  }
  return $found
}

# SRAM clock pins against the registers on their ports
foreach macro [get_cells -filter "ref_name =~ RM_*"] {
  set name [get_full_name $macro]
  foreach port {A B} {
    set registers {}
    foreach pin [get_pins $name/${port}_* -filter "direction == input"] {
      if {[get_full_name $pin] ne "$name/${port}_CLK"} { lappend registers {*}[register_before [get_nets -of_objects $pin]] }
    }
    foreach pin [get_pins -quiet $name/${port}_DOUT*] {
      lappend registers {*}[registers_after [get_nets -of_objects $pin]]
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} { error "no register found on the ports of $name/$port" }
    lassign [arrivals [get_pins $name/${port}_CLK]] macro_late
    lassign [arrivals $registers] register_late
    puts [format "sram %s/%s_CLK late_ns %.3f port_registers %d mean_ns %.3f min_ns %.3f max_ns %.3f" \
      $name $port $macro_late [llength $registers] [mean $register_late] \
      [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late]]
  }
}

# trk_ port registers
set registers {}
foreach port [get_ports {trk_valid trk_data*}] {
  lappend registers {*}[register_before [get_nets [get_full_name $port]]]
}
lassign [arrivals $registers] late early
puts [format "trk_registers %d ports %d late_mean_ns %.3f late_min_ns %.3f late_max_ns %.3f early_min_ns %.3f" \
  [llength $registers] [llength [get_ports {trk_valid trk_data*}]] [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
puts "session done"
