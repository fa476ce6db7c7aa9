source [file dirname [info script]]/session.tcl

open_stage 4_scan

# scan flops may be resized like any other register
unset_dont_use [get_lib_cells */SDFH*]

# global placement, scan chains by location, pins, then timing-driven
# global placement
global_placement -skip_io -density $::env(PLACE_DENSITY)
source [file dirname [info script]]/scan_stitch.tcl
place_ports
# The partition routes on M2 to M5 only at about 65% after the clock tree,
# so the placer also spreads cells where it expects congestion.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
save_stage 5_1_global_place

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Port buffers and repair buffers come after the grid's global_connect, and
# their supply pins stay open without a second one.
global_connect
save_stage 5_place

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
