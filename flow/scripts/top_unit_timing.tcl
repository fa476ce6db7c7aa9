# The synthesized netlist is timed with no wire load, so its slack shows
# logic depth alone.
source [file dirname [info script]]/session.tcl
set stage $::env(UNIT_TIMING_SOURCE)

read_libraries
if {$stage eq "synth"} {
  read_views
  read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
  link_design $design
} else {
  read_db $out/$stage.odb
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
if {$stage ne "synth"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc unit_of {name} {
  return [lindex [split $name /] 0]
}

# cells, flops and SLVT cells per unit and per block inside it
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set path [split [$inst getName] /]
  set names [list [lindex $path 0]]
  if {[llength $path] > 2} {
    lappend names [join [lrange $path 0 1] /]
  }
  foreach name $names {
    dict update counts $name entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] cells flops slvt
      incr cells
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        incr flops
      }
      if {[string match *_SL $master]} {
        incr slvt
      }
      set entry [list $cells $flops $slvt]
    }
  }
}
set report [open $out/${stage}_units.txt w]
puts $report [format "%-40s %8s %8s %8s" unit cells flops slvt]
set totals {0 0 0}
set sorted [lsort -stride 2 -index {1 0} -integer -decreasing $counts]
foreach {unit entry} $sorted {
  if {[string first / $unit] >= 0 || [lindex $entry 0] < 50} {
    continue
  }
  puts $report [format "%-40s %8d %8d %8d" $unit {*}$entry]
  set totals [lmap total $totals value $entry {expr {$total + $value}}]
  foreach {name inner} $sorted {
    if {[string match $unit/* $name] && [lindex $inner 0] >= 500} {
      puts $report [format "  %-38s %8d %8d %8d" [lindex [split $name /] 1] {*}$inner]
    }
  }
}
puts $report [format "%-40s %8d %8d %8d" "total of the units above" {*}$totals]
close $report

# worst core_clk endpoints, one path each
set paths [find_timing_paths -path_delay max -path_group core_clk -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack]
set report [open $out/${stage}_paths.txt w]
puts $report [format "%8s  %-24s %-24s %s" slack_ps start_unit end_unit "startpoint -> endpoint"]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%8.1f  %-24s %-24s %s -> %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] $start $end]
}

# worst path of each pair of units, over the 2000 worst endpoints
set worst {}
foreach path [find_timing_paths -path_delay max -path_group core_clk -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set pair "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $worst $pair]} {
    dict set worst $pair [list [get_property $path slack] $start $end]
  }
}
puts $report "\nworst path per unit pair"
dict for {pair path} $worst {
  lassign $path slack start end
  puts $report [format "%8.1f  %-50s %s -> %s" $slack $pair $start $end]
}
close $report

report_checks -path_delay max -path_group core_clk -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
