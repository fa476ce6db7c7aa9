source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_latency.tcl
source [file dirname [info script]]/top_balance.tcl
source [file dirname [info script]]/top_leaf_split.tcl

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/6_1_cts_tree.odb

# The tree is built in a session of its own, and the constraints are read
# here once, with the tree in place. Read a second time in one session, the
# port budgets' arrival measurement meets the exceptions of the first
# reading, whose pin lists every core_clk path tag then names, and it had
# not finished after half an hour.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDFH*]
set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]
sta::set_gated_clk_checks_enabled 0
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc partition_inst {inst} {
  return [expr {[[$inst getMaster] getName] eq "lane_partition"}]
}

# core clock root
set core_net [[block] findNet clk]
if {$core_net eq "NULL"} {
  error "top_cts_repair: no core clock net clk"
}

# partition tree delay
# Delay buffers in front of the partition tree or the register tree match
# the partitions' registers to the top's, with placement parasitics
# (top_balance.tcl); they are balanced again at global route.
set_case_analysis 0 [get_ports test_mode]
balance_partition_tree "partition tree" placement
unset_case_analysis [get_ports test_mode]

# leaf nets whose loads spread too far are cut in two (top_leaf_split.tcl)
set leaf_splits [split_wide_leaves $::env(CTS_LEAF_SPREAD)]
puts "top_leaf_split: $leaf_splits leaf buffers added"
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
      report_clock_latency -clocks $clock -scenes $corner -include_internal_latency -digits 1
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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -max_iterations 200
set setup_cells [expr {[llength [[block] getInsts]] - $inst_count}]
set inst_count [llength [[block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
set hold_cells [expr {[llength [[block] getInsts]] - $inst_count}]

# legalize and connect
detailed_placement -max_displacement {2000 700}
optimize_mirroring
check_placement -verbose
global_connect
save_stage 6_cts

# reports
estimate_parasitics -placement
set tree_buffers 0
foreach inst [[block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
puts "clock buffers $tree_buffers, setup repair cells $setup_cells, hold repair cells $hold_cells"
clock_summary repaired
slack_summary repaired
report_design_area
