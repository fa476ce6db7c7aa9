source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_route_guard.tcl

# The top's global route after its repair (top_global_route.tcl): the
# repaired and legalized placement is routed from scratch.

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/7_1_grt_repair.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The flow's own mode leaves test_mode free, so the test clock muxes get a
# gating check against scan_clk that no sign-off mode has.
sta::set_gated_clk_checks_enabled 0

# layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# A few tiles over capacity are left to the detailed router, which clears
# such overflow in its first passes. More than GRT_OVERFLOW_LIMIT tracks
# over in all stops the stage (top_route_guard.tcl).
set congestion_report $out/7_grt_congestion.rpt
global_route_checked global_route $congestion_report

check_placement -verbose
save_stage 7_grt

# timing with global-route parasitics
estimate_parasitics -global_routing

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

foreach corner $::env(CORNERS) {
  foreach clock [clock_names] {
    puts "repaired_route $corner $clock"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
  report_clock_skew -setup -scenes $corner -digits 1
}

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
      puts [format "repaired_route %-5s %-9s %s WNS %8s TNS %10.1f failing %6d endpoints %6d" \
        $corner $clock [dict get {max setup min hold} $delay] $worst $total $failing [llength $paths]]
    }
  }
}

report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_design_area
puts "repaired_route: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"

# tree spread without the 5% derates
unset_timing_derate
foreach corner $::env(CORNERS) {
  foreach clock [clock_names] {
    puts "nominal $corner $clock"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
