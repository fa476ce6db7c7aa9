set check flat_timing
source [file dirname [info script]]/flat_load.tcl

# self-test: a slow wire into one partition's time count synchronizer
if {[info exists ::env(FLAT_BREAK)]} {
  set victim ""
  foreach cell [get_cells "[lindex $partition_paths 3]/receive.time_sync.stage1*"] {
    if {[string match {*stage1\[5\]*} [get_full_name $cell]]} {
      set victim [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {$victim eq ""} {
    stop $check "self-test register not found"
  }
  set connected [$victim connected_pin_iterator]
  while {[$connected has_next]} {
    set driver [$connected next]
    if {[$driver is_leaf] && [$driver is_driver]} {
      set_assigned_delay -net -from $driver -to $victim 2000
    }
  }
  $connected finish
  puts "self-test: 2000 ps on the wire into [get_full_name $victim]"
}

set count_limit 100000
proc group_figures {group side} {
  global count_limit
  set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    return {}
  }
  set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
  set tns 0.0
  set failing 0
  foreach end [find_timing_paths -path_group [list $group] -path_delay $side -slack_max 0 \
      -group_path_count $count_limit -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing]
}

# slack per path group, which sta names after the capturing clock
foreach side {max min} {
  set check_name [expr {$side eq "max" ? "setup" : "hold"}]
  set worst_all ""
  set tns_all 0.0
  set failing_all 0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set figures [group_figures $group $side]
    if {![llength $figures]} {
      continue
    }
    lassign $figures wns tns failing
    set measured 1
    set capped [expr {$failing >= $count_limit ? "at least " : ""}]
    rule "${check_name}_[string map {" " _} $group]_${mode}_$corner" [expr {$wns >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %s%d failing endpoints" $wns $tns $capped $failing]
    if {$worst_all eq "" || $wns < $worst_all} {
      set worst_all $wns
    }
    set tns_all [expr {$tns_all + $tns}]
    incr failing_all $failing
  }
  if {$worst_all ne ""} {
    puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check_name $mode $corner $worst_all $tns_all $failing_all]
  }
}

# worst paths
puts "worst setup path of each group, $mode $corner"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "worst hold path of each group, $mode $corner"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

finish $check
