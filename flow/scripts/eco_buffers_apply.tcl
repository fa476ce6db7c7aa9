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
