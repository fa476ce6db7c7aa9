source [file dirname [info script]]/session.tcl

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

# The flow's own mode leaves test_mode free, so the test clock muxes get a
# gating check against scan_clk that no sign-off mode has. It is switched off
# to keep hold repair away from it.
sta::set_gated_clk_checks_enabled 0

# memory clock pins off the tree
# The tree builder would give the memories a macro tree of their own, clocked
# apart from the flip-flops, so their clock pins are taken off until the
# register tree is built.
set memory_clock_pins {}
foreach inst [macro_insts] {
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

# Clock wires are estimated on the layer that they will be routed on, since
# the platform's clock estimate is at 51 ohm/um.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
estimate_parasitics -placement

# clock trees
set inst_count [llength [[block] getInsts]]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
set tree_buffers [expr {[llength [[block] getInsts]] - $inst_count}]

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

# root buffers at the clock pins
# The SDC drives every input from a BUFx2, which cannot drive the wire from
# the pin to the centre of a large tree. The root buffer is moved to the pin
# and drives that wire instead.
foreach port $::env(CTS_PIN_ROOT_PORTS) {
  set bterm [[block] findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] cells, not one root buffer"
  }
  set location [$bterm getFirstPinLocation]
  [lindex $loads 0] setLocation [lindex $location 1] [lindex $location 2]
  puts "[[lindex $loads 0] getName] moved to the $port pin"
}

# memory clock pins on the register tree
# Each memory clock pin gets a leaf buffer of its own, driven from the net
# above the leaf buffer of the nearest flip-flop on the same root. A clock pin
# of the memory loads as much as a whole leaf of flip-flops, so sharing a leaf
# net would clock both late.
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
    error "cts: no register on $root_name for $pin_name"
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

# legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
save_stage 6_1_cts_tree

# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

proc clock_summary {label} {
  foreach corner $::env(CORNERS) {
    foreach clock [clock_names] {
      puts "$label $corner $clock"
      report_clock_latency -clocks $clock -scenes $corner -digits 1
    }
    report_clock_skew -setup -scenes $corner -digits 1
  }
}

proc slack_summary {label} {
  foreach corner $::env(CORNERS) {
    foreach clock [clock_names] {
      foreach delay {max min} {
        set worst {}
        set total 0.0
        set failing 0
        set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq {}} {
          set worst -
        } else {
          set worst [format %.1f $worst]
        }
        puts [format "%s %-5s %-9s %s WNS %8s TNS %10.1f failing %6d endpoints %6d" \
          $label $corner $clock [dict get {max setup min hold} $delay] $worst $total $failing [llength $paths]]
      }
    }
  }
}

clock_summary tree
slack_summary tree

# timing repair, both corners
set inst_count [llength [[block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set setup_cells [expr {[llength [[block] getInsts]] - $inst_count}]
set inst_count [llength [[block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
set hold_cells [expr {[llength [[block] getInsts]] - $inst_count}]

# legalize and connect
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 6_cts

# reports
estimate_parasitics -placement
puts "tree buffers $tree_buffers, setup repair cells $setup_cells, hold repair cells $hold_cells"
clock_summary repaired
slack_summary repaired

# The top's skew budget counts the 5% derates apart from the partition's own
# tree, so the tree's spread is also reported without them.
unset_timing_derate
clock_summary nominal
report_design_area
report_cell_usage
