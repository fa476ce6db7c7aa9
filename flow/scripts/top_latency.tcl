# core_clk latency of the partitions, from the min and max clock tree path
# arcs on core_clk in the slow partition view
proc partition_view_latency {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *lane_partition_slow.lib $lib]} {
      set channel [open $lib r]
      set text [read $channel]
      close $channel
      set start [string first {pin("core_clk")} $text]
      set end [string first {pin(} $text [expr {$start + 1}]]
      set pin_text [string range $text $start $end]
      set latency {}
      foreach type {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $type]
        if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
          error "partition_view_latency: no $type clock tree path arc on core_clk in $lib"
        }
        lappend latency $value
      }
      return $latency
    }
  }
  error "partition_view_latency: no slow partition view in SLOW_LIB_FILES"
}

proc partition_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lane_partition" *]] {
    if {[string match */core_clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 8} {
    error "partition_clock_pins: [llength $pins] partition core_clk pins found, not 8"
  }
  return $pins
}

# With ideal clocks the top would time the partitions' registers late by
# their own tree, which the partition views carry in every arc. The top's
# tree clocks the partition pins that much ahead of its own registers, so
# until it is built the pins are given the opposite latency.
proc set_partition_latency {} {
  lassign [partition_view_latency] early late
  set latency [expr {-($early + $late) / 2.0}]
  set_clock_latency $latency [partition_clock_pins]
  puts [format "partition core_clk pins at %.1f ps with ideal clocks" $latency]
}
