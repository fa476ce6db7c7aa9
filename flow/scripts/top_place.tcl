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

# The electrical and timing repairs run in sessions of their own
# (top_repair.tcl, top_timing.tcl), each from the database saved here.
# Run in this session, setup repair started 660 ps below the same commands
# run from the saved database.
if {$stitch_error ne ""} {
  error "top_place: $stitch_error"
}
