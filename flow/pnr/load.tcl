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
set tile_lib $build_dir/ksf_tile/ksf_tile_slow.lib

# slow corner only, with ideal clocks up to global placement
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "ksf_top"} {
  read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
  read_liberty $tile_lib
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
