source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/eco_edits.tcl

# Hold and clock-slew edits on the routed, swapped database for one mode
# (ECO_MODE), decided with extracted parasitics at the three sign-off
# corners and written to $out/8_eco_buffers_MODE.tcl for
# eco_buffers_apply.tcl. The edits of the modes named before it in
# ECO_BUFFER_MODES are applied first, so that each mode is judged with the
# earlier modes' cells in.
#
# Two kinds of miss are left after the threshold-voltage swaps:
# - hold at inputs whose only driver is already the slowest flavour, such as
#   the input ports that the shift mode times against the core tree's mean
#   arrival while the lane trees take scan_clk about 200 ps later. These get
#   delay cells in front of the failing endpoint.
# - clock pins over the slew limit behind leaf buffers of 50 flip-flops.
#   Those leaf buffers are split in two.
# Extraction drops the detailed router's patches from the wires in memory,
# so this session saves no database.

set mode $::env(ECO_MODE)
set ::env(SIGNOFF_MODE) $mode
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_keep [expr {[info exists ::env(ECO_SETUP_KEEP)] ? $::env(ECO_SETUP_KEEP) : 30.0}]
set slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 56.0}]
set delay_master [expr {[info exists ::env(ECO_DELAY_CELL)] ? $::env(ECO_DELAY_CELL) : "HB4xp67_ASAP7_75t_R"}]
set max_cells [expr {[info exists ::env(ECO_MAX_CHAIN)] ? $::env(ECO_MAX_CHAIN) : 6}]

# three corners, as sign-off times them
set corners {slow typical fast}
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach corner $corners {
  set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/8_eco.odb

# edits of the modes already decided
set earlier_modes [lrange $::env(ECO_BUFFER_MODES) 0 [expr {[lsearch -exact $::env(ECO_BUFFER_MODES) $mode] - 1}]]
if {[lsearch -exact $::env(ECO_BUFFER_MODES) $mode] < 0} {
  error "eco_buffers: mode $mode is not in ECO_BUFFER_MODES ($::env(ECO_BUFFER_MODES))"
}
foreach earlier $earlier_modes {
  set file $out/8_eco_buffers_$earlier.tcl
  if {![file exists $file]} {
    error "eco_buffers: no edits of mode $earlier ($file)"
  }
  source $file
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_gated_clk_checks_enabled 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/8_eco_buffers_$mode.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc ps {value} {
  return [sta::time_sta_ui $value]
}

proc hold_report {label} {
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst -
    if {[llength $paths] > 0} {
      set worst [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set setup [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set setup_worst [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}]
    puts [format "eco_buffers %s %s %-7s hold WNS %8s failing %5d, setup WNS %8s" \
      $::mode $label $corner $worst [llength $paths] $setup_worst]
  }
}

hold_report before
set written {}

# clock pins over the slew limit
# The leaf buffers were built for clusters of 50 flip-flops, and the wire
# to the far ones sets the slew there; a larger buffer took off too little.
# Each leaf buffer with a clock pin over the limit at any corner gets a copy
# beside the half of its loads farther from it, along the longer side of
# the loads' box, and the copy drives that half.
proc worst_clock_slew {} {
  set worst 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    if {$slew ne "" && $slew > $::slew_limit} {
      incr count
    }
  }
  return [format "worst clock pin slew %.1f ps, %d pins over %.1f ps" $worst $count $::slew_limit]
}
puts "eco_buffers: $mode before splitting, [worst_clock_slew]"
set split {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set leaf_net [$iterm getNet]
  set driver {}
  set loads {}
  foreach net_iterm [$leaf_net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
    } elseif {[$net_iterm isInputSignal]} {
      lappend loads $net_iterm
    }
  }
  if {$driver eq {} || [dict exists $split [$driver getName]]} {
    continue
  }
  dict set split [$driver getName] 1
  if {![string match BUFx* [[$driver getMaster] getName]] || [llength $loads] < 4} {
    puts "eco_buffers: [get_full_name $pin] at [format %.1f $slew] ps behind [$driver getName] ([[$driver getMaster] getName], [llength $loads] loads), not split"
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend keyed [list [expr {$axis == 0 ? [$box xMin] : [$box yMin]}] $load]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lrange $keyed 0 [expr {$half - 1}]]
  set second [lrange $keyed $half end]
  set driver_box [$driver getBBox]
  set driver_key [expr {$axis == 0 ? [$driver_box xMin] : [$driver_box yMin]}]
  set middle [lindex [lindex $keyed $half] 0]
  set moved [expr {$driver_key < $middle ? $second : $first}]
  set sum_x 0
  set sum_y 0
  set moved_loads {}
  foreach entry $moved {
    set load [lindex $entry 1]
    set box [[$load getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
    lappend moved_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
  }
  set x [expr {$sum_x / [llength $moved]}]
  set y [expr {$sum_y / [llength $moved]}]
  set clone_name eco_clock_[llength [[block] getInsts]]
  set line [list eco_split [$driver getName] $clone_name $x $y $moved_loads]
  {*}$line
  lappend written $line
  puts "eco_buffers: [get_full_name $pin] at [format %.1f $slew] ps, [$driver getName] split, $clone_name takes [llength $moved] of [llength $loads] loads"
}
puts "eco_buffers: $mode after splitting, [worst_clock_slew]"
hold_report "after leaf buffer splits"

# delay cells in front of endpoints under the hold margin
# Each round adds one cell in front of every endpoint still under the
# margin at any corner, where the endpoint keeps setup_keep ps of setup.
set refused {}
for {set round 0} {$round < $max_cells} {incr round} {
  set ends {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "input" || [dict exists $ends $name] || [dict exists $refused $name]} {
        continue
      }
      dict set ends $name $pin
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  set added 0
  dict for {name pin} $ends {
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $setup_keep} {
      puts "eco_buffers: $name keeps [format %.1f $setup] ps of setup, no delay cell"
      dict set refused $name 1
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "eco_buffers: $name is not an instance pin, no delay cell"
      dict set refused $name 1
      continue
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set index [llength [[block] getInsts]]
    set cell_name eco_hold_$index
    set line [list eco_insert $cell_name $delay_master $x $y [$net getName] [$inst getName] \
      [[$iterm getMTerm] getName] ${cell_name}_net]
    {*}$line
    lappend written $line
    incr added
  }
  puts "eco_buffers: $mode round $round, [dict size $ends] endpoints under the margin, $added delay cells"
  if {$added == 0} {
    break
  }
}
hold_report "after delay cells"


set channel [open $out/8_eco_buffers_$mode.tcl w]
puts $channel "# generated by flow/scripts/eco_buffers.tcl, mode $mode"
foreach line $written {
  puts $channel $line
}
close $channel
puts "eco_buffers: $mode, [llength $written] edits written"
