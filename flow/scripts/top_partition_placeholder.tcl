# A stand-in abstract of lane_partition until its flow has views. The arcs
# are rough figures for registered ports behind a 150 ps clock tree, so any
# timing that rests on them is an estimate.
set root [file normalize [file dirname [info script]]/../..]
set out [lindex $argv 0]
file mkdir $out

set width 95.472
set height 168.75

# ports
set ports {}
set source [open $root/rtl/partition/lane_partition.sv]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\);} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports [list $name $direction 1]
    } else {
      lappend ports [list $name $direction [expr {$msb - $lsb + 1}]]
    }
  }
}
close $source

proc bits {port} {
  lassign $port name direction size
  if {$size == 1} {
    return [list $name]
  }
  set names {}
  for {set i 0} {$i < $size} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pin sides
set south_west {}
set south_middle {}
set south_east {}
set north {}
foreach port $ports {
  set name [lindex $port 0]
  switch -- $name {
    serdes_rx_data { lappend south_west {*}[bits $port] }
    rx_clk - tx_clk { lappend south_middle $name }
    serdes_tx_data { lappend south_east {*}[bits $port] }
    default { lappend north {*}[bits $port] }
  }
}

# Pins alternate between M3 and M5 and are snapped to every other track of
# their layer, 2 um clear of each corner.
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set depth 0.3

proc spread {names x0 x1 y} {
  global tracks depth
  set shapes {}
  set count [llength $names]
  set step [expr {($x1 - $x0) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lassign [dict get $tracks $layer] offset pitch wire
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [expr {$offset + 2 * $pitch * round(($x - $offset) / (2 * $pitch))}]
    set y0 [expr {$y == 0 ? 0.0 : $y - $depth}]
    lappend shapes [list $name $layer [expr {$x - $wire / 2}] $y0 [expr {$x + $wire / 2}] [expr {$y0 + $depth}]]
    incr index
  }
  return $shapes
}

set half [expr {$width / 2}]
set shapes [concat \
  [spread $south_west 2.0 [expr {$half - 2.0}] 0] \
  [spread $south_middle [expr {$half - 2.0}] [expr {$half + 2.0}] 0] \
  [spread $south_east [expr {$half + 2.0}] [expr {$width - 2.0}] 0]]

# core_clk at the centre of the north edge, the rest on either side of it
set north [lsearch -all -inline -not -exact $north core_clk]
set split [expr {[llength $north] / 2}]
lappend shapes {*}[spread [lrange $north 0 [expr {$split - 1}]] 2.0 [expr {$half - 1.0}] $height]
lappend shapes {*}[spread {core_clk} [expr {$half - 1.0}] [expr {$half + 1.0}] $height]
lappend shapes {*}[spread [lrange $north $split end] [expr {$half + 1.0}] [expr {$width - 2.0}] $height]

set direction_of {}
foreach port $ports {
  foreach bit [bits $port] {
    dict set direction_of $bit [lindex $port 1]
  }
}

# LEF
set lef [open $out/lane_partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO lane_partition\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN lane_partition 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"
foreach shape $shapes {
  lassign $shape name layer x0 y0 x1 y1
  set use [expr {$name in {core_clk rx_clk tx_clk scan_clk} ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper [dict get $direction_of $name]] ;\n    USE $use ;"
  puts $lef [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s" $layer $x0 $y0 $x1 $y1 $name]
}

# supply pins as M6 straps, as in the partition's grid
foreach {net use first} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y [expr {$first + 1.08}]} {$y + 0.288 < $height - 1.08} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 1.080 %.3f %.3f %.3f ;" $y [expr {$width - 1.08}] [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef "  END\nEND lane_partition\n\nEND LIBRARY"
close $lef

# Liberty at the slow corner
set core_inputs {rx_pop tx_valid tx_marker tx_block}
set core_outputs {rx_block_lock rx_lane_locked rx_lane_id rx_head_valid rx_head_more rx_head_data rx_head_marker
  rx_head_stamp rx_head_position tx_ready tx_fill tx_depart_strobe tx_depart_lane tx_depart_index tx_depart_time}

proc arc_table {value} {
  return "values(\"$value, $value\", \"$value, $value\") ;"
}

set lib [open $out/lane_partition_slow.lib w]
puts $lib "library (lane_partition_slow) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  default_max_transition : 320 ;
  lu_table_template (arc) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 (\"10, 100\") ;
    index_2 (\"1, 20\") ;
  }
  lu_table_template (check) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 (\"10, 100\") ;
    index_2 (\"10, 100\") ;
  }
  cell (lane_partition) {
    area : [expr {$width * $height}] ;
    dont_use : true ;
    dont_touch : true ;"
foreach port $ports {
  lassign $port name direction size
  set clock ""
  if {$name in $core_inputs || $name in $core_outputs} {
    set clock core_clk
  } elseif {$name in {serdes_rx_data time_gray rx_rst_n}} {
    set clock rx_clk
  } elseif {$name in {serdes_tx_data tx_rst_n}} {
    set clock tx_clk
  } elseif {$name eq "core_rst_n"} {
    set clock core_clk
  }
  set checks {setup_rising hold_rising}
  if {[string match *rst_n $name]} {
    set checks {recovery_rising removal_rising}
  }
  if {$size > 1} {
    puts $lib "    type (${name}_bus) {\n      base_type : array ;\n      data_type : bit ;\n      bit_width : $size ;"
    puts $lib "      bit_from : [expr {$size - 1}] ;\n      bit_to : 0 ;\n      downto : true ;\n    }"
    puts $lib "    bus ($name) \{\n      bus_type : ${name}_bus ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  puts $lib "      direction : $direction ;"
  if {$name in {core_clk rx_clk tx_clk scan_clk}} {
    puts $lib "      clock : true ;\n      capacitance : 2.0 ;"
  } elseif {$direction eq "input"} {
    puts $lib "      capacitance : 1.0 ;"
  } else {
    puts $lib "      max_capacitance : 60 ;"
  }
  if {$clock ne "" && $direction eq "input"} {
    foreach check $checks value {60 0} {
      puts $lib "      timing () {\n        related_pin : \"$clock\" ;\n        timing_type : $check ;"
      puts $lib "        rise_constraint (check) { [arc_table $value] }\n        fall_constraint (check) { [arc_table $value] }\n      }"
    }
  } elseif {$clock ne ""} {
    puts $lib "      timing () {\n        related_pin : \"$clock\" ;\n        timing_type : rising_edge ;"
    puts $lib "        cell_rise (arc) { [arc_table 250] }\n        cell_fall (arc) { [arc_table 250] }"
    puts $lib "        rise_transition (arc) { [arc_table 30] }\n        fall_transition (arc) { [arc_table 30] }\n      }"
  }
  puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib
puts "placeholder: [llength $shapes] pins, $width x $height um, in $out"
