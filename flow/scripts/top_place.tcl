source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_pins.tcl

open_stage 4_scan

# scan flops may be resized like any other register
unset_dont_use [get_lib_cells */SDFH*]

# rough placement for the chains and pins, then the full placement
# The first pass stops at 30% overflow, which is close enough for stitching
# and pin order.
global_placement -skip_io -density $::env(PLACE_DENSITY) -overflow 0.3

# A stitching failure is reported at the end of the stage, so that the
# placed database still shows where the flops went.
set stitch_error ""
if {[catch {source [file dirname [info script]]/scan_stitch.tcl} stitch_error]} {
  puts "top_place: no scan chains: $stitch_error"
} else {
  set stitch_error ""
}
place_top_pins

# Timing-driven placement is left out. Its rebuffering pass worked through
# 15,000 of 147,000 pins in 9 minutes at this size. The second pass also
# stops at 30% overflow, where it stayed for 1,400 iterations, and
# detailed placement legalizes the rest.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3
save_stage 5_1_global_place

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Long-wire buffers from repair can land over a partition, more than the
# default 100 rows from the nearest free row, so the search is widened.
detailed_placement -max_displacement {2000 700}

# setup repair
# The margin leaves room for routed wires.
set margin $::env(SETUP_SLACK_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -skip_last_gasp -max_iterations 200
report_worst_slack -max -digits 1

# Vt recovery
# Synthesis uses SLVT freely, so after repair every SLVT cell whose output
# has slack to spare goes back to LVT. Setup repair then mends the paths
# that picked up several of them.
proc recover_vt {spare} {
  set cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]

  # Slacks are read before any cell changes, because every swap would
  # make the next read retime the design.
  set chosen {}
  foreach cell $cells {
    set slack {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack eq "INF"} {
        continue
      }
      if {$slack eq {} || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack eq {} || $slack >= $spare} {
      lappend chosen $cell
    }
  }

  set swapped 0
  foreach cell $chosen {
    set lvt [get_lib_cells -quiet */[regsub {_SL$} [get_property $cell ref_name] _L]]
    if {[llength $lvt] > 0} {
      replace_cell $cell [lindex $lvt 0]
      incr swapped
    }
  }
  puts "top_place: [llength $cells] SLVT cells, $swapped back to LVT with $spare ps to spare"
}

recover_vt [expr {$margin + 60}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -skip_last_gasp

# The buffers from repair have no supply connection until global_connect.
detailed_placement -max_displacement {2000 700}
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_place

# placed timing and Vt share
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
set total [llength [[block] getInsts]]
set slvt [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
puts [format "top_place: %d cells, %d SLVT (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

if {$stitch_error ne ""} {
  error "top_place: $stitch_error"
}
