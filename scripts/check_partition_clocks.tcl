# clock tree figures of a hardened partition at one corner, from each clock pin
# to the register clock pins, with the 5% derates of sign-off and without them
source [file dirname [info script]]/../flow/scripts/session.tcl

set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set lane_insertion 350.0
set lane_skew 80.0
set core_share 20.0

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $out/$stage.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]

# parasitics: extracted once routed, from the global route after it, else
# estimated as the flow does
if {[string match 8_* $stage] || [string match 9_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
  estimate_parasitics -placement
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The self-test loads every other leaf net of the trees with 100 fF, which
# must break the skew rules.
if {[info exists ::env(CHECK_BREAK)]} {
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
      if {[incr count] % 2} {
        set_load 100 [get_nets [$net getName]]
      }
    }
  }
}

set failed 0
proc rule {name ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr failed
  }
}

# network latency over the register clock pins
proc spread {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 1
  set text [sta::redirect_string_end]
  set found [regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $text -> low high skew]
  if {!$found} {
    error "check_partition_clocks: no latency figure for $clock in:\n$text"
  }
  return [list $low $high $skew]
}

foreach clock {core_clk rx_clk tx_clk} {
  lassign [spread $clock] low high skew
  unset_timing_derate
  lassign [spread $clock] nominal_low nominal_high nominal_skew
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  puts [format "%s %s insertion %.1f to %.1f ps, skew %.1f ps; without derates %.1f to %.1f ps, skew %.1f ps" \
    $corner $clock $low $high $skew $nominal_low $nominal_high $nominal_skew]
  if {$clock eq "core_clk"} {
    rule core_clk_tree [expr {$nominal_skew <= $core_share}] \
      [format "%.1f ps of spread without derates, against the partition tree's %.0f ps share" $nominal_skew $core_share]
  } else {
    rule ${clock}_insertion [expr {$high <= $lane_insertion}] \
      [format "%.1f ps at most from the pin, limit %.0f ps" $high $lane_insertion]
    rule ${clock}_skew [expr {$skew <= $lane_skew}] [format "%.1f ps, limit %.0f ps" $skew $lane_skew]
  }
}

if {$failed} {
  error "check_partition_clocks $corner: $failed rules failed"
}
puts "check_partition_clocks $corner: every rule passed"
