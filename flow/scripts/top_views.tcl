source [file dirname [info script]]/session.tcl

# Each corner's view is written in a session of its own, since with several
# corners loaded every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)

# cells, memories and the final partition's view of the same corner
set cells [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libraries [concat $::env($cells) \
  $::env(PROJECT_ROOT)/views/tpram_128x64.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PARTITION_VIEWS)/lane_partition_$corner.lib]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libraries {
  read_liberty $lib
}
read_db $out/9_final.odb

# functional mode with the routed parasitics, without driving cells
set ::env(SIGNOFF_MODE) func
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/9_final.spef

set view_dir $out/$::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# abstract, with the slow corner
if {$corner eq "slow"} {

  # The block leaves the keep-out empty below M8 for the process monitor and
  # its wires, so the obstructions of every layer but M8 and M9 are cut back
  # from it.
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set micron [[block] getDbUnitsPerMicron]
  set die [[block] getDieArea]
  set keepout $::env(KEEPOUT_SIZE)
  set keepout_x [expr {[$die xMax] / double($micron) - $keepout}]
  set keepout_y [expr {[$die yMax] / double($micron) - $keepout}]
  set channel [open $lef r]
  set text [read $channel]
  close $channel

  set lines {}
  set obstruction 0
  set layer {}
  set cut 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {[regexp {^\s*END\M} $line]} {
      set obstruction 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {$obstruction && $layer ni {M8 M9} && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} \
        $line -> indent x0 y0 x1 y1] && $x1 > $keepout_x && $y1 > $keepout_y} {
      if {$y0 < $keepout_y} {
        lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $keepout_y]
      }
      if {$x0 < $keepout_x} {
        lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {max($y0, $keepout_y)}] $keepout_x $y1]
      }
      incr cut
      continue
    }
    lappend lines $line
  }
  if {$cut == 0} {
    error "top_views: no obstruction reaches the keep-out"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  puts "top_views: $cut obstructions cut back from the keep-out"

}
