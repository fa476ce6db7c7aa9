source [file dirname [info script]]/session.tcl

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/8_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0
if {[llength [get_nets -quiet {serdes_rx_data* serdes_tx_data*}]] > 0 && [[block] getName] eq "marlin_xc"} {
  set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/8_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc hold_worst {} {
  return [sta::worst_slack_cmd min]
}

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set hold_before [hold_worst]

# hold repair on the routed database
# The global route leaves a few fast-corner hold misses of a few ps. Their
# buffers are placed with every other cell locked, and only the nets whose
# pins changed are routed again.
set moved {}
if {$hold_before < $::env(HOLD_SLACK_MARGIN)} {
  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2

  # new cells legalised around the old ones
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # nets of the new and moved cells
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  set nets {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $moved] new or moved cells, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $out/8_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
save_stage 8_eco

# timing after the repair
if {[llength $moved] > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts [format "eco: hold %.1f ps before, %.1f ps after" $hold_before [hold_worst]]
