# SETTINGS_OVERRIDE may name a Tcl file that is sourced after each level's settings (it sees $level)

set flow_dir [file normalize [file join [file dirname [info script]] .. flow pnr]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/sizes.tcl
source [file join [file dirname [info script]] utilization.tcl]
set misses 0

# targets of the specification
set limits(utilization,ksf_tile) 60.0
set limits(utilization,ksf_top) 52.0
set limits(top_layer,ksf_tile) Metal4
set limits(top_layer,ksf_top) Metal5
set limits(chain_length) 1500
set limits(channel) 20.0
set limits(aspect) 2.3

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "MISS  $message"
    incr ::misses
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return NULL
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getName] eq $name} {
        lappend found [list 0 $name]
      } elseif {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
        lappend found [list $index [$bterm getName]]
      }
    }
    lappend bits {*}[lmap bit [lsort -integer -index 0 $found] {lindex $bit 1}]
  }
  return $bits
}

# every pin of the list on one edge, on its layer
proc pins_on_edge {block names edge layer} {
  set die [$block getDieArea]
  set wrong {}
  foreach name [port_bits $block $names] {
    set box [pin_box $block $name]
    if {$box eq "NULL"} {
      lappend wrong $name
      continue
    }
    switch $edge {
      west { set on [expr {[$box xMin] == [$die xMin]}] }
      east { set on [expr {[$box xMax] == [$die xMax]}] }
      south { set on [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on || [[$box getTechLayer] getName] ne $layer} { lappend wrong $name }
  }
  check {[llength $wrong] == 0} "[llength [port_bits $block $names]] pins of $names on the $edge edge on $layer[expr {[llength $wrong] ? ", not: [lrange $wrong 0 5]" : ""}]"
}

# pins of the list whose centre is not first + i * step along the axis, in um
proc pins_off_steps {block names axis first step} {
  set wrong {}
  set i 0
  foreach name [port_bits $block $names] {
    set box [pin_box $block $name]
    set expected [expr {round(($first + $i * $step) * 1000)}]
    if {$box eq "NULL" || abs([lindex [centre $box] [expr {$axis eq "x" ? 0 : 1}]] - $expected) > 5} {
      lappend wrong $name
    }
    incr i
  }
  return $wrong
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] falling" : [$bterm getName]}]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return unknown
}


# a net and the nets behind the buffers that repair hung on it
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $nets
}

# the port that drives a pin, back through buffers
proc driving_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# chains traced from scan_in[i] through SCD and Q to scan_out[i]
proc check_chains {block} {
  upvar scan scan
  set max_length [expr {min($scan(max_length), $::limits(chain_length))}]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
  }
  set chained 0
  dict for {clock indices} $scan(clocks) {
    foreach index $indices {
      set net [[$block findBTerm scan_in\[$index\]] getNet]
      set length 0
      set clocks {}
      set last NULL
      set enable_ok 1
      set end_ok 0
      while 1 {
        set next NULL
        foreach branch [buffered_nets $net] {
          foreach iterm [$branch getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
          }
          foreach bterm [$branch getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} { set end_ok 1 }
          }
        }
        if {$next eq "NULL" || $length > 20000} { break }
        incr length
        lappend clocks [clock_of [$next findITerm CLK]]
        if {[driving_port [$next findITerm SCE]] ne "scan_en"} { set enable_ok 0 }
        set last $next
        set net [[$next findITerm Q] getNet]
      }
      set first_stage 0
      if {$last ne "NULL"} {
        foreach pattern $scan(first_stage) {
          if {[string match $pattern [$last getName]]} { set first_stage 1 }
        }
      }
      check {$length > 0 && $length <= $max_length && $end_ok} \
        "chain scan_in\[$index\] -> scan_out\[$index\]: $length flip-flops, at most $max_length"
      check {[lsort -unique $clocks] eq [list $clock]} "chain $index holds only $clock registers"
      check {$enable_ok} "chain $index shifts on scan_en"
      check {!$first_stage} "chain $index does not end on a synchronizer first stage"
      incr chained $length
    }
  }
  check {$chained == $scan_flops} "$chained of $scan_flops scan flip-flops are on a chain"
}

foreach level {ksf_tile ksf_top} {
  puts "$level"
  array unset floorplan
  array unset pins
  array unset macros
  array unset scan
  array unset route
  array unset pdn
  source $flow_dir/settings_$level.tcl
  if {[info exists ::env(SETTINGS_OVERRIDE)] && $::env(SETTINGS_OVERRIDE) ne ""} {
    source $::env(SETTINGS_OVERRIDE)
  }
  set stitched $build_dir/$level/7_scan_chains.odb
  set placed $build_dir/$level/9_detail_place.odb
  if {![file exists $stitched] || ![file exists $placed]} {
    check 0 "databases $stitched and $placed exist"
    continue
  }

  # utilization of the synthesized cells with their scan flip-flops
  set db [odb::dbDatabase_create]
  odb::read_db $db $stitched
  set target $limits(utilization,$level)
  set measured [lindex [logic_utilization $db $build_dir/$level/synth.v] 0]
  check {abs(100.0 * $floorplan(utilization) - $target) < 0.01} "utilization setting $floorplan(utilization) is the target"
  check {abs($measured - $target) <= 2.0} [format "utilization %.1f %% within 2 points of %.0f %%" $measured $target]
  odb::dbDatabase_destroy $db

  set db [odb::dbDatabase_create]
  odb::read_db $db $placed
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # routing layers and grid
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set top_layer $limits(top_layer,$level)
  check {[lsearch $layers [lindex $route(signal_layers) 1]] >= 0 && [lsearch $layers [lindex $route(signal_layers) 1]] <= [lsearch $layers $top_layer]} \
    "signal routing layers $route(signal_layers) stay on Metal1 to $top_layer"

  if {$level eq "ksf_tile"} {
    check {$pdn(pin_layer) eq "Metal5"} "supply pins on Metal5 straps"
    pins_on_edge $block $pins(west) west $pins(chain_layer)
    pins_on_edge $block $pins(east) east $pins(chain_layer)
    pins_on_edge $block [concat $pins(south) scan_in scan_out] south $pins(south_layer)
    set offsets {}
    foreach west_pin [port_bits $block $pins(west)] east_pin [port_bits $block $pins(east)] {
      set west_box [pin_box $block $west_pin]
      set east_box [pin_box $block $east_pin]
      if {$west_box eq "NULL" || $east_box eq "NULL" || [lindex [centre $west_box] 1] != [lindex [centre $east_box] 1]} {
        lappend offsets "$west_pin/$east_pin"
      }
    }
    check {[llength $offsets] == 0} "west and east chain pins at matching offsets[expr {[llength $offsets] ? ", not: [lrange $offsets 0 5]" : ""}]"

    # chain pins in port order from the lowest, on the 0.42 um grid
    set low [expr {ceil(([$core yMin] / 1000.0 + $pins(chain_offset)) / 0.42) * 0.42}]
    foreach side {west east} {
      set wrong [pins_off_steps $block $pins($side) y $low $pins(chain_pitch)]
      check {[llength $wrong] == 0} [format "%s chain pins in the order %s from y = %.2f um at %.2f um%s" $side $pins($side) $low $pins(chain_pitch) \
        [expr {[llength $wrong] ? ", not: [lrange $wrong 0 5]" : ""}]]
    }

    # each chain's strip of the south edge, west to east, entering at its west end
    set scan_pins {}
    foreach index [lindex $scan(clocks) 1] {
      lappend scan_pins scan_in\[$index\] scan_out\[$index\]
    }
    set xs [lmap name $scan_pins {expr {[pin_box $block $name] eq "NULL" ? -1 : [[pin_box $block $name] xMin]}}]
    check {[lsearch $xs -1] < 0 && $xs eq [lsort -integer -unique $xs]} "scan pins west to east in the order $scan_pins"
  } else {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check {abs($aspect - $limits(aspect)) <= 0.1} [format "die aspect %.3f near %.1f" $aspect $limits(aspect)]

    # tiles in a row along the north edge
    set tiles [lmap name $macros(tiles) {$block findInst $name}]
    set previous NULL
    foreach tile $tiles name $macros(tiles) {
      if {$tile eq "NULL"} {
        check 0 "tile $name exists"
        continue
      }
      set box [$tile getBBox]
      check {[[$tile getMaster] getName] eq $macros(tile_master) && [$tile getOrient] eq "R0" && [$box yMax] == [$core yMax]} \
        "$name is a $macros(tile_master) in R0 on the north edge of the core"
      if {$previous ne "NULL"} {
        set left [$previous getBBox]
        set channel [um [expr {[$box xMin] - [$left xMax]}]]
        check {$channel > 0 && $channel <= $limits(channel) && [$box yMin] == [$left yMin]} [format "channel west of %s %.2f um, at most %.0f um, tiles level" $name $channel $limits(channel)]
        set blocked 0
        foreach blockage [$block getBlockages] {
          set cover [$blockage getBBox]
          if {![$blockage isSoft] && [$cover xMin] <= [$left xMax] && [$cover xMax] >= [$box xMin] && [$cover yMin] <= [$box yMin] && [$cover yMax] >= [$box yMax]} {
            set blocked 1
          }
        }
        check {$blocked} "placement blockage over the channel west of $name"
      }
      set previous $tile
    }
    set west_edge [um [[[lindex $tiles 0] getBBox] xMin]]
    set east_margin [um [expr {[$die xMax] - [[[lindex $tiles end] getBBox] xMax]}]]
    check {abs($west_edge - $floorplan(west_column)) <= 10.0} [format "u_tile0 %.2f um from the west edge" $west_edge]
    check {abs($east_margin - $floorplan(east_margin)) <= 10.0} [format "east margin %.2f um" $east_margin]

    # SRAM rows
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macros(sram_master)} { lappend srams $inst }
    }
    check {[llength $srams] == 8} "[llength $srams] SRAMs, 8 expected"
    foreach row {north_row south_row} orient {R0 MX} {
      set members {}
      foreach pattern $macros($row) {
        set matches {}
        foreach inst $srams {
          if {[string match $pattern [$inst getName]]} { lappend matches [$inst getName] }
        }
        lappend members {*}[lsort -dictionary $matches]
      }
      set xs {}
      set ys {}
      set orients {}
      foreach name $members {
        set box [[$block findInst $name] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        lappend orients [[$block findInst $name] getOrient]
      }
      check {[llength $members] == 4 && [lsort -unique $orients] eq $orient && [llength [lsort -unique $ys]] == 1 && $xs eq [lsort -integer $xs]} \
        "$row $members in $orient, level, west to east"
      set row_y($row) [lindex $ys 0]
      set row_x($row) [lindex $xs 0]
      set row_end($row) [[[$block findInst [lindex $members end]] getBBox] xMax]
    }
    check {$row_y(south_row) == [$core yMin]} "south SRAM row on the south edge of the core"
    foreach row {north_row south_row} {
      set east_gap [um [expr {[$core xMax] - $row_end($row)}]]
      check {$east_gap >= $macros(halo) && $east_gap < $macros(halo) + 0.48} [format "$row ends %.2f um from the east edge of the core" $east_gap]
    }
    set central [um [expr {$row_y(north_row) - $row_y(south_row)}]]
    check {$central - 136.97 >= $floorplan(min_central_channel)} [format "central channel %.2f um" [expr {$central - 136.97}]]

    # no standard cell in a keep-out or channel
    set keepouts {}
    set halo [expr {round($macros(halo) * 1000)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { continue }
      lassign [centre [$inst getBBox]] x y
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr intruders
          break
        }
      }
    }
    check {$intruders == 0} "$intruders standard cells inside a channel or macro keep-out"

    # pins
    pins_on_edge $block $pins(south_order) south $pins(south_layer)
    pins_on_edge $block $pins(west_order) west $pins(west_layer)
    set xs [lmap name [port_bits $block $pins(south_order)] {[pin_box $block $name] xMin}]
    check {$xs eq [lsort -integer -unique $xs] && [lindex $xs end] < $row_x(south_row)} \
      "hit_ and trk_ pins west to east in the order $pins(south_order), bit 0 first, west of the south SRAM row"
    set first [expr {ceil(([$core xMin] / 1000.0 + 10.0) / 0.48) * 0.48}]
    set wrong [pins_off_steps $block $pins(south_order) x $first $pins(south_pitch)]
    check {[llength $wrong] == 0} [format "south pins from x = %.2f um at %.2f um%s" $first $pins(south_pitch) \
      [expr {[llength $wrong] ? ", not: [lrange $wrong 0 5]" : ""}]]

    # west pins in the order of the list from the south, evenly spaced on the 0.42 um grid
    set west [port_bits $block $pins(west_order)]
    set ys [lmap name $west {expr {[pin_box $block $name] eq "NULL" ? 0 : [lindex [centre [pin_box $block $name]] 1]}}]
    set step [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set wrong [pins_off_steps $block $pins(west_order) y [um [lindex $ys 0]] [um $step]]
    check {$step > 0 && $step % 420 == 0 && [llength $wrong] == 0 && [lindex $ys end] < [[[lindex $tiles 0] getBBox] yMin]} \
      [format "west pins south to north in the order %s at %.2f um, below u_tile0%s" $pins(west_order) [um $step] \
      [expr {[llength $wrong] ? ", not: [lrange $wrong 0 5]" : ""}]]
    # each tile chain pin joins its top scan port alone, through repair's buffers at most
    set through 0
    foreach tile $tiles k {0 1 2 3} {
      foreach i {0 1 2 3 4 5} {
        foreach port {scan_in scan_out} {
          set bterm [$block findBTerm $port\[[expr {6 * $k + $i}]\]]
          set iterm [$tile findITerm $port\[$i\]]
          if {$bterm eq "NULL" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
          set nets [buffered_nets [expr {$port eq "scan_in" ? [$bterm getNet] : [$iterm getNet]}]]
          set others {}
          set ports {}
          foreach net $nets {
            lappend ports {*}[lmap b [$net getBTerms] {$b getName}]
            foreach load [$net getITerms] {
              set master [[$load getInst] getMaster]
              if {$load eq $iterm || [$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_buf_* [$master getName]]} { continue }
              lappend others $load
            }
          }
          if {[llength $others] == 0 && $ports eq [list [$bterm getName]] && [lsearch -exact [lmap net $nets {$net getName}] [[$iterm getNet] getName]] >= 0} { incr through }
        }
      }
    }
    check {$through == 48} "$through of 48 tile chain pins reach their top scan pins on nets of their own"
  }

  check_chains $block
  odb::dbDatabase_destroy $db
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
