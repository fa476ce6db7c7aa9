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
read_db $out/$::env(VIEW_SOURCE).odb

# functional mode, without driving cells, which the timing model would
# otherwise count into every arc
set ::env(SIGNOFF_MODE) func
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $out/views
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
