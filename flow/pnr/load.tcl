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
set block [ord::get_db_block]
if {$block ne "NULL"} {
  source $platform_dir/setRC.tcl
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

  # The column from the level of the north SRAM row up holds no cells, so its
  # lower layers need no room for pin access.
  set block [ord::get_db_block]
  set tile [$block findInst [lindex $macros(tiles) 0]]
  set tile_box [$tile getBBox]
  set die [$block getDieArea]
  set region [list 0 [expr {[$tile_box yMin] / 1000.0 - $floorplan(column_drop)}] \
    [expr {[$tile_box xMin] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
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
