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
# The partitions' registers are matched to the top's: the partition pins
# should see the middle of the top registers' arrivals less the middle of the
# partition's own latency from its slow view. Buffers are added in front of
# the partition tree's root until the pins reach that, with test_mode held at
# 0 so that only core_clk arrives.
proc arrival_spread {pins} {
  set low {}
  set high {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq {} || $arrival < $low} {
      set low $arrival
    }
    if {$high eq {} || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

proc core_clock_arrivals {} {
  set registers {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match g_partition* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set partitions [partition_clock_pins]
  return [list [arrival_spread $registers] [arrival_spread $partitions]]
}

proc add_delay {root count} {
  set location [$root getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set input [$root findITerm A]
    set source [$input getNet]
    set index [llength [[block] getInsts]]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clkbuf_partition_delay_$index]
    set net [odb::dbNet_create [block] clkbuf_partition_delay_${index}_net]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

proc partition_shortfall {view_middle} {
  estimate_parasitics -placement
  lassign [core_clock_arrivals] top_spread partition_spread
  set top_middle [expr {([lindex $top_spread 0] + [lindex $top_spread 1]) / 2.0}]
  set partition_middle [expr {([lindex $partition_spread 0] + [lindex $partition_spread 1]) / 2.0}]
  set short [expr {$top_middle - $view_middle - $partition_middle}]
  puts [format "partition tree: top registers %.1f to %.1f, partition pins %.1f to %.1f, short by %.1f ps" \
    {*}$top_spread {*}$partition_spread $short]
  return $short
}

lassign [partition_view_latency] view_early view_late
puts [format "partition tree: partition latency %.1f to %.1f ps in its slow view" $view_early $view_late]
set view_middle [expr {($view_early + $view_late) / 2.0}]
set_case_analysis 0 [get_ports test_mode]
set padding 0
set short [partition_shortfall $view_middle]

# The delay goes in front of the partition tree when the partitions are
# early, and in front of the register tree when they are late.
set register_root {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getName] ne "clkbuf_partition_root" && [string match clkbuf_* [$inst getName]]} {
    set register_root $inst
  }
}
if {$register_root eq {}} {
  error "top_cts_repair: no register tree root on [$core_net getName]"
}
if {abs($short) > 10.0} {
  set root [expr {$short > 0 ? [[block] findInst clkbuf_partition_root] : $register_root}]
  puts "partition tree: delay in front of [$root getName]"
  add_delay $root 1
  set padding 1
  set after [partition_shortfall $view_middle]
  set step [expr {abs($short - $after)}]
  if {$step < 1.0} {
    error "top_cts: a delay buffer in front of [$root getName] moved the shortfall by $step ps"
  }
  set count [expr {int(round(abs($after) / $step))}]
  if {$count > 0} {
    add_delay $root $count
    incr padding $count
    partition_shortfall $view_middle
  }
}
unset_case_analysis [get_ports test_mode]
puts "partition tree: $padding delay buffers"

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
