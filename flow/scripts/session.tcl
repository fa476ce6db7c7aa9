set design $::env(DESIGN_NAME)
set out $::env(FLOW_OUT)
file mkdir $out

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc open_stage {name} {
  global out
  read_libraries
  read_db $out/$name.odb
  read_constraints
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

# macros go on a 2.16 um grid in y, which keeps their M4 pins on track and
# their edges on row boundaries, and on a 0.432 um grid in x (sites and M5)
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 2.0

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_macro_on_grid {inst x y orientation} {
  global macro_grid_x macro_grid_y
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [snap $x $macro_grid_x] [snap $y $macro_grid_y]]
  $inst setPlacementStatus FIRM
}

proc make_tracks_from_platform {} {
  source $::env(MAKE_TRACKS)
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc place_ports {} {
  global design
  set width [microns [[[block] getDieArea] dx]]
  set half [expr {$width / 2.0}]

  if {$design eq "lane_partition"} {

    # SerDes pins on the south edge, rx west and tx east of the lane clocks
    set_io_pin_constraint -region bottom:0-[expr {$half - 4}] -pin_names [port_names {^serdes_rx_data}]
    set_io_pin_constraint -region bottom:[expr {$half - 4}]-[expr {$half + 4}] -pin_names [port_names {^(rx|tx)_clk$}]
    set_io_pin_constraint -region bottom:[expr {$half + 4}]-$width -pin_names [port_names {^serdes_tx_data}]

    # core side on the north edge, core_clk at its centre
    set_io_pin_constraint -region top:[expr {$half - 1}]-[expr {$half + 1}] -pin_names {core_clk}
    set_io_pin_constraint -region top:* -pin_names [port_names {^(?!serdes_|rx_clk$|tx_clk$|core_clk$)}]

    place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

  } else {

    # SerDes pins straight below the partition pins that they feed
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
          error "place_ports: [$inst getName]/$pin does not reach exactly one port"
        }
        set box [lindex [$iterm getGeometries] 0]
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer -location [list $x 0] \
          -pin_size [list [microns [$box getDX]] [microns [$box getDX]]] -force_to_die_boundary
      }
    }

    # each transmit clock enters below the middle of its four partitions
    set north_end [expr {$width - $::env(KEEPOUT_SIZE) - 2}]
    set quarter [expr {$width / 4.0}]
    set_io_pin_constraint -region bottom:[expr {$quarter - 4}]-[expr {$quarter + 4}] -pin_names {tx_clk_a}
    set_io_pin_constraint -region bottom:[expr {3 * $quarter - 4}]-[expr {3 * $quarter + 4}] -pin_names {tx_clk_b}

    # framer pins on the north edge, client A west and B east, the counts
    # beside the mappers, and none over the keep-out
    set_io_pin_constraint -region top:[expr {$half - 1}]-[expr {$half + 1}] -pin_names {core_clk}
    set_io_pin_constraint -region top:[expr {$quarter - 15}]-[expr {$quarter + 15}] \
      -pin_names [port_names {^framer_(map|demap)_a_(count|row_start)}]
    set_io_pin_constraint -region top:[expr {3 * $quarter - 15}]-[expr {3 * $quarter + 15}] \
      -pin_names [port_names {^framer_(map|demap)_b_(count|row_start)}]
    set_io_pin_constraint -region top:2-[expr {$half - 2}] -pin_names [port_names {^framer_(map|demap)_a_(?!count|row_start)}]
    set_io_pin_constraint -region top:[expr {$half + 2}]-$north_end -pin_names [port_names {^framer_(map|demap)_b_(?!count|row_start)}]

    # control, resets and test on the west edge
    set_io_pin_constraint -region left:* -pin_names [port_names {^(apb_|scan_|test_mode$|core_rst_n$|rx_rst_n|tx_rst_n)}]

    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
  }
}
