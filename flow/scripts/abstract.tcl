source [file dirname [info script]]/session.tcl

# Each corner's view is written in a session of its own: with several
# corners loaded, every view would get the slow clock-to-output and hide hold
# misses at the top.
set corner $::env(VIEW_CORNER)

set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set stage $::env(VIEW_SOURCE)
read_db $out/$stage.odb
set tree [expr {[scan $stage %d] > 5}]

# functional mode, without driving cells, which the timing model would
# otherwise count into every arc
set ::env(SIGNOFF_MODE) func
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built $tree
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$tree} {

  # propagated clocks, with extracted parasitics once routed
  set_propagated_clock [all_clocks]
  if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    error "abstract: $stage has neither a SPEF nor a global route"
  }

} else {

  # ideal clocks
  # core_clk reaches every register straight from its port, so it is given a
  # root buffer in this session's copy, which is never written, and its pin
  # shows one buffer input as it will after the tree instead of about 3.8 pF.
  unset_propagated_clock [all_clocks]
  set location [[[block] findBTerm core_clk] getFirstPinLocation]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net core_clk -buffer_name core_clk_root \
    -location [list [microns [lindex $location 1]] [microns [lindex $location 2]]]
  estimate_parasitics -placement

}

set view_dir $out/$::env(VIEW_DIR)
file mkdir $view_dir
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# write_timing_model takes the clock tree path arcs from the arrivals through
# the unbuffered clock nets even for ideal clocks (7 to 9 ns on rx_clk), so
# they are set to zero until the views come from a database with a tree.
if {!$tree} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set pattern {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-+0-9.eE]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-+0-9.eE]+}
  set zeroed [regsub -all $pattern $text {\10\20} text]
  regsub {comment *: "";} $text {comment : "placed without a clock tree, ideal clocks";} text
  set clock_ports 0
  foreach clock [all_clocks] {
    incr clock_ports [llength [get_property $clock sources]]
  }
  if {$zeroed != 2 * $clock_ports} {
    error "abstract: zeroed $zeroed clock tree path arcs, expected [expr {2 * $clock_ports}]"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: $zeroed clock tree path arcs set to zero, ideal clocks"
}

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
