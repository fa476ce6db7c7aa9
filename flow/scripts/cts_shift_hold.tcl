source [file dirname [info script]]/session.tcl

# In shift the lane trees take scan_clk through the test clock muxes, about
# 200 ps after the core tree, whose mean arrival the shift port budgets count
# from. The flow mode times those inputs only against core_clk, whose paths
# into the lane domains are crossings without a hold check, so their hold is
# repaired here with the shift mode of the SDC.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1

# slow and fast corners
define_corners {*}$::env(CORNERS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $out/6_cts.odb
read_constraints
unset_dont_use [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_summary {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
    set worst -
    if {[llength $paths] > 0} {
      set worst [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts [format "%s %-5s shift hold WNS %8s failing %6d" $label $corner $worst [llength $paths]]
  }
}

hold_summary before

# shift hold, both corners
set inst_count [llength [[block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
puts "shift hold repair cells [expr {[llength [[block] getInsts]] - $inst_count}]"

# legalize and connect
detailed_placement
check_placement -verbose
global_connect
save_stage 6_cts

estimate_parasitics -placement
hold_summary after
