set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set misses {}

# cells and macros of the corner, as the flow reads them
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
if {$level eq "ksf_top"} {
  read_liberty ${sram_lib}_[dict get $sram_corners $corner].lib
  read_liberty $::env(TILE_VIEWS_DIR)/ksf_tile_$corner.lib
}

read_verilog $handoff_dir/$level.v
link_design $level
read_spef $handoff_dir/${level}_$corner.spef

# every driver with a load annotated; unread inputs and dummy clock loads drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in:\n$annotation"
}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq "" || $net eq "NULL"} { continue }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} { lappend loaded $name }
}
if {[llength $loaded] > 0} {
  lappend misses "[llength $loaded] drivers with loads have no parasitics in ${level}_$corner.spef: [lrange $loaded 0 10]"
}
puts "${level}_$corner.spef: $unannotated drivers unannotated, [llength $loaded] of them with loads"

if {$::env(HANDOFF_READ) eq "liberty"} {
  # the corner's model: its voltage, and a pin for every port of the netlist
  set lib_file $handoff_dir/${level}_$corner.lib
  read_liberty $lib_file
  set file [open $lib_file]
  set text [read $file]
  close $file
  set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> found] || $found != $voltage} {
    lappend misses "nom_voltage of [file tail $lib_file] is not $voltage V"
  }
  set model [get_lib_cells ${level}_$corner/$level]
  set lib_pins {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    if {![$pin is_bus]} {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
  }
  set ports 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    incr ports
    if {![dict exists $lib_pins $name]} {
      lappend misses "no pin $name in the model"
    } elseif {[dict get $lib_pins $name] ne [get_property $port direction]} {
      lappend misses "pin $name is [dict get $lib_pins $name] in the model, [get_property $port direction] in the netlist"
    }
  }
  set arcs [regexp -all {\n\s*timing\(\)} $text]
  if {$arcs == 0} {
    lappend misses "no timing arcs in the model"
  }
  puts "[file tail $lib_file]: [dict size $lib_pins] pins, $ports ports in the netlist, $arcs arcs, nom_voltage $found V"
} else {
  # one mode's constraints on the netlist and the corner's parasitics
  set ::clock_tree_built 1
  set sdc $handoff_dir/$level.$::env(MODE).sdc
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts $messages
  foreach line [split $messages \n] {
    if {[regexp {not found} $line]} { lappend misses "[file tail $sdc]: $line" }
  }
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
  set findings [sta::redirect_string_end]
  if {!$clean} {
    lappend misses "[file tail $sdc]: check_setup\n[join [lrange [split $findings \n] 0 20] \n]"
  }
  puts [format "%s at %s: setup %.3f ns, hold %.3f ns" [file tail $sdc] $corner [sta::worst_slack -max] [sta::worst_slack -min]]
}

if {[llength $misses] > 0} {
  puts "MISS [join [lrange $misses 0 20] "\nMISS "]"
  error "[llength $misses] misses"
}
puts "read back"
