
set level $::env(LEVEL)
set out $::env(FLOW_OUT)
set failures 0

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: the flow sets no $name"
  }
  return [dict get $settings $name]
}

# each stage's database is read into a database of its own
proc open_db {path} {
  global block
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
}

proc microns {value} {
  global block
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the edge that a port's pin lies on, and its layer
proc pin_place {bterm} {
  set die [$::block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} {
        return [list south $layer [box_centre $box]]
      }
      if {[$box yMax] >= [$die yMax]} {
        return [list north $layer [box_centre $box]]
      }
      if {[$box xMin] <= [$die xMin]} {
        return [list west $layer [box_centre $box]]
      }
      if {[$box xMax] >= [$die xMax]} {
        return [list east $layer [box_centre $box]]
      }
      return [list inside $layer [box_centre $box]]
    }
  }
  return [list none {} {0 0}]
}

# ports whose names match, without supplies
proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# ports of the pattern that are all on one edge, on the given layers, within x0..x1
proc check_side {name pattern edge layers {x0 -1e9} {x1 1e9}} {
  set bad {}
  set count 0
  foreach bterm [ports $pattern] {
    lassign [pin_place $bterm] side layer centre
    set x [lindex $centre 0]
    if {$side ne $edge || $layer ni $layers || $x < $x0 || $x > $x1} {
      lappend bad "[$bterm getName] ($side $layer x=[format %.2f $x])"
    }
    incr count
  }
  rule $name [expr {$count > 0 && [llength $bad] == 0}] \
    [expr {$count == 0 ? "no port matches $pattern" : "[expr {$count - [llength $bad]}] of $count on the $edge edge on $layers[expr {[llength $bad] ? ", first off: [lindex $bad 0]" : ""}]"}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# standard cell area without taps and end caps, macro area and core area
proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [area_of $master]}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![$master isEndCap]} {
      set cells [expr {$cells + [area_of $master]}]
    }
  }
  set core [$::block getCoreArea]
  return [list $cells $macros [expr {[microns [$core dx]] * [microns [$core dy]]}]]
}

# whether a net is the named one or is buffered from it
proc driven_from {net name} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $name} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# flops that are not scan flops, other than the reset synchronisers'
proc check_scan {} {
  set scan 0
  set plain {}
  set unconnected {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
      set net [[$inst findITerm SE] getNet]
      if {![driven_from $net scan_en]} {
        lappend unconnected [$inst getName]
      }
    } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  rule scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] plain[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"
  rule scan_enable [expr {$scan > 0 && [llength $unconnected] == 0}] \
    "[expr {$scan - [llength $unconnected]}] of $scan scan flops shift under scan_en"
}

# scan input pins reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# ports reached from a net, through buffers
proc port_loads {net} {
  set found [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[port_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# the net at the root of a flop's clock tree, kept for each clock net
# because a net before the tree has thousands of pins
proc clock_root {inst} {
  global clock_roots
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists clock_roots($name)]} {
    set clock_roots($name) [clock_root_of $net]
  }
  return $clock_roots($name)
}

proc clock_root_of {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# every scan flop on a chain from a scan_in to a scan_out port, within one
# clock tree and at most 2,000 flops long, ending on no synchroniser's first stage
proc check_chains {} {
  set on_chain 0
  set chains 0
  set bad {}
  foreach bterm [ports {^scan_in\[}] {
    set net [$bterm getNet]
    set first [scan_loads $net]
    if {[llength $first] == 0} {
      continue
    }
    incr chains
    set length 0
    set roots {}
    set last {}
    while {[llength [set loads [scan_loads $net]]] == 1} {
      set last [[lindex $loads 0] getInst]
      incr length
      dict set roots [clock_root $last] 1
      set net [[$last findITerm QN] getNet]
      if {$length > 100000} {
        break
      }
    }
    set ends [lmap port [port_loads $net] {$port getName}]
    if {[llength $loads] > 1} {
      lappend bad "[$bterm getName] forks after $length flops"
    } elseif {![llength [lsearch -all -regexp $ends {^scan_out\[}]]} {
      lappend bad "[$bterm getName] reaches no scan_out after $length flops"
    } elseif {$length > 2000 || [dict size $roots] != 1} {
      lappend bad "[$bterm getName] has $length flops on [dict size $roots] clock trees"
    } elseif {[string match *stage1* [$last getName]]} {
      lappend bad "[$bterm getName] ends on synchroniser stage [$last getName]"
    }
    incr on_chain $length
  }
  set scan 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan
    }
  }
  rule scan_chains [expr {$chains > 0 && [llength $bad] == 0 && $on_chain == $scan}] \
    "$chains chains hold $on_chain of $scan scan flops[expr {[llength $bad] ? ", [lindex $bad 0]" : ""}]"
}

proc check_supply_pins {layer} {
  set bad {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr count
        if {[[$box getTechLayer] getName] ne $layer} {
          lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  rule supply_pins [expr {$count > 0 && [llength $bad] == 0}] \
    "$count supply pin shapes, all on $layer[expr {[llength $bad] ? ", first off: [lindex $bad 0]" : ""}]"
}

set settings [read_settings $::env(FLOW_CONFIG)]

if {$level eq "lane_partition"} {

  # sizing
  # The outline is sized from the synthesized cells at CORE_UTILIZATION, so
  # that is judged on the floorplan, before the scan swap and repair.
  # Snapping the core width to the 0.432 um macro grid and its height up to
  # whole 0.27 um rows moves the utilization by less than 0.3 points, so 0.5
  # points are allowed.
  open_db $out/2_floorplan.odb
  lassign [cell_areas] cells macros core_area
  set utilization [expr {100.0 * $cells / ($core_area - $macros)}]
  set target [setting CORE_UTILIZATION]
  rule utilization_setting [expr {$target <= 56}] "CORE_UTILIZATION is $target%, at most the specification's 56%"
  rule utilization [expr {abs($utilization - $target) <= 0.5}] \
    [format "synthesized cells over core less memory: %.1f%% (%.0f um2 over %.0f less %.0f)" $utilization $cells $core_area $macros]

  # Scan flops, repair, the clock trees and hold buffers add about a fifth
  # to the synthesized area. At 66% after global route the detailed router
  # could not finish M2 to M5, so the placed cells are held to the
  # specification's 56%.
  open_db $out/5_place.odb
  lassign [cell_areas] cells macros core_area
  set placed [expr {100.0 * $cells / ($core_area - $macros)}]
  rule placed_utilization [expr {$placed <= 56.0}] \
    [format "placed cells over core less memory: %.1f%% (%.0f um2), at most 56%%" $placed $cells]

  # layers
  rule routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M5"}] \
    "routing on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

  # pin sides
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set half [expr {$width / 2.0}]

  check_side serdes_rx_pins {^serdes_rx_data\[} south {M3 M5} 0 $half
  check_side serdes_tx_pins {^serdes_tx_data\[} south {M3 M5} $half $width
  set rx_east 0
  foreach bterm [ports {^serdes_rx_data\[}] {
    set rx_east [expr {max($rx_east, [lindex [lindex [pin_place $bterm] 2] 0])}]
  }
  set tx_west $width
  foreach bterm [ports {^serdes_tx_data\[}] {
    set tx_west [expr {min($tx_west, [lindex [lindex [pin_place $bterm] 2] 0])}]
  }
  check_side lane_clock_pins {^(rx_clk|tx_clk)$} south {M3 M5} $rx_east $tx_west
  check_side core_side_pins {^(?!serdes_|rx_clk$|tx_clk$)} north {M3 M5}
  check_side core_clock_pin {^core_clk$} north {M3 M5} [expr {$half - 4}] [expr {$half + 4}]
  check_supply_pins M6

  # memory in the north third, unrotated or mirrored, pins facing the logic
  set memories {}
  set turned {}
  set astray {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend memories [$inst getName]
    set orientation [$inst getOrient]
    lassign [box_centre [$inst getBBox]] x y
    if {$orientation ni {R0 MY}} {
      lappend turned "[$inst getName] $orientation"
    }
    set facing [expr {[dict exists {R0 west MY east} $orientation] ? [dict get {R0 west MY east} $orientation] : "north or south"}]
    set inward [expr {($facing eq "west" && $x > $half) || ($facing eq "east" && $x < $half)}]
    if {$y < $height * 2.0 / 3.0 || !$inward} {
      lappend astray [format "%s at (%.1f, %.1f) with pins facing %s" [$inst getName] $x $y $facing]
    }
  }
  rule memory_count [expr {[llength $memories] == 1}] "[llength $memories] memory in the partition"
  rule memory_orientation [expr {[llength $turned] == 0}] \
    "[expr {[llength $memories] - [llength $turned]}] of [llength $memories] unrotated or mirrored[expr {[llength $turned] ? ", [lindex $turned 0]" : ""}]"
  rule memory_place [expr {[llength $memories] > 0 && [llength $astray] == 0}] \
    "[llength $astray] of [llength $memories] outside the north third or facing away from the logic[expr {[llength $astray] ? ", [lindex $astray 0]" : ""}]"

  check_scan
  check_chains

} else {

  open_db $out/5_place.odb
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set half [expr {$width / 2.0}]
  set keepout [setting KEEPOUT_SIZE]
  rule keepout_setting [expr {$keepout == 40}] "keep-out of $keepout um, the specification's 40 um"
  set x0 [expr {$width - $keepout}]
  set y0 [expr {$height - $keepout}]

  # layers
  rule routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "routing on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

  # keep-out: a hard blockage, M1 to M7 obstructions, no cell and no pin
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [microns [$box xMin]] <= $x0 && [microns [$box yMin]] <= $y0 \
        && [microns [$box xMax]] >= $width && [microns [$box yMax]] >= $height} {
      set hard 1
    }
  }
  rule keepout_placement $hard "hard placement blockage over the north-east $keepout um"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= $x0 && [microns [$box yMin]] <= $y0 \
        && [microns [$box xMax]] >= $width && [microns [$box yMax]] >= $height} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  rule keepout_routing [expr {[llength $missing] == 0}] "routing blockage on M1 to M7[expr {[llength $missing] ? ", missing $missing" : ""}]"
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $x0 && [microns [$box yMax]] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  rule keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out"
  set pins {}
  foreach bterm [ports {.}] {
    lassign [lindex [pin_place $bterm] 2] x y
    if {$x > $x0 && $y > $y0} {
      lappend pins [$bterm getName]
    }
  }
  rule keepout_pins [expr {[llength $pins] == 0}] "[llength $pins] pins in the keep-out"

  # partitions in a row 5 um above the south edge, 10 um apart, all R0
  set partitions {}
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lane_partition"} {
      lappend partitions [list [microns [[$inst getBBox] xMin]] $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend others $inst
    }
  }
  set row_ok [expr {[llength $partitions] == 8}]
  set previous {}
  foreach entry [lsort -real -index 0 $partitions] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || abs([microns [$box yMin]] - 5.0) > 0.3} {
      set row_ok 0
    }
    if {$previous ne {} && abs([microns [$box xMin]] - [microns [$previous xMax]] - 10.0) > 0.5} {
      set row_ok 0
    }
    set previous $box
  }
  rule partition_row $row_ok "[llength $partitions] partitions, R0, 5 um above the south edge and 10 um apart"

  # memories unrotated or mirrored, out of the keep-out
  foreach inst $others {
    set orientation [$inst getOrient]
    rule memory_[$inst getName] [expr {$orientation in {R0 MY}}] "[[$inst getMaster] getName] $orientation"
  }

  # pin sides
  check_side serdes_pins {^(serdes_rx_data|serdes_tx_data|rx_clk[0-7]$|tx_clk_)} south {M3 M5 M7}
  check_side framer_a_pins {^framer_(map|demap)_a_} north {M5 M7} 0 $half
  check_side framer_b_pins {^framer_(map|demap)_b_} north {M5 M7} $half $x0
  check_side core_clk_pin {^core_clk$} north {M5 M7}
  check_side west_pins {^(apb_|scan_|test_mode$|core_rst_n$|rx_rst_n|tx_rst_n)} west {M4 M6}

  # every SerDes port straight below its partition
  set astray {}
  foreach bterm [ports {^(serdes_rx_data|serdes_tx_data)[0-7]\[}] {
    set x [lindex [lindex [pin_place $bterm] 2] 0]
    set near 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "lane_partition"} {
        set box [[$iterm getInst] getBBox]
        set near [expr {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]}]
      }
    }
    if {!$near} {
      lappend astray [$bterm getName]
    }
  }
  rule serdes_under_partition [expr {[llength $astray] == 0}] "[llength $astray] SerDes pins away from their partition"

  check_scan
  check_chains
}

if {$failures} {
  puts "check_floorplan $level: $failures rules failed"
  exit 1
}
puts "check_floorplan $level: every rule passed"
