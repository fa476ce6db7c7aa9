source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_latency.tcl
source [file dirname [info script]]/top_balance.tcl
source [file dirname [info script]]/top_route_guard.tcl

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The flow's own mode leaves test_mode free, so the test clock muxes get a
# gating check against scan_clk that no sign-off mode has.
sta::set_gated_clk_checks_enabled 0

# As in the tree's repair: scan flops may be resized, and the SerDes nets
# stay wired straight from the ports to the partition pins.
unset_dont_use [get_lib_cells */SDFH*]
set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]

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

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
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

estimate_parasitics -global_routing
slack_summary global_route
puts "global_route: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"

# partition tree balance with the routed parasitics
# The tree's balance was judged with placement parasitics. On the four-pass
# top the routed trunk took the partition pins to 437 to 548 ps against 390
# ps after the tree, while the top's registers came early, and the
# partitions' registers clocked 246 ps after the reorder's. The delay
# chains are set again here (top_balance.tcl). When a buffer was moved, the
# design is routed again from scratch, so that the new nets have routes.
set_case_analysis 0 [get_ports test_mode]
set balance_steps [balance_partition_tree "global route balance" global_routing]
unset_case_analysis [get_ports test_mode]
if {$balance_steps > 0} {
  global_route_checked "global_route after the balance" $congestion_report
}
estimate_parasitics -global_routing
slack_summary balanced

# repair with global-route parasitics
# The tree's repair judged the top with placement parasitics, against which
# the routed wires of the long buses across the band are much slower, and
# the clock tree's leaves moved with them. Electrical repair goes first, then
# setup and hold. The routed parasitics are written as SPEF, one file a
# corner, and read back over a placement estimate: the nets that the repair
# leaves alone keep their routed parasitics, and those that it changes get a
# placement estimate. With the routed parasitics kept live, the resizer
# routed every net that it changed again, and each such incremental route
# scanned the whole grid (FastRouteCore::getOverflow3D, check2DEdgesUsage):
# on f75428e repair_design had not ended its first iteration after 28
# minutes, while read back from SPEF it repaired 1,610 slew misses in 49 s.
# The legalized result is routed again from scratch in a session of its own
# (top_global_route_final.tcl): an incremental route of the cells that
# legalization moved stopped with GRT-0232 (congestion too high) even with
# -allow_congestion.
# The electrical repair keeps 20% below the slew limit and 10% below the
# capacitance limits: on the four-pass top 311 pins were over the slew
# limit after the second global route and 3,032 at SS after the detailed
# route and extraction.
set estimate_spef $out/7_grt_estimate.spef
foreach corner $::env(CORNERS) {
  file delete [file rootname $estimate_spef]_$corner.spef
}
estimate_parasitics -global_routing -spef_file $estimate_spef
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set corner_spef [file rootname $estimate_spef]_$corner.spef
  if {![file exists $corner_spef]} {
    error "global route: estimate_parasitics wrote no $corner_spef"
  }
  read_spef -corner $corner $corner_spef
  file delete $corner_spef
}
slack_summary "routed spef"
puts "routed spef: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"

set inst_count [llength [[block] getInsts]]
repair_design -slew_margin 20 -cap_margin 10
set design_cells [expr {[llength [[block] getInsts]] - $inst_count}]
puts "global_route: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit after repair_design"

set inst_count [llength [[block] getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -max_iterations 200
set setup_cells [expr {[llength [[block] getInsts]] - $inst_count}]
# Hold repair may use the HB delay cells, which the platform bars with the
# other xp cells. The capture paths on scan_clk from the APB registers into
# the core need 300 to 450 ps where the APB tree runs that much ahead of the
# core tree, and with buffers alone the repair stopped (RSZ-0064) with 134
# endpoints still at -289.5 ps at SS.
set inst_count [llength [[block] getInsts]]
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67*]
set hold_cells [expr {[llength [[block] getInsts]] - $inst_count}]
puts "global_route repair: electrical cells $design_cells, setup cells $setup_cells, hold cells $hold_cells"
slack_summary repaired

detailed_placement -max_displacement {2000 700}
optimize_mirroring
check_placement -verbose
global_connect
save_stage 7_1_grt_repair
