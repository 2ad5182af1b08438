source [file join [file dirname [info script]] .. flow pnr sizes.tcl]
source [file join [file dirname [info script]] utilization.tcl]

# the specification states no tolerance, so 2 points are allowed
set targets {ksf_tile 60.0 ksf_top 52.0}
set tolerance 2.0
set misses 0

# cells over the rows less the hard placement blockages, as the floorplan sizes them
proc utilization {path with_fill} {
  if {![file exists $path]} {
    puts "database $path is missing"
    puts FAIL
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || (!$with_fill && [$master getType] eq "CORE_SPACER")} { continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
  }
  set rows [placeable_area $block]
  odb::dbDatabase_destroy $db
  if {$cells == 0 || $rows <= 0} {
    puts "no cells or rows in $path"
    puts FAIL
    exit 1
  }
  return [list [expr {100.0 * $area / $rows}] $cells $area $rows]
}

# TILE_DB and TOP_DB name the databases after scan stitching, whose rows and blockages
# are final; the synthesized netlist beside each is counted. The final databases, if given,
# are reported without filler and decap cells and not judged.
foreach {level target} $targets {
  set variable [expr {$level eq "ksf_tile" ? "TILE" : "TOP"}]
  set path $::env(${variable}_DB)
  if {![file exists $path]} {
    puts "database $path is missing"
    puts FAIL
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  lassign [logic_utilization $db [file join [file dirname $path] synth.v]] measured area rows
  odb::dbDatabase_destroy $db
  set verdict [expr {abs($measured - $target) <= $tolerance ? "ok" : "MISS"}]
  if {$verdict eq "MISS"} { incr misses }
  puts [format "%-5s %-8s %6.2f %% (synthesized cells %.0f um2 over %.0f um2), target %.0f +- %.0f %%" \
    $verdict $level $measured $area $rows $target $tolerance]
  lassign [utilization $path 1] measured cells area rows
  puts [format "      %-8s %6.2f %% of every cell in the database (%d cells, not judged)" $level $measured $cells]
  if {[info exists ::env(${variable}_FINAL_DB)] && $::env(${variable}_FINAL_DB) ne ""} {
    lassign [utilization $::env(${variable}_FINAL_DB) 0] measured cells area rows
    puts [format "      %-8s %6.2f %% in the final database (%d cells, not judged)" $level $measured $cells]
  }
}

puts [expr {$misses ? "FAIL" : "PASS"}]
exit [expr {$misses ? 1 : 0}]
