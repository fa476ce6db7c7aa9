# Global route of the top with a guard against looping non-default-rule nets.
#
# On d23e08c one two-pin clock net between two of the tree repair's long-wire
# buffers (net7777, wire7794 to wire7793, 74 um apart) carried the tree's
# double-spacing rule, and the global router left it with 176 to 178 tracks
# of overflow in each of 18 gcells of one column, 3,002 tracks in all, while
# the rest of the design had 2 tracks over. A route whose overflow is over
# GRT_OVERFLOW_LIMIT has the non-default rule taken off every net that
# carries one and that shares a gcell over by more than NDR_LOOP_TRACKS
# tracks; the design is then routed again. Without such a net, or still
# over the limit after the second route, the stage stops.

set ::ndr_loop_tracks 20

proc overflow_tracks {report} {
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

# nets with a non-default rule in gcells over by more than ndr_loop_tracks
proc ndr_loop_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  set sources {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs: (.*)$} $line -> list]} {
      # names keep their backslashes, so the line is split, not read as a list
      set sources [regexp -all -inline {\S+} $list]
    } elseif {[regexp {overflow:([0-9]+)} $line -> tracks]} {
      if {$tracks > $::ndr_loop_tracks} {
        foreach source $sources {
          if {[regsub {^net:} $source {} name]} {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
              error "ndr_loop_nets: net $name of $report not found"
            }
            if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $names $name] < 0} {
              lappend names $name
            }
          }
        }
      }
      set sources {}
    }
  }
  close $channel
  return $names
}

proc global_route_guarded {label report} {
  file delete $report
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report \
    -allow_congestion -verbose
  set overflow [overflow_tracks $report]
  puts "$label: $overflow tracks of overflow"
  if {$overflow <= $::env(GRT_OVERFLOW_LIMIT)} {
    return
  }
  set names [ndr_loop_nets $report]
  if {$names eq {}} {
    error "$label: $overflow tracks of overflow"
  }
  foreach name $names {
    [[ord::get_db_block] findNet $name] setNonDefaultRule NULL
  }
  puts "$label: non-default rule taken off [llength $names] nets over by more than $::ndr_loop_tracks tracks in a gcell: [join $names {, }]"
  file delete $report
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $report \
    -allow_congestion -verbose
  set overflow [overflow_tracks $report]
  puts "$label, routed again: $overflow tracks of overflow"
  if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    error "$label: $overflow tracks of overflow after the non-default rules were taken off"
  }
}
