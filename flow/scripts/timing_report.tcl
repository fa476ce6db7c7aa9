source [file dirname [info script]]/session.tcl

# placed timing in a sign-off mode, ideal clocks, at the libraries' corner
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
open_stage $::env(REPORT_STAGE)
estimate_parasitics -placement
set file $::env(REPORT_FILE)

# worst slack, total negative slack and failing endpoints of one path group
proc group_summary {group delay} {
  set worst {}
  set total 0.0
  set failing 0
  set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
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
    return [list - - 0 0]
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing [llength $paths]]
}

# summary per clock, times in ps
set lines [list [format "%-10s %10s %10s %8s %10s %10s %8s %9s" group "setup WNS" "setup TNS" failing \
  "hold WNS" "hold TNS" failing endpoints]]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
foreach group $clocks {
  lassign [group_summary $group max] setup_worst setup_total setup_failing endpoints
  lassign [group_summary $group min] hold_worst hold_total hold_failing
  lappend lines [format "%-10s %10s %10s %8d %10s %10s %8d %9d" $group $setup_worst $setup_total $setup_failing \
    $hold_worst $hold_total $hold_failing $endpoints]
}
set channel [open $file w]
puts $channel "mode $::env(REPORT_MODE), stage $::env(REPORT_STAGE), placement parasitics, ideal clocks"
puts $channel [join $lines "\n"]
puts $channel ""
close $channel
puts [join $lines "\n"]

# worst path of each clock
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_group $clock -path_delay min -digits 1 >> $file
}

# worst endpoint of every group, the crossings bounded by set_max_delay too
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $file
report_design_area >> $file
