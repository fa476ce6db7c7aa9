set check check_hierarchy_clocks
source [file dirname [info script]]/flat_load.tcl

set core_insertion 595.0
set core_skew 100.0
set core_ocv_share 35.0
set core_tree_share 20.0
set core_matching_share 30.0
set lane_insertion 350.0
set lane_skew 80.0

if {$mode ne "func"} {
  stop $check "the clock trees are judged in mode func"
}
if {$ideal_clocks} {
  stop $check "the clock trees cannot be judged with ideal clocks"
}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 tx_clk_a tx_clk_b} {
  if {[catch {get_clocks $clock} found] || ![llength $found]} {
    stop $check "clock $clock is not defined"
  }
}

# the level of a register by its name, "top" or a partition index
proc owner {name} {
  global partition_paths
  set index 0
  foreach partition $partition_paths {
    if {[string first "$partition/" $name] == 0} {
      return $index
    }
    incr index
  }
  return top
}

# register clock pins of one clock, memories left out
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in {tpram_128x64 fakeram7_64x256}} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# {name {late early pin}} of the clock at each sink
proc sink_arrivals {clock sinks} {
  set found {}
  foreach pin $sinks {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals $clock max] && [dict exists $arrivals $clock min]} {
      dict set found [get_full_name $pin] [list [dict get $arrivals $clock max] [dict get $arrivals $clock min] $pin]
    }
  }
  return $found
}

# latest late and earliest early arrival over a set of sinks
proc extremes {arrivals names} {
  set late ""
  set early ""
  foreach name $names {
    lassign [dict get $arrivals $name] max min
    if {$late eq "" || $max > [lindex $late 0]} {
      set late [list $max $name]
    }
    if {$early eq "" || $min < [lindex $early 0]} {
      set early [list $min $name]
    }
  }
  return [list $late $early]
}

# clock path pins from the source to a sink, on the late or early side
proc clock_path_pins {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> tag_clock] || $tag_clock ne $clock} {
      continue
    }
    set time [$path arrival]
    if {$best eq "" || ($side eq "max" ? $time > [lindex $best 0] : $time < [lindex $best 0])} {
      set best [list $time [lreverse [$path pins]]]
    }
  }
  $paths finish
  return [lindex $best 1]
}

# Skew with derates over a set of sinks: the latest late arrival less the
# earliest early one, less the derate on the clock path that the two share,
# which cannot be early and late at once.
proc derated_skew {clock arrivals names} {
  lassign [extremes $arrivals $names] late early
  set late_pins [clock_path_pins [lindex [dict get $arrivals [lindex $late 1]] 2] $clock max]
  set early_pins [clock_path_pins [lindex [dict get $arrivals [lindex $early 1]] 2] $clock min]
  set common ""
  foreach a $late_pins b $early_pins {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
      break
    }
    set common $a
  }
  set credit 0.0
  if {$common ne ""} {
    set shared [clock_arrivals $common]
    if {[dict exists $shared $clock max]} {
      set credit [expr {[dict get $shared $clock max] - [dict get $shared $clock min]}]
    }
  }
  return [list [expr {[lindex $late 0] - [lindex $early 0] - $credit}] [lindex $late 0] [lindex $early 0] $credit]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# late and early arrival at the first cell behind a partition pin
proc partition_pin_arrival {partition pin_name clock} {
  set late ""
  set early ""
  foreach load [pin_loads [get_pins $partition/$pin_name] $partition] {
    set arrivals [clock_arrivals $load]
    if {![dict exists $arrivals $clock max]} {
      continue
    }
    set max [dict get $arrivals $clock max]
    set min [dict get $arrivals $clock min]
    if {$late eq "" || $max > $late} {
      set late $max
    }
    if {$early eq "" || $min < $early} {
      set early $min
    }
  }
  return [list $late $early]
}

# sinks of each clock, by level
sta::worst_slack_cmd max
set sinks {}
set levels {}
set sink_pins {}
foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 tx_clk_a tx_clk_b} {
  set pins [clock_sinks $clock]
  dict set sinks $clock $pins
  foreach pin $pins {
    set name [get_full_name $pin]
    set level [owner $name]
    dict lappend levels $clock,$level $name
    dict lappend sink_pins $clock,$level $pin
  }
}
proc level_sinks {clock level} {
  global levels
  if {[dict exists $levels $clock,$level]} {
    return [dict get $levels $clock,$level]
  }
  return {}
}

# self-test: a 100 ps wire on every other net that clocks registers of
# partition 2, whatever the clock
if {[info exists ::env(FLAT_BREAK)]} {
  dict for {key names} $levels {
    lassign [split $key ,] clock level
    if {$level ne "2"} {
      continue
    }
    set nets {}
    foreach pin [dict get $sink_pins $key] {
      dict set nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    set arcs 0
    foreach {net sink} $nets {
      if {[incr count] % 2} {
        continue
      }
      set drivers {}
      set loads {}
      set connected [$sink connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_driver]} {
          lappend drivers $pin
        } elseif {[$pin is_leaf] && [$pin is_load]} {
          lappend loads $pin
        }
      }
      $connected finish
      foreach driver $drivers {
        foreach load $loads {
          set_assigned_delay -net -from $driver -to $load 100
          incr arcs
        }
      }
    }
    puts "self-test: 100 ps wires on [expr {$count / 2}] of $count $clock nets in [lindex $partition_paths 2], $arcs arcs"
  }
}

# arrivals with the 5% derates of sign-off
set derated {}
foreach clock [dict keys $sinks] {
  set arrivals [sink_arrivals $clock [dict get $sinks $clock]]
  set missing [expr {[llength [dict get $sinks $clock]] - [dict size $arrivals]}]
  if {$missing} {
    rule ${clock}_arrivals 0 "$missing registers of $clock have no clock arrival"
  }
  dict set derated $clock $arrivals
}
set core [dict get $derated core_clk]
set core_names [dict keys $core]
if {![llength $core_names]} {
  stop $check "core_clk reaches no register"
}

# core_clk insertion
lassign [extremes $core $core_names] late early
set measured 1
rule core_clk_insertion [expr {[lindex $late 0] <= $core_insertion}] \
  [format "%.1f ps at most from the core_clk pin (%s), earliest %.1f ps, %d registers, limit %.0f ps" \
    [lindex $late 0] [lindex $late 1] [lindex $early 0] [llength $core_names] $core_insertion]

# core_clk skew with derates
lassign [derated_skew core_clk $core $core_names] core_total total_late total_early core_credit

# lane clocks
# tx_clk_a and tx_clk_b are judged across their four partitions, and every
# lane clock from its partition's pin inside each partition.
foreach clock {tx_clk_a tx_clk_b} {
  set arrivals [dict get $derated $clock]
  set names [dict keys $arrivals]
  if {![llength $names]} {
    rule ${clock}_skew 0 "no register found"
    continue
  }
  lassign [derated_skew $clock $arrivals $names] skew late early credit
  rule ${clock}_skew [expr {$skew <= $lane_skew}] \
    [format "%.1f ps over %d registers in %d partitions (latest %.1f ps, earliest %.1f ps, shared path %.1f ps), limit %.0f ps" \
      $skew [llength $names] [llength [lsort -unique [lmap name $names {owner $name}]]] $late $early $credit $lane_skew]
}
set index 0
foreach partition $partition_paths {
  set transmit [expr {$index < 4 ? "tx_clk_a" : "tx_clk_b"}]
  foreach {clock pin_name} [list rx_clk$index rx_clk $transmit tx_clk] {
    set names [level_sinks $clock $index]
    set label [expr {$pin_name eq "rx_clk" ? "rx_clk$index" : "${transmit}_p$index"}]
    lassign [partition_pin_arrival $partition $pin_name $clock] pin_late pin_early
    if {![llength $names] || $pin_late eq ""} {
      rule ${label}_insertion 0 "[llength $names] registers, partition pin arrival '$pin_late'"
      continue
    }
    set arrivals [dict get $derated $clock]
    lassign [extremes $arrivals $names] late early
    set insertion [expr {[lindex $late 0] - $pin_late}]
    rule ${label}_insertion [expr {$insertion <= $lane_insertion}] \
      [format "%.1f ps at most from the partition pin (pin at %.1f ps), %d registers, limit %.0f ps" \
        $insertion $pin_late [llength $names] $lane_insertion]
    lassign [derated_skew $clock $arrivals $names] skew
    rule ${label}_skew [expr {$skew <= $lane_skew}] [format "%.1f ps, limit %.0f ps" $skew $lane_skew]
  }
  incr index
}

# core_clk without derates
# The spread without derates splits into the partition trees and the top's
# match of them and its own registers. The rest of the derated skew is the
# derate on the unshared clock paths.
unset_timing_derate
sta::worst_slack_cmd max
set nominal [sink_arrivals core_clk [dict get $sinks core_clk]]
set nominal_all {}
dict for {name times} $nominal {
  lappend nominal_all [lindex $times 0]
}
set nominal_spread [spread $nominal_all]
set centres {}
set pins {}
set index 0
foreach partition $partition_paths {
  set values [lmap name [level_sinks core_clk $index] {lindex [dict get $nominal $name] 0}]
  lassign [partition_pin_arrival $partition core_clk core_clk] pin_late
  if {![llength $values] || $pin_late eq ""} {
    rule core_clk_tree_p$index 0 "[llength $values] registers, partition pin arrival '$pin_late'"
    incr index
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  rule core_clk_tree_p$index [expr {$high - $low <= $core_tree_share}] \
    [format "%.1f ps of spread from the partition pin (pin at %.1f ps, registers at %.1f to %.1f ps), share %.0f ps" \
      [expr {$high - $low}] $pin_late [expr {$low - $pin_late}] [expr {$high - $pin_late}] $core_tree_share]
  lappend centres [expr {($low + $high) / 2}]
  lappend pins $pin_late
  incr index
}
set top_values [lmap name [level_sinks core_clk top] {lindex [dict get $nominal $name] 0}]
if {[llength $pins] == [llength $partition_paths] && [llength $top_values]} {
  set matching [spread [concat $centres $top_values]]
  rule core_clk_top_matching [expr {$matching <= $core_matching_share}] \
    [format "%.1f ps over the eight partition tree centres and %d top registers (partition pins spread %.1f ps, top registers %.1f ps), share %.0f ps" \
      $matching [llength $top_values] [spread $pins] [spread $top_values] $core_matching_share]
} else {
  rule core_clk_top_matching 0 "partition pins or top registers missing"
}
set ocv [expr {$core_total - $nominal_spread}]
rule core_clk_ocv [expr {$ocv <= $core_ocv_share}] \
  [format "%.1f ps of derate on the unshared paths (skew %.1f ps with derates, %.1f ps without, shared path %.1f ps), share %.0f ps" \
    $ocv $core_total $nominal_spread $core_credit $core_ocv_share]
rule core_clk_skew [expr {$core_total <= $core_skew}] \
  [format "%.1f ps with derates across partitions and top (latest %.1f ps, earliest %.1f ps), %.1f ps left of %.0f ps" \
    $core_total $total_late $total_early [expr {$core_skew - $core_total}] $core_skew]

finish $check
