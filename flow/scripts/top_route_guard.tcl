# Global route of the top, judged by the router's layer table.
#
# The stage stops when the total overflow of the router's final layer table
# (the three-dimensional routes that the detailed router follows) is over
# GRT_OVERFLOW_LIMIT tracks, or when that table cannot be read. The
# two-dimensional congestion report is written too, and its sum printed, but
# it does not stop the stage: on d23e08c it gave 176 to 178 tracks of
# overflow in each of 18 gcells of one column at x = 348.8 um (3,002 tracks
# in all), first under a two-pin clock net and, with that net's driving
# buffer taken out and the design routed again, under no net at all, while
# the layer table showed 346 tracks and then none.
#
# The route is not timing-driven (-critical_nets_percentage 0). From the same
# 6_cts.odb of d23e08c with the same settings, the router's default share of
# critical nets gave that column and 346 tracks in the layer table, and a
# share of 0 gave no overflow in either. With the overflow, every
# incremental route of the resizer's repair ran the router's maze passes
# again: repair_design had not ended after 70 minutes. The worst paths are
# repaired after the route with its parasitics instead.

proc report_overflow_tracks {report} {
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {overflow:([0-9]+)} $line -> tracks]} {
        incr overflow $tracks
      }
    }
    close $channel
  }
  return $overflow
}

# total overflow of the last layer table in the router's output
proc table_overflow_tracks {label output} {
  set tables [regexp -all -inline -line \
    {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $output]
  if {$tables eq {}} {
    error "$label: no layer table with a total in the global router's output"
  }
  return [lindex $tables end]
}

proc global_route_checked {label report} {
  file delete $report
  utl::teeStringBegin
  set failed [catch {
    global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report \
      -allow_congestion -verbose -critical_nets_percentage 0
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$label: $message"
  }
  set overflow [table_overflow_tracks $label $output]
  puts "$label: $overflow tracks of overflow in the layer table, [report_overflow_tracks $report] in the congestion report"
  if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    error "$label: $overflow tracks of overflow"
  }
}
