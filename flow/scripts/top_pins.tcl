proc memory_inst {pattern} {
  foreach inst [macro_insts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "top_pins: no memory matches $pattern"
}

# x of the edge that carries a memory's pins, which face west unless mirrored
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [microns [$box xMax]]
  }
  return [microns [$box xMin]]
}

proc place_top_pins {} {
  set width [microns [[[block] getDieArea] dx]]
  set centre [expr {$width / 2.0}]
  set north_end [expr {$width - $::env(KEEPOUT_SIZE) - 10.0}]

  # serdes pins straight below the partition pins that they feed, on the same layer
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne "lane_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(serdes_rx_data|serdes_tx_data|rx_clk)} $pin]} {
        continue
      }
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] != 1} {
        error "top_pins: [$inst getName]/$pin does not reach exactly one port"
      }
      lassign [lindex [$iterm getGeometries] 0] layer box
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [[lindex $bterms 0] getName] -layer [$layer getName] \
        -location [list $x 0] -pin_size [list [microns [$box dx]] 0.5] -force_to_die_boundary
    }
  }

  # each transmit clock enters in the channel at the middle of its four partitions
  set partitions [lsort -dictionary [lmap inst [macro_insts] {
    expr {[[$inst getMaster] getName] eq "lane_partition" ? [$inst getName] : [continue]}
  }]]
  foreach clock {tx_clk_a tx_clk_b} first {1 5} {
    set west [microns [[[[block] findInst [lindex $partitions $first]] getBBox] xMax]]
    set east [microns [[[[block] findInst [lindex $partitions [expr {$first + 1}]]] getBBox] xMin]]
    set_io_pin_constraint -region bottom:[expr {$west + 1}]-[expr {$east - 1}] -pin_names $clock
  }

  # North edge, core_clk at the centre. Each client's mapper sits at the pins
  # of its ingress superblock buffer and its demapper at those of its egress
  # buffer, so the count and row start pins are put beside them and the wide
  # buses fill the rest of the client's half.
  set_io_pin_constraint -region top:[expr {$centre - 1}]-[expr {$centre + 1}] -pin_names {core_clk}

  set map_a [pin_edge [memory_inst {^u_map_buffer_a/}]]
  set demap_a [pin_edge [memory_inst {^u_demap_buffer_a/}]]
  set_io_pin_constraint -region top:[expr {$map_a - 5}]-[expr {$centre - 3}] \
    -pin_names [port_names {^framer_map_a_(count|row_start)}]
  set_io_pin_constraint -region top:[expr {$demap_a + 5}]-[expr {$map_a - 5}] \
    -pin_names [port_names {^framer_map_a_(data|offset|level|fail)}]
  set_io_pin_constraint -region top:[expr {$demap_a - 15}]-[expr {$demap_a + 5}] \
    -pin_names [port_names {^framer_demap_a_(count|row_start)}]
  set_io_pin_constraint -region top:10-[expr {$demap_a - 15}] \
    -pin_names [port_names {^framer_demap_a_(data|offset|level)}]

  set map_b [pin_edge [memory_inst {^u_map_buffer_b/}]]
  set demap_b [pin_edge [memory_inst {^u_demap_buffer_b/}]]
  set_io_pin_constraint -region top:[expr {$centre + 3}]-[expr {$map_b + 5}] \
    -pin_names [port_names {^framer_map_b_(count|row_start)}]
  set_io_pin_constraint -region top:[expr {$map_b + 5}]-[expr {$demap_b - 5}] \
    -pin_names [port_names {^framer_map_b_(data|offset|level|fail)}]
  set_io_pin_constraint -region top:[expr {$demap_b - 5}]-[expr {$demap_b + 15}] \
    -pin_names [port_names {^framer_demap_b_(count|row_start)}]
  set_io_pin_constraint -region top:[expr {$demap_b + 15}]-$north_end \
    -pin_names [port_names {^framer_demap_b_(data|offset|level)}]

  # control, resets and test on the west edge
  set_io_pin_constraint -region left:* \
    -pin_names [port_names {^(apb_|scan_|test_mode$|core_rst_n$|rx_rst_n|tx_rst_n)}]

  # nothing on the east edge or over the keep-out
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 2 -exclude right:* -exclude top:$north_end-$width
}
