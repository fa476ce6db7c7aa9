source [file dirname [info script]]/session.tcl

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
# ECO_SOURCE names the routed database (8_route, or 8_eco for a round after
# the delay cells) and ECO_SWAPS the file that the swaps are written to.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
set swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "8_eco_swaps"}]
read_db $out/$source.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0
if {[llength [get_nets -quiet {serdes_rx_data* serdes_tx_data*}]] > 0 && [[block] getName] eq "marlin_xc"} {
  set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${swaps}_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc hold_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set hold_before [hold_worst]

# hold repair on the routed database
# The wires leave a few hundred fast-corner hold misses of up to a dozen ps,
# mostly on scan shift paths. Buffers inserted here and routed incrementally
# made the detailed router take up every net again (1.8 million violations
# in its first pass), so the cells on the failing paths are swapped to a
# slower threshold voltage instead. The kit's flavours of a cell have the
# same outline and pins, so no wire changes. A cell is swapped only where its
# output keeps at least ECO_SETUP_KEEP ps of setup slack.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 30.0}]
set swapped {}

proc slower_master {master} {
  global slower
  foreach {from to} $slower {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 8}]
for {set round 0} {$round < $rounds && [hold_worst] < $::env(HOLD_SLACK_MARGIN)} {incr round} {

  # The drivers on each failing path are listed before any cell changes,
  # because a swap frees the timing paths that are still being read.
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN)]
  set path_drivers {}
  foreach path $paths {
    set drivers {}
    foreach point [lrange [lreverse [get_property $path points]] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    lappend path_drivers $drivers
  }
  set path_count [llength $paths]

  # one swap on each path, nearest the endpoint
  set changes {}
  foreach drivers $path_drivers {
    foreach pin $drivers {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $changes [$inst getName]]} {
        break
      }
      set master [slower_master [[$inst getMaster] getName]]
      if {$master eq "NULL"} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_keep} {
        continue
      }
      dict set changes [$inst getName] [list $inst $master]
      break
    }
  }
  dict for {name change} $changes {
    lassign $change inst master
    $inst swapMaster $master
    dict set swapped $name [$master getName]
  }
  puts [format "eco: round %d, %d paths under the margin, %d cells swapped, hold %.1f ps" \
    $round $path_count [dict size $changes] [hold_worst]]
  if {[dict size $changes] == 0} {
    break
  }
}
puts "eco: [dict size $swapped] cells swapped to a slower threshold voltage"

# slew
# A weak driver of a long net can stay over the SDC's 320 ps transition
# limit after the flow's repair: on the routed partition, a BUFx2 in LVT
# drove 36 fF of wire to loads 150 um away (later a delay cell and a
# synchroniser), 341 ps at SS. The driver of each pin over the
# limit is swapped to a faster threshold voltage, which keeps its outline and
# pins, where its output keeps ECO_HOLD_KEEP ps of hold slack. A driver fed
# by a port that both sign-off modes hold constant (test_mode and scan_en,
# under case analysis) has no hold path there; this flow's own mode times
# those ports against scan_clk and gives them meaningless hold slacks, so
# the hold test is left out for it.
set static_ports [expr {[info exists ::env(ECO_STATIC_PORTS)] ? $::env(ECO_STATIC_PORTS) : {test_mode scan_en}}]

proc fed_by_static_port {inst} {
  global static_ports
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] in $static_ports} {
        return 1
      }
    }
  }
  return 0
}

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set hold_keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 10.0}]

proc faster_master {master} {
  global faster
  foreach {from to} $faster {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

# pins over their slew limit, read from the report; a violator line that
# does not parse stops the stage
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "eco: unparsed slew report line: $line"
    }
    lappend pins $pin
  }
  return $pins
}

for {set round 0} {$round < 2} {incr round} {
  set violators [slew_violators]
  set changes {}
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: $name is a port, no swap"
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $changes [$inst getName]]} {
        continue
      }
      set master [faster_master [[$inst getMaster] getName]]
      if {$master eq "NULL"} {
        puts "eco: [$inst getName] has no faster flavour"
        continue
      }
      set hold [get_property $driver slack_min]
      if {![fed_by_static_port $inst] && $hold ne "INF" && $hold < $hold_keep} {
        puts "eco: [$inst getName] keeps [format %.1f $hold] ps of hold, no swap"
        continue
      }
      dict set changes [$inst getName] [list $inst $master]
    }
  }
  puts "eco: slew round $round, [llength $violators] pins over the limit, [dict size $changes] drivers swapped to a faster threshold voltage"
  if {[dict size $changes] == 0} {
    break
  }
  dict for {name change} $changes {
    lassign $change inst master
    $inst swapMaster $master
    dict set swapped $name [$master getName]
  }
}
puts "eco: [llength [slew_violators]] pins over the slew limit after the swaps"
check_placement -verbose
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}

# Extraction rebuilt the wires in this session without the detailed router's
# patches, which left M2 ends short of their vias in the GDS. The swaps are
# written out here and applied to the routed database in a session of its
# own (eco_apply.tcl).
set channel [open $out/$swaps.tcl w]
dict for {name master} $swapped {
  puts $channel [list swap_master $name $master]
}
close $channel

# timing after the repair
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts [format "eco: hold %.1f ps before, %.1f ps after" $hold_before [hold_worst]]
