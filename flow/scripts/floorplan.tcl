source [file dirname [info script]]/session.tcl

read_libraries
read_views
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $design
read_constraints

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline
# The core holds the synthesized cells at CORE_UTILIZATION, counted over the
# core less the macros, in the shape of CORE_ASPECT_RATIO (height over width).
set row_height 0.27
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set core_width [snap [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}] $macro_grid_x]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_tracks_from_platform
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# memories
# They stand in one stack against the east edge of the core, unrotated so
# that their west-facing pins look at the logic, with the top of the stack
# MEMORY_TOP of the core's height up. The north edge then stays free for the
# core-side pins along its whole width. The macros block M1 to M4, so the
# stack is flush with the edge and leaves no pocket of cells behind it.
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_insts]]
set x_east [expr {$margin + $core_width}]
set y [expr {$margin + $::env(MEMORY_TOP) * $core_height}]
foreach inst $memories {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {floor(($x_east - $width) / $macro_grid_x + 1e-6) * $macro_grid_x}]
  set y [expr {floor(($y - $height) / $macro_grid_y + 1e-6) * $macro_grid_y}]
  place_macro_on_grid $inst $x $y R0
  set y [expr {$y - 2 * $macro_halo}]
}

place_ports
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

save_stage 2_floorplan
