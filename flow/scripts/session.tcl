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

# Pins go to the edges that the level's config.mk names, as glob lists:
# PINS_<EDGE>_CENTRE within 4 um of the edge's middle, PINS_<EDGE>_LOW and
# PINS_<EDGE>_HIGH on the west or south half and the east or north half, and
# PINS_<EDGE> anywhere on it. A port takes the first group that matches, in
# that order.
proc pin_groups {} {
  set groups {}
  foreach edge {NORTH SOUTH WEST EAST} {
    foreach part {_CENTRE _LOW _HIGH {}} {
      if {[info exists ::env(PINS_$edge$part)]} {
        lappend groups [list [string tolower $edge] [string trimleft [string tolower $part] _] $::env(PINS_$edge$part)]
      }
    }
  }
  return [lsort -command {apply {{a b} {
    set rank {centre 0 low 1 high 1 {} 2}
    expr {[dict get $rank [lindex $a 1]] - [dict get $rank [lindex $b 1]]}
  }}} $groups]
}

proc place_ports {} {
  set die [[block] getDieArea]
  set edge_side {north top south bottom west left east right}
  set taken {}
  foreach group [pin_groups] {
    lassign $group edge part patterns
    set length [microns [expr {$edge in {north south} ? [$die dx] : [$die dy]}]]
    set middle [expr {$length / 2.0}]
    set span [dict get [list centre [list [expr {$middle - 4}] [expr {$middle + 4}]] \
      low [list 0 [expr {$middle - 4}]] high [list [expr {$middle + 4}] $length] {} {*}] $part]
    set names {}
    foreach name [port_names .] {
      if {[dict exists $taken $name]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          dict set taken $name 1
          break
        }
      }
    }
    if {[llength $names] == 0} {
      error "place_ports: no port left for PINS_[string toupper $edge][expr {$part ne {} ? "_[string toupper $part]" : ""}]"
    }
    set region [dict get $edge_side $edge]:[join $span -]
    set_io_pin_constraint -region $region -pin_names $names
  }
  set free {}
  foreach name [port_names .] {
    if {![dict exists $taken $name]} {
      lappend free $name
    }
  }
  if {[llength $free]} {
    error "place_ports: [llength $free] ports on no edge, first [lindex $free 0]"
  }

  # No pin stands where a macro lies against the core's edge, since the
  # macro blocks the layers below M5 between the pin and the logic.
  set core [[block] getCoreArea]
  set exclude {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set reach [um [expr {2 * $::macro_halo}]]
    set x1 [microns [expr {max(0, [$box xMin] - $reach)}]]
    set x2 [microns [expr {min([$die xMax], [$box xMax] + $reach)}]]
    set y1 [microns [expr {max(0, [$box yMin] - $reach)}]]
    set y2 [microns [expr {min([$die yMax], [$box yMax] + $reach)}]]
    if {[$core yMax] - [$box yMax] <= $reach} {
      lappend exclude -exclude top:$x1-$x2
    }
    if {[$box yMin] - [$core yMin] <= $reach} {
      lappend exclude -exclude bottom:$x1-$x2
    }
    if {[$core xMax] - [$box xMax] <= $reach} {
      lappend exclude -exclude right:$y1-$y2
    }
    if {[$box xMin] - [$core xMin] <= $reach} {
      lappend exclude -exclude left:$y1-$y2
    }
  }

  # every other track of each pin layer, clear of the corners
  place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
    -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance $::env(PIN_CORNER_CLEARANCE) {*}$exclude
}
