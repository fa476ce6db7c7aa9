source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/eco_edits.tcl

# Applies the edits that eco_buffers.tcl decided for each mode in
# ECO_BUFFER_MODES to the routed, swapped database, places the new cells
# with every other cell held, and routes the touched nets incrementally.

read_libraries
read_db $out/8_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

remove_fillers
global_route -start_incremental

foreach mode $::env(ECO_BUFFER_MODES) {
  set file $out/8_eco_buffers_$mode.tcl
  if {![file exists $file]} {
    error "eco_buffers_apply: no edits of mode $mode ($file)"
  }
  source $file
}
puts "eco_buffers_apply: [llength $::eco_new_insts] new or moved cells, [llength $::eco_touched_insts] cells swapped"

# Only the new cells move: every other placed cell is locked for the
# legalization and set back afterwards.
set held {}
set new_names {}
foreach inst $::eco_new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Instances named in ECO_RIPUP (one per line) had a pin without an access
# point in an earlier try of this session (DRT-1231): the incremental route
# found no access to a pin that the full route had reached, where the wires
# of the routed neighbours stand. The nets of every cell within 2 um of such
# an instance lose their wires and are routed again with the others.
if {[info exists ::env(ECO_RIPUP)] && [file exists $::env(ECO_RIPUP)]} {
  set channel [open $::env(ECO_RIPUP)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set margin [um 2.0]
  foreach name $names {
    set target [[block] findInst $name]
    if {$target eq "NULL"} {
      error "eco_buffers_apply: ECO_RIPUP names $name, which is not in the block"
    }
    set box [$target getBBox]
    set count 0
    foreach inst [[block] getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend ::eco_touched_nets $net
          incr count
        }
      }
    }
    puts "eco_buffers_apply: $count pins of the cells around $name routed again"
  }
}

# The nets that the new cells split lose their wires and are routed again.
set destroyed 0
foreach net [lsort -unique $::eco_touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_buffers_apply: wires of $destroyed nets destroyed"
global_route -end_incremental

set arguments [list -output_drc $out/8_eco_buffers_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "eco_buffers_apply: some nets are not routed"
}
report_design_area
save_stage 8_eco
