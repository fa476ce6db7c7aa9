source [file dirname [info script]]/session.tcl

# Route repair of the routed top (8_route.odb), written as 8_eco.odb.
# The detailed route ends with markers that its last passes no longer
# move: shorts, end-of-line and cut spacings in small clusters where pins
# crowd, and signal wires against the supply via stacks. Every signal net
# that a marker names, and every other signal net of a cell within
# ECO_ROUTE_MARGIN um (default 1) of a marker, loses its wires and is routed
# again, globally and then in detail, with all other wires in place. Clock
# nets keep their wires unless a marker names them, so that the tree's
# arrivals stay those of the route, and so do nets whose pins spread over
# more than ECO_ROUTE_NET_SPAN um (default 30) unless a marker names them.
# With ECO_ROUTE_REPAIR set, slew, capacitance and hold are repaired first
# (below), and the nets of the new and resized cells are routed with them.
#
# A missing report, a line of it that does not parse, or a marker that
# names a net which the block does not hold stops the stage. A route with no
# marker and no repair passes through unchanged, and the log says so.

set report $out/8_route_drc.rpt
set margin_um [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 1.0}]
set span_um [expr {[info exists ::env(ECO_ROUTE_NET_SPAN)] ? $::env(ECO_ROUTE_NET_SPAN) : 30.0}]

# the router's report: a type line, a sources line and a box line a marker
proc read_markers {report} {
  if {![file exists $report]} {
    error "top_eco_route: no marker report $report"
  }
  set markers {}
  set fh [open $report]
  set type {}
  set srcs {}
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set srcs [string trim $list]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $srcs $x1 $y1 $x2 $y2 $layer]
    } elseif {[string trim $line] ne {}} {
      close $fh
      error "top_eco_route: unparsed line in $report: $line"
    }
  }
  close $fh
  return $markers
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# longer side of the box of a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

set markers [read_markers $report]
puts "top_eco_route: [llength $markers] markers in $report"

set repair [expr {[info exists ::env(ECO_ROUTE_REPAIR)] && $::env(ECO_ROUTE_REPAIR)}]
if {$repair} {
  define_corners {*}$::env(CORNERS)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_libraries
}
# A try that stopped on a pin without an access point (ECO_RIPUP holds its
# instance, see retry_access.sh) resumes from the repaired and placed
# database that the first try saved before its detailed route, so that the
# repair is not made again.
set resume [expr {[info exists ::env(ECO_RIPUP)] && [file exists $::env(ECO_RIPUP)] &&
                  [file exists $out/8_eco_placed.odb]}]
if {$resume} {
  puts "top_eco_route: resumed from 8_eco_placed.odb"
  read_db $out/8_eco_placed.odb
} else {
  file delete -force $out/8_eco_placed.odb
  read_db $out/8_route.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0

if {[llength $markers] == 0 && !$repair && !$resume} {
  puts "top_eco_route: the route left no marker; 8_eco is the routed database unchanged"
  save_stage 8_eco
  exit
}

# With ECO_ROUTE_SWAPS_ONLY the session changes no database: it writes the
# swaps (8_eco_swaps.tcl), which top_eco_apply.tcl makes on the routed
# database in a session of its own. In this session the incremental global
# route marks the nets of every swapped cell for routing again, and 2,605
# of them lost their wires in a database saved from it. Without the
# incremental route open the swaps stop the session (a segmentation fault
# in grt::GlobalRouter::addDirtyNet).
set swaps_only [expr {[info exists ::env(ECO_ROUTE_SWAPS_ONLY)] && $::env(ECO_ROUTE_SWAPS_ONLY)}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set nets {}

# electrical and hold repair
# With ECO_ROUTE_REPAIR set, the routed top is timed at both corners with
# the parasitics that top_eco_extract.tcl wrote from the route, then
# repaired for slew, capacitance and hold. Only the new and resized cells
# move in legalization, and their nets are routed again with the others.
if {$repair && !$resume} {
  unset_dont_use [get_lib_cells */SDFH*]
  set_dont_touch [get_nets {serdes_rx_data* serdes_tx_data*}]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/8_route.spef
  }
  puts "top_eco_route: before repair, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  remove_fillers
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The scan enable and test mode nets keep their buffers and wires. Both
  # ports are held by case analysis in every sign-off mode, and their nets
  # reach a scan enable pin on most flip-flops, so that routed again they
  # need access to thousands of pins among routed neighbours.
  set held_nets {}
  foreach port {scan_en test_mode} {
    set front [list [[[block] findBTerm $port] getNet]]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $held_nets [$net getName]]} {
          continue
        }
        dict set held_nets [$net getName] 1
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  set_dont_touch [get_nets -quiet [dict keys $held_nets]]
  puts "top_eco_route: [dict size $held_nets] scan enable and test mode nets held"
  if {!$swaps_only} {
    repair_design -slew_margin 20 -cap_margin 10
    puts "top_eco_route: after repair_design, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
  }
  # With ECO_ROUTE_SETUP set, setup is repaired on the route's parasitics
  # too, before hold, by threshold-voltage swaps alone. A swap keeps the
  # cell's footprint and pins, so its nets keep their wires. scan_en and
  # test_mode are held by case analysis in both sign-off modes, so the setup
  # of their own paths is left out of this repair (in the flow's mode
  # scan_en reaches its flip-flops through a string of slew buffers, over
  # 9 ns from the port).
  if {[info exists ::env(ECO_ROUTE_SETUP)] && $::env(ECO_ROUTE_SETUP)} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    # the hold buffers stay as they are: a swap to a plain buffer of the
    # same size would undo their delay and move their input pin
    set hold_cells {}
    foreach inst [[block] getInsts] {
      if {[string match HB* [[$inst getMaster] getName]]} {
        lappend hold_cells [get_cells [$inst getName]]
      }
    }
    puts "top_eco_route: [llength $hold_cells] hold buffers kept"
    set_dont_touch $hold_cells
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    unset_dont_touch $hold_cells
    puts "top_eco_route: after setup repair"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }

  # ECO_ROUTE_SWAPS_ONLY keeps every wire: threshold-voltage swaps are the
  # whole change, and the route's markers stay as they are. With
  # ECO_ROUTE_SWAP_HOLD set, hold is then repaired by swapping one cell on
  # each failing path, nearest its endpoint, to a slower flavour where its
  # output keeps ECO_SETUP_KEEP ps (default 30) of setup slack, and slew by
  # swapping each driver of a pin over the limit to a faster one where it
  # keeps ECO_HOLD_KEEP ps (default 10) of hold slack, as the partition's
  # ECO does. The top leaves it off: after those swaps the timer of this
  # session, which read the parasitics from the SPEF, printed -5,351.8 ps of
  # setup for a database that timed at -100.1 ps read back, so its rounds
  # would choose on figures that are not right.
  if {$swaps_only} {
    proc swap_master {master direction} {
      set steps [dict get {slower {_SL _L _L _R} faster {_R _L _L _SL}} $direction]
      foreach {from to} $steps {
        if {[string match *_ASAP7_75t$from $master]} {
          return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
        }
      }
      return NULL
    }
    proc hold_worst {} {
      return [sta::time_sta_ui [sta::worst_slack_cmd min]]
    }
    set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 30.0}]
    set hold_keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 10.0}]
    set hold_before [hold_worst]
    set swap_hold [expr {[info exists ::env(ECO_ROUTE_SWAP_HOLD)] && $::env(ECO_ROUTE_SWAP_HOLD)}]
    for {set round 0} {$swap_hold && $round < 8 && [hold_worst] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
      # drivers of each failing path, listed before any cell changes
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
      set changes {}
      foreach drivers $path_drivers {
        foreach pin $drivers {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[dict exists $changes [$inst getName]]} {
            break
          }
          if {[$inst isDoNotTouch]} {
            continue
          }
          set master [swap_master [[$inst getMaster] getName] slower]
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
      }
      puts [format "top_eco_route: hold round %d, %d paths under the margin, %d cells swapped, hold %.1f ps" \
        $round [llength $paths] [dict size $changes] [hold_worst]]
      if {[dict size $changes] == 0} {
        break
      }
    }
    puts [format "top_eco_route: hold %.1f ps before the hold swaps, %.1f ps after" $hold_before [hold_worst]]

    # slew, drivers of the pins over the limit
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
          error "top_eco_route: unparsed slew report line: $line"
        }
        lappend pins $pin
      }
      return $pins
    }
    for {set round 0} {$swap_hold && $round < 2} {incr round} {
      set violators [slew_violators]
      set changes {}
      foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {[dict exists $changes [$inst getName]] || [$inst isDoNotTouch]} {
            continue
          }
          set master [swap_master [[$inst getMaster] getName] faster]
          if {$master eq "NULL"} {
            continue
          }
          set hold [get_property $driver slack_min]
          if {$hold ne "INF" && $hold < $hold_keep} {
            continue
          }
          dict set changes [$inst getName] [list $inst $master]
        }
      }
      puts "top_eco_route: slew round $round, [llength $violators] pins over the limit, [dict size $changes] drivers swapped to a faster flavour"
      if {[dict size $changes] == 0} {
        break
      }
      dict for {name change} $changes {
        lassign $change inst master
        $inst swapMaster $master
      }
    }
    puts "top_eco_route: [llength [slew_violators]] pins over the slew limit after the swaps"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    set swapped 0
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name]} {
        error "top_eco_route: $name is new, although only swaps were asked for"
      }
      if {[dict get $masters $name] ne $master} {
        if {[regsub {_(L|R|SL)$} [dict get $masters $name] {}] ne [regsub {_(L|R|SL)$} $master {}]} {
          error "top_eco_route: $name went from [dict get $masters $name] to $master, not a threshold-voltage swap"
        }
        incr swapped
      }
    }
    set channel [open $out/8_eco_swaps.tcl w]
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $channel [list swap_master $name [[$inst getMaster] getName]]
      }
    }
    close $channel
    puts "top_eco_route: $swapped threshold-voltage swaps written to 8_eco_swaps.tcl"
    exit
  }
  unset_dont_use [get_lib_cells */HB*xp67*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2
  set_dont_use [get_lib_cells */HB*xp67*]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set changed {}
  set added {}
  set held {}
  # a threshold-voltage swap (the same name but for its _L, _R or _SL
  # suffix) keeps its place and wires
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      lappend added $inst
    } elseif {[dict get $masters $name] ne $master &&
              [regsub {_(L|R|SL)$} [dict get $masters $name] {}] ne [regsub {_(L|R|SL)$} $master {}]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      if {[dict get $masters $name] ne $master} {
        incr swapped
      }
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A new cell keeps one site clear on either side, so that it cannot stand
  # against a routed neighbour's pin and take that pin's access points
  # (DRT-1231 stopped both incremental routes of the 2200c8a copy).
  set added_cells {}
  foreach inst $added {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell ne {}} {
      lappend added_cells $cell
    }
  }
  puts "top_eco_route: [llength $added_cells] of [llength $added] new cells padded by one site on either side"
  if {[llength $added_cells] > 0} {
    set_placement_padding -instances $added_cells -left 1 -right 1
  }
  detailed_placement
  if {[llength $added_cells] > 0} {
    set_placement_padding -instances $added_cells -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "top_eco_route: [llength $changed] new or resized cells, [dict size $nets] of their nets routed again; $swapped threshold-voltage swaps keep their wires"
}

set margin [um $margin_um]
set span [um $span_um]
set named 0
set near 0
set wide {}
foreach marker [expr {$resume ? {} : $markers}] {
  lassign $marker type srcs x1 y1 x2 y2 layer
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    if {$name in {VDD VSS}} {
      continue
    }
    # bus bits: the report escapes their brackets; the block holds either form
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    set net [[block] findNet $plain]
    if {$net eq "NULL"} {
      set net [[block] findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]]
    }
    if {$net eq "NULL"} {
      error "top_eco_route: the marker's net $name is not in the block"
    }
    if {[signal_net $net]} {
      dict set nets [$net getName] $net
      incr named
    }
  }
  set xl [expr {[um $x1] - $margin}]
  set yl [expr {[um $y1] - $margin}]
  set xh [expr {[um $x2] + $margin}]
  set yh [expr {[um $y2] + $margin}]
  foreach inst [[block] getInsts] {
    set bb [$inst getBBox]
    if {[$bb xMax] < $xl || [$bb xMin] > $xh || [$bb yMax] < $yl || [$bb yMin] > $yh} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![signal_net $net] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      # A net that runs far from the marker, such as a scan enable, keeps
      # its wires: routed again, it needs access to every one of its pins,
      # and pins far from the marker then found none beside the wires of
      # their neighbours (DRT-1231 in two tries on the 2200c8a route).
      if {[net_span $net] > $span} {
        dict set wide [$net getName] 1
        continue
      }
      dict set nets [$net getName] $net
      incr near
    }
  }
}
puts "top_eco_route: $named net names on markers, $near pins of cells within $margin_um um, [dict size $nets] nets; [dict size $wide] nets of those cells over $span_um um kept"

# Instances named in ECO_RIPUP (one per line) had a pin without an access
# point in an earlier try (DRT-1231, see retry_access.sh): every net of such
# an instance is routed again, wide ones too, since a pin's own net left in
# place stopped the route at the same pin again, and so are the nets of
# every cell within 2 um of it, bar wide ones.
if {[info exists ::env(ECO_RIPUP)] && [file exists $::env(ECO_RIPUP)]} {
  set channel [open $::env(ECO_RIPUP)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set ripup_margin [um 2.0]
  foreach name $names {
    set target [[block] findInst $name]
    if {$target eq "NULL"} {
      set target [[block] findInst [string map [list "\\\[" "\[" "\\\]" "\]"] $name]]
    }
    if {$target eq "NULL"} {
      error "top_eco_route: ECO_RIPUP names $name, which is not in the block"
    }
    set box [$target getBBox]
    set count 0
    foreach iterm [$target getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
        incr count
      }
    }
    foreach inst [[block] getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $ripup_margin || [$other xMin] > [$box xMax] + $ripup_margin ||
          [$other yMax] < [$box yMin] - $ripup_margin || [$other yMin] > [$box yMax] + $ripup_margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net] && [net_span $net] <= $span} {
          dict set nets [$net getName] $net
          incr count
        }
      }
    }
    puts "top_eco_route: $count pins of the cells around $name routed again"
  }
}

set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "top_eco_route: wires of $destroyed nets destroyed"
# The incremental global route runs at most ECO_ROUTE_CONGESTION_ITERATIONS
# (default 10) rounds against congestion and leaves what is over to the
# detailed router. With the 50 rounds of the default, the repair of the
# de01cf7 route, which routes 7,644 nets again, most of them in the marker
# window above partition 3, was still in its maze routing after 35 minutes.
set congestion_iterations [expr {[info exists ::env(ECO_ROUTE_CONGESTION_ITERATIONS)] ?
                                 $::env(ECO_ROUTE_CONGESTION_ITERATIONS) : 10}]
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion
if {!$resume} {
  save_stage 8_eco_placed
}

file delete -force $out/8_eco_drc.rpt
set arguments [list -output_drc $out/8_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

if {$repair} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
if {![design_is_routed]} {
  error "top_eco_route: some nets are not routed"
}
set left [read_markers $out/8_eco_drc.rpt]
puts "top_eco_route: [llength $markers] markers before, [llength $left] after"
save_stage 8_eco
