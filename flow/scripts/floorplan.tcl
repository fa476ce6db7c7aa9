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

set row_height 0.27
set margin $::env(CORE_MARGIN)

if {$design eq "lane_partition"} {

  # outline
  # The core holds the synthesized cells at the specification's utilization,
  # counted over the core less the memory, in the plan's 70 by 125 shape.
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

  # memory
  # The deskew memory sits at the east edge of the north third, unrotated so
  # that its west-facing pins look at the core_clk logic.
  foreach inst [macro_insts] {
    set x [expr {$margin + $core_width - $macro_halo - [microns [[$inst getMaster] getWidth]]}]
    set y [expr {$margin + $core_height * 5.0 / 6.0 - [microns [[$inst getMaster] getHeight]] / 2.0}]
    place_macro_on_grid $inst $x $y R0
  }

} else {

  # outline
  # Eight partitions stand in a row 5 um above the south edge with 10 um
  # channels and 10 um at either end. The band above holds the top's own
  # logic and memories.
  set partitions [lsort -dictionary [get_full_name [get_cells -hierarchical -filter "ref_name == lane_partition"]]]
  set master [[[block] findInst [lindex $partitions 0]] getMaster]
  set partition_width [microns [$master getWidth]]
  set partition_height [microns [$master getHeight]]
  set channel 10.0
  set die_width [expr {8 * $partition_width + 7 * $channel + 2 * $channel}]
  set die_height $::env(DIE_HEIGHT)
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  make_tracks_from_platform
  puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

  # partitions, all R0, each over its own SerDes pins
  set index 0
  foreach name $partitions {
    set x [expr {$channel + $index * ($partition_width + $channel)}]
    place_macro_on_grid [[block] findInst $name] $x 5.0 R0
    incr index
  }

  # memories
  # The superblock buffers sit in a row at the centre of the band, client A's
  # mirrored so that their pins face east, client B's unrotated with pins
  # facing west, leaving the centre channel to the shared pipelines. The
  # timestamp memories stand in that channel.
  set band_bottom [expr {5.0 + $partition_height + $channel}]
  set centre [expr {$die_width / 2.0}]
  set buffers [lsort -dictionary [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]]
  set stamps [lsort -dictionary [get_full_name [get_cells -hierarchical -filter "ref_name == tpram_128x64"]]]
  set buffer_width 33.25
  set gap 16.0
  set channel_half 24.0
  set offsets [list [expr {-$channel_half - 2 * $buffer_width - $gap}] [expr {-$channel_half - $buffer_width}] \
    $channel_half [expr {$channel_half + $buffer_width + $gap}]]
  foreach name $buffers offset $offsets {
    set orientation [expr {$offset < 0 ? "MY" : "R0"}]
    place_macro_on_grid [[block] findInst $name] [expr {$centre + $offset}] $band_bottom $orientation
  }
  set y $band_bottom
  foreach name $stamps orientation {R0 MY} {
    set inst [[block] findInst $name]
    place_macro_on_grid $inst [expr {$centre - [microns [[$inst getMaster] getWidth]] / 2.0}] $y $orientation
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + 4 * $macro_halo}]
  }

  # keep-out
  # The process monitor's corner gets no cells and no wires on M1 to M7.
  set keepout $::env(KEEPOUT_SIZE)
  set x0 [expr {$die_width - $keepout}]
  set y0 [expr {$die_height - $keepout}]
  set blockage [odb::dbBlockage_create [block] [um $x0] [um $y0] [um $die_width] [um $die_height]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
      [um $x0] [um $y0] [um $die_width] [um $die_height]
  }
}

place_ports
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

save_stage 2_floorplan
