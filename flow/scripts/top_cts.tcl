source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_latency.tcl

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_place.odb
read_constraints
unset_dont_use [get_lib_cells */SDFH*]
set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]

# The flow's own mode leaves test_mode free, so the test clock muxes get a
# gating check against scan_clk that no sign-off mode has.
sta::set_gated_clk_checks_enabled 0

proc partition_inst {inst} {
  return [expr {[[$inst getMaster] getName] eq "lane_partition"}]
}

# memory clock pins off the tree
# The tree builder puts memories and partitions on one macro tree, which
# clocks the memories apart from the flip-flops beside them. The memories'
# clock pins are taken off until the register tree is built. The partitions
# stay on the macro tree, which is balanced against their clock latency.
set memory_clock_pins {}
foreach inst [macro_insts] {
  if {[partition_inst $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne {} && [get_property $lib_pin is_clock]} {
      lappend memory_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# partition core_clk pins off the tree
# The tree builder's macro tree spread the eight partition pins over 186 ps,
# so the partitions get a symmetric tree of their own after the register
# tree is built, delayed to match it.
# Each partition's scan_clk pin is on the same net as its core_clk pin
# (the partition's lane registers take the core tree in shift), so it is
# taken off with it and joins the core_clk pin's buffer below.
set partition_pin_iterms {}
set partition_scan_iterms {}
foreach inst [macro_insts] {
  if {[partition_inst $inst]} {
    set iterm [$inst findITerm core_clk]
    set scan_iterm [$inst findITerm scan_clk]
    if {[$scan_iterm getNet] eq "NULL" || [[$scan_iterm getNet] getName] ne [[$iterm getNet] getName]} {
      error "top_cts: [$inst getName]/scan_clk is not on the net of its core_clk pin"
    }
    lappend partition_pin_iterms $iterm
    dict set partition_scan_iterms [$inst getName] $scan_iterm
    $iterm disconnect
    $scan_iterm disconnect
  }
}

# partition tx_clk pins off the tree
# The tree builder gave the four pins of each transmit clock 145 to 228 ps
# of wire and buffers from the port, 83 ps apart against the 80 ps that the
# specification allows across the four. They get a symmetric tree of their
# own after the register tree is built.
set transmit_pin_iterms {}
foreach inst [macro_insts] {
  if {[partition_inst $inst]} {
    set iterm [$inst findITerm tx_clk]
    set net [$iterm getNet]
    dict lappend transmit_pin_iterms [$net getName] $iterm
    $iterm disconnect
  }
}
if {[lsort [dict keys $transmit_pin_iterms]] ne {tx_clk_a tx_clk_b}} {
  error "top_cts: partition tx_clk pins on [dict keys $transmit_pin_iterms], not tx_clk_a and tx_clk_b"
}

# core_clk root at the die centre
# The gate that drives the core clock after the test mux is the root of the
# tree, so it is moved to the middle of the die's width, in the band.
set core_root [get_cells u_core_clock_mux/*]
set root_driver {}
foreach cell $core_root {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net ne {} && [get_full_name $net] eq "clk"} {
      set root_driver [[block] findInst [get_full_name $cell]]
    }
  }
}
if {$root_driver eq {}} {
  error "top_cts: no driver of the core clock net clk in u_core_clock_mux"
}
set die [[block] getDieArea]
set band_bottom 0
foreach inst [macro_insts] {
  if {[partition_inst $inst]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {($band_bottom + [[[block] getCoreArea] yMax]) / 2}]
$root_driver setLocation $centre_x $centre_y
$root_driver setPlacementStatus PLACED
puts "[$root_driver getName] moved to ([microns $centre_x], [microns $centre_y])"

# Clock wires are estimated on the layer that they will be routed on, since
# the platform's clock estimate is at 51 ohm/um.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
estimate_parasitics -placement

# clock trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

proc reaches {net name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $name} {
      return 1
    }
    set inst [driver $net]
    if {$inst eq {}} {
      return 0
    }
    set net [input_net $inst]
    if {$net eq {}} {
      return 0
    }
  }
  return 0
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memory clock pins on the register tree
# Each memory clock pin gets a leaf buffer of its own, driven from the net
# above the leaf buffer of the nearest flip-flop on the same root.
set register_clock_pins [all_registers -edge_triggered -clock_pins]
foreach entry $memory_clock_pins {
  lassign $entry iterm root_name
  lassign [centre $iterm] x y
  set best {}
  set best_distance {}
  foreach pin $register_clock_pins {
    set register_iterm [[block] findITerm [get_full_name $pin]]
    if {$register_iterm eq "NULL" || [$register_iterm getNet] eq "NULL" || [[[$register_iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [centre $register_iterm] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} {
      continue
    }
    if {![reaches [$register_iterm getNet] $root_name]} {
      continue
    }
    set best $register_iterm
    set best_distance $distance
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$best eq {}} {
    error "top_cts: no register on $root_name for $pin_name"
  }
  set leaf_buffer [driver [$best getNet]]
  set parent_net [input_net $leaf_buffer]
  set index [llength [[block] getInsts]]
  set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] clkbuf_memory_$index]
  set leaf_net [odb::dbNet_create [block] clknet_memory_$index]
  $leaf_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $parent_net
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $leaf_net
    }
  }
  $iterm connect $leaf_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$pin_name on [$parent_net getName], beside the leaf of [[$best getInst] getName]"
}

# partition tree
# The pins stand in a row at the partitions' north edges, at equal pitch, so
# a binary tree with its branch points halfway between them has equal wire
# to every pin: the root, a run to the middle of each half of the row, a run
# to the middle of each pair, and a run to a buffer over each pin.
# Each run has a buffer at least every CTS_PARTITION_SEGMENT um. On the
# four-pass top the routed runs of 100 to 130 um without a buffer took 40 to
# 95 ps each, and took the pins to 437 to 548 ps against the 390 ps of the
# tree's estimate.
# The runs lie CTS_PARTITION_TREE_HEIGHT um above the band's foot. At 8 um
# they lay where the band's M6 was busiest (26,000 to 36,000 um of M6 in each
# 4 um of height up to 30 um above the foot, on the four-pass top), and the
# router took them round on M7: up to 165 um of M7 on a horizontal net.
proc add_buffer {name master x y input_net} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers at equal steps along an L-shaped run, first along x at y0, then
# along y at x1; the last stands at (x1, y1). Returns the last one's net.
proc add_run {name master input_net x0 y0 x1 y1} {
  set segment $::env(CTS_PARTITION_SEGMENT)
  set along_x [expr {abs($x1 - $x0)}]
  set length [expr {$along_x + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $segment)))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / double($count)}]
    if {$distance <= $along_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $along_x)}]
    }
    set suffix [expr {$i == $count ? "" : "_run$i"}]
    set net [add_buffer $name$suffix $master $x $y $net]
  }
  return $net
}

proc pin_x {iterm} {
  return [microns [lindex [centre $iterm] 0]]
}

set partition_pin_iterms [lsort -command {apply {{a b} {
  expr {[pin_x $a] < [pin_x $b] ? -1 : 1}
}}} $partition_pin_iterms]
set core_net [[$root_driver findITerm Y] getNet]
set tree_y [expr {[microns $band_bottom] + $::env(CTS_PARTITION_TREE_HEIGHT)}]
# Each pin has a buffer of its own just north of it, so that the pin's
# short net carries no wire of the row, the partition tree's nets above the
# pins drive only buffers, and the slew at the pin stays near the one that
# the partition's views were written with.
set pin_buffer_y [expr {[microns $band_bottom] + 2.0}]
set trunk_x [microns $centre_x]
set trunk_y [expr {[microns $centre_y] - 8.0}]
set buffer_master [lindex $::env(CTS_BUF_LIST) 0]
set trunk_net [add_buffer clkbuf_partition_root $::env(CTS_ROOT_BUF) $trunk_x $trunk_y $core_net]
foreach half {0 1} {
  set half_pins [lrange $partition_pin_iterms [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_x [expr {([pin_x [lindex $half_pins 0]] + [pin_x [lindex $half_pins 3]]) / 2.0}]
  set half_net [add_run clkbuf_partition_$half $buffer_master $trunk_net $trunk_x $trunk_y $half_x $tree_y]
  foreach pair {0 1} {
    set pair_pins [lrange $half_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([pin_x [lindex $pair_pins 0]] + [pin_x [lindex $pair_pins 1]]) / 2.0}]
    set pair_net [add_run clkbuf_partition_${half}_$pair $buffer_master $half_net $half_x $tree_y $pair_x $tree_y]
    foreach iterm $pair_pins side {0 1} {
      set pin_net [add_run clkbuf_partition_${half}_${pair}_$side $buffer_master $pair_net \
        $pair_x $tree_y [pin_x $iterm] $pin_buffer_y]
      $iterm connect $pin_net
      [dict get $partition_scan_iterms [[$iterm getInst] getName]] connect $pin_net
    }
  }
}
set partition_tree_buffers 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf_partition_* [$inst getName]]} {
    incr partition_tree_buffers
  }
}
puts [format "partition tree: %d buffers, runs at y %.2f um, at most %s um apart" \
  $partition_tree_buffers $tree_y $::env(CTS_PARTITION_SEGMENT)]

# transmit clock trees
# The four tx_clk pins of each client stand at the partitions' south edges at
# equal pitch, and the port enters the channel between the middle two. The
# tree runs in the rows between the die's south edge and the partitions:
# one buffer at the middle of the four pins, one over each pair, and a
# buffer under each pin, so that every pin sees the same wire and cells.
set partition_bottom {}
foreach inst [macro_insts] {
  if {[partition_inst $inst]} {
    set bottom [microns [[$inst getBBox] yMin]]
    if {$partition_bottom eq {} || $bottom < $partition_bottom} {
      set partition_bottom $bottom
    }
  }
}
set transmit_y [expr {([microns [[[block] getCoreArea] yMin]] + $partition_bottom) / 2.0}]
dict for {clock_name pins} $transmit_pin_iterms {
  if {[llength $pins] != 4} {
    error "top_cts: $clock_name reaches [llength $pins] partition pins, not 4"
  }
  set pins [lsort -command {apply {{a b} {
    expr {[pin_x $a] < [pin_x $b] ? -1 : 1}
  }}} $pins]
  set port_net [[block] findNet $clock_name]
  set middle_x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 3]]) / 2.0}]
  set middle_net [add_buffer clkbuf_${clock_name}_root $::env(CTS_ROOT_BUF) $middle_x $transmit_y $port_net]
  foreach pair {0 1} {
    set pair_pins [lrange $pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_x [expr {([pin_x [lindex $pair_pins 0]] + [pin_x [lindex $pair_pins 1]]) / 2.0}]
    set pair_net [add_buffer clkbuf_${clock_name}_$pair [lindex $::env(CTS_BUF_LIST) 0] $pair_x $transmit_y $middle_net]
    foreach iterm $pair_pins side {0 1} {
      set pin_net [add_buffer clkbuf_${clock_name}_${pair}_$side [lindex $::env(CTS_BUF_LIST) 0] \
        [pin_x $iterm] $transmit_y $pair_net]
      $iterm connect $pin_net
    }
  }
  puts [format "transmit tree: %s from x %.2f um at y %.2f um" $clock_name $middle_x $transmit_y]
}

# legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement {2000 700}
save_stage 6_1_cts_tree
