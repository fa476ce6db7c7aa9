source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_latency.tcl

open_stage 5_2_repair
set_partition_latency
set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]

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

# Setup repair leaves some pins just over the transition limit, so the
# electrical repair runs once more, and setup repair after it.
repair_design
repair_timing -setup -setup_margin $margin -skip_last_gasp

# The buffers from repair have no supply connection until global_connect.
detailed_placement -max_displacement {2000 700}
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_place

# netlist with the stitched chains, for the scan shift simulation
write_verilog $out/5_place.v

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
