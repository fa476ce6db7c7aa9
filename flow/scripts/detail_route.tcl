source [file dirname [info script]]/session.tcl

read_libraries
read_db $out/7_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0

if {![grt::have_routes]} {
  error "detail_route: 7_grt.odb holds no global route"
}

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $out/8_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

# supply via stacks against the router's last markers
# The grid joins each M2 rail to every M5 strap that crosses it through a
# stack of V2, an M3 pad, V3, an M4 pad and V4. Where pins crowd an edge, the
# router's last markers can all be spacings or shorts between a signal's M3
# or M4 wire and such a pad, which the router cannot move. A level that sets
# ROUTE_PDN_TRIM removes the stacks of the marker's supply net that touch a
# marker on M3, M4 or their cuts; the rail stays fed by the stacks of the
# neighbouring straps and rails of the same net. Every other marker is kept
# and listed, and a line of the router's report that does not parse stops
# the stage.
proc stack_layers {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$sbox getTechLayer] getName]]
}

# a part of a stack: a V2, V3 or V4 cut, or an M3 or M4 pad
proc stack_part {sbox} {
  set layers [stack_layers $sbox]
  if {[$sbox isVia]} {
    return [expr {[lindex $layers 0] in {M2 M3 M4}}]
  }
  return [expr {[lindex $layers 0] in {M3 M4}}]
}

proc trim_supply_stacks {report trim_report} {
  set margin [um 0.1]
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
      error "detail_route: unparsed line in $report: $line"
    }
  }
  close $fh
  set out [open $trim_report w]
  puts $out "# supply via stacks removed against the router's markers ($report)"
  set trimmed 0
  set kept 0
  set removed 0
  foreach marker $markers {
    lassign $marker type srcs x1 y1 x2 y2 layer
    set supplies {}
    set others 0
    foreach src $srcs {
      if {[regexp {^net:(.+)$} $src -> name]} {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net isSpecial]} {
          lappend supplies $net
          continue
        }
      }
      incr others
    }
    if {[llength $supplies] != 1 || $others != 1 || $layer ni {M3 M4 V2 V3 V4}} {
      puts $out "kept: $type $srcs ($x1 $y1) ($x2 $y2) $layer"
      incr kept
      continue
    }
    set net [lindex $supplies 0]
    set bx1 [expr {[um $x1] - $margin}]
    set by1 [expr {[um $y1] - $margin}]
    set bx2 [expr {[um $x2] + $margin}]
    set by2 [expr {[um $y2] + $margin}]
    # stack centres whose M3 or M4 shapes touch the marker
    set centres {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![stack_part $sbox]} {
          continue
        }
        if {[$sbox xMax] < $bx1 || [$sbox xMin] > $bx2 || [$sbox yMax] < $by1 || [$sbox yMin] > $by2} {
          continue
        }
        lappend centres [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
    set centres [lsort -unique $centres]
    if {$centres eq {}} {
      puts $out "kept, no stack found: $type $srcs ($x1 $y1) ($x2 $y2) $layer"
      incr kept
      continue
    }
    foreach centre $centres {
      lassign $centre cx cy
      set doomed {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![stack_part $sbox]} {
            continue
          }
          if {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $cx) <= 2 && abs(([$sbox yMin] + [$sbox yMax]) / 2 - $cy) <= 2} {
            lappend doomed $sbox
          }
        }
      }
      foreach sbox $doomed {
        odb::dbSBox_destroy $sbox
        incr removed
      }
      puts $out [format "removed: %s stack at (%.3f %.3f), %d shapes, for %s %s on %s" \
        [$net getName] [microns $cx] [microns $cy] [llength $doomed] $type $srcs $layer]
    }
    incr trimmed
  }
  puts $out "markers [llength $markers] trimmed $trimmed kept $kept shapes_removed $removed"
  close $out
  puts "detail_route: [llength $markers] router markers, $trimmed cleared by removing $removed supply via shapes, $kept kept"
}

if {[info exists ::env(ROUTE_PDN_TRIM)] && $::env(ROUTE_PDN_TRIM)} {
  trim_supply_stacks $out/8_route_drc.rpt $out/8_route_pdn_trim.rpt
}

# antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing
# unless the rules are added.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments
}
check_antennas -report_file $out/8_route_antennas.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area
save_stage 8_route
