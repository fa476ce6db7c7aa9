source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_pins.tcl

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

proc insts_of {master_name} {
  set names {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[block] findInst $name}]
}

# outline
# Eight partitions stand in a row with 10 um channels and 10 um at either
# end, which sets the width. The height is the specification's.
set partitions [insts_of lane_partition]
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set channel 10.0
set die_width [expr {8 * $partition_width + 9 * $channel}]
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks_from_platform

# partitions
# Each stands 5 um above the south edge, on a row boundary, over its own
# SerDes pins. x is kept on the 0.432 um grid so that their M3 and M5 pins
# fall on the top's tracks.
set row_height 0.27
set partition_y [expr {$margin + round((5.0 - $margin) / $row_height) * $row_height}]
set index 0
foreach inst $partitions {
  set x [snap [expr {$channel + $index * ($partition_width + $channel)}] $macro_grid_x]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list $x $partition_y]
  $inst setPlacementStatus FIRM
  incr index
}

# superblock buffers
# The ingress buffers face the centre channel, where the ingress pipeline
# and the mappers sit, and the egress buffers face outwards to the
# demappers of their own client. Client A is west of the centre. The
# memories stay unrotated because their M4 pins need horizontal access, and
# MY turns the pins to the east. They stand at the top of the band, 20 um
# below the framer pins that they serve. At its foot they walled off M2 to
# M4 between the west partitions' north pins and the centre, and the global
# route overflowed there.
set centre [expr {$die_width / 2.0}]
set band_bottom [expr {$partition_y + $partition_height + $channel}]
set memory_top [expr {$die_height - $margin - 20.0}]
set buffer_master [[memory_inst {^u_map_buffer_a/}] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_y [expr {$memory_top - [microns [$buffer_master getHeight]]}]
if {$buffer_y < $band_bottom} {
  error "top_floorplan: the band above the partitions is too low for the superblock buffers"
}
set channel_half 30.0
set pair_gap [expr {2 * $macro_halo}]
foreach {pattern offset orientation} [list \
  {^u_demap_buffer_a/} [expr {-$channel_half - 2 * $buffer_width - $pair_gap}] R0 \
  {^u_map_buffer_a/} [expr {-$channel_half - $buffer_width}] MY \
  {^u_map_buffer_b/} $channel_half R0 \
  {^u_demap_buffer_b/} [expr {$channel_half + $buffer_width + $pair_gap}] MY] {
  place_macro_on_grid [memory_inst $pattern] [expr {$centre + $offset}] $buffer_y $orientation
}

# timestamp memories
# Both serve the ingress pipeline and stand one above the other in the
# centre channel, client A's pins facing west and client B's east.
set y $memory_top
foreach pattern {{^u_ingress/u_fifo_a/} {^u_ingress/u_fifo_b/}} orientation {R0 MY} {
  set inst [memory_inst $pattern]
  set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
  place_macro_on_grid $inst [expr {$centre - [microns [[$inst getMaster] getWidth]] / 2.0}] $y $orientation
  set y [expr {$y - 4 * $macro_halo}]
}

# keep-out
# The process monitor's corner gets no cells and no wires on M1 to M7.
set keepout $::env(KEEPOUT_SIZE)
set x0 [expr {$die_width - $keepout}]
set y0 [expr {$die_height - $keepout}]
odb::dbBlockage_create [block] [um $x0] [um $y0] [um $die_width] [um $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
    [um $x0] [um $y0] [um $die_width] [um $die_height]
}

# routing relief
# Each box of TOP_PLACEMENT_RELIEF (x0 y0 x1 y1 in um, four numbers a box)
# is a placement blockage, so that the buses that cross the band's foot
# there keep the tracks that the cells' own nets would take.
if {[info exists ::env(TOP_PLACEMENT_RELIEF)] && [string trim $::env(TOP_PLACEMENT_RELIEF)] ne {}} {
  set relief $::env(TOP_PLACEMENT_RELIEF)
  if {[llength $relief] % 4 != 0} {
    error "top_floorplan: TOP_PLACEMENT_RELIEF holds [llength $relief] numbers, not four a box"
  }
  foreach {rx0 ry0 rx1 ry1} $relief {
    odb::dbBlockage_create [block] [um $rx0] [um $ry0] [um $rx1] [um $ry1]
    # tapcell ignores placement blockages, so the rows that cross the box
    # are cut at its edges, as under the keep-out
    set cut 0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= [um $ry0] || [$box yMin] >= [um $ry1] ||
          [$box xMax] <= [um $rx0] || [$box xMin] >= [um $rx1]} {
        continue
      }
      lassign [$row getOrigin] row_x row_y
      set spacing [$row getSpacing]
      set name [$row getName]
      set site [$row getSite]
      set orientation [$row getOrient]
      set row_end [$box xMax]
      odb::dbRow_destroy $row
      set west_sites [expr {([um $rx0] - $row_x) / $spacing}]
      if {$west_sites > 0} {
        odb::dbRow_create [block] ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $spacing
      }
      set east_x [expr {$row_x + (([um $rx1] - $row_x + $spacing - 1) / $spacing) * $spacing}]
      set east_sites [expr {($row_end - $east_x) / $spacing}]
      if {$east_sites > 0} {
        odb::dbRow_create [block] ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $spacing
      }
      incr cut
    }
    puts "top_floorplan: placement blockage ($rx0, $ry0) - ($rx1, $ry1) um, $cut rows cut at its edges"
  }
}

# Rows under the keep-out end at its west edge. tapcell ignores placement
# blockages and would otherwise put taps and end caps inside it.
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $y0] || [$box xMax] <= [um $x0]} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set sites [expr {([um $x0] - [um $macro_halo] - $row_x) / $spacing}]
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $site $row_x $row_y $orientation HORIZONTAL $sites $spacing
}

place_top_pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# utilization of the band and channels, the area left to standard cells
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set free_area [expr {$core_area - $macro_area - $keepout * $keepout}]
puts [format "floorplan: die %.3f x %.3f um, partitions at y %.2f um" $die_width $die_height $partition_y]
puts [format "floorplan: standard cells %.0f um2 in %.0f um2 free, utilization %.1f%%" \
  $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

save_stage 2_floorplan
