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

# detailed placement
# Long-wire buffers from repair can land over a partition, more than the
# default 100 rows from the nearest free row, so the search is widened.
# The buffers from repair have no supply connection until global_connect.
detailed_placement -max_displacement {2000 700}
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_place

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area

if {$stitch_error ne ""} {
  error "top_place: $stitch_error"
}
