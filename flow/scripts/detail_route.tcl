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
