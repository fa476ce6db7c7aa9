# Balance of the partitions' registers against the top's on core_clk.
#
# The partition pins should see the median of the top registers' arrivals
# less the middle of the partition's own latency from its slow view. The
# median, not the middle of the range: at global route on fad0376, 21,200 of
# the top's 22,510 register clock pins came between 560 and 600 ps and some
# 70 behind a few wide leaf clusters up to 743 ps, so the middle of the range
# sat 65 ps after the bulk, and balancing it took buffers off the register
# tree that setup from the partitions into the top needed. A chain
# of delay buffers (clkbuf_partition_delay_*) stands in front of the root of
# whichever tree is early: the partition tree's root clkbuf_partition_root or
# the register tree's root on the core clock net clk. balance_partition_tree
# adds buffers to the chain in front of the early tree, and takes them off
# the other tree's chain first. It is run after the tree with placement
# parasitics (top_cts_repair.tcl) and again at global route with the routed
# parasitics (top_global_route.tcl), since the routed partition trunk is
# slower than its placement estimate: on the four-pass top the pins came at
# 437 to 548 ps against 390 ps after the tree.
# Needs top_latency.tcl (partition_view_latency, partition_clock_pins) and
# test_mode held at 0 by the caller, so that only core_clk arrives.

# earliest, latest and median arrival over the pins
proc balance_arrival_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {$arrivals eq {}} {
    error "balance_arrival_spread: no pins"
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {$count % 2} {
    set median [lindex $arrivals [expr {$count / 2}]]
  } else {
    set median [expr {([lindex $arrivals [expr {$count / 2 - 1}]] + [lindex $arrivals [expr {$count / 2}]]) / 2.0}]
  }
  return [list [lindex $arrivals 0] [lindex $arrivals end] $median]
}

proc balance_core_clock_arrivals {} {
  set registers {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match g_partition* [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  return [list [balance_arrival_spread $registers] [balance_arrival_spread [partition_clock_pins]]]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The root of the register tree and of the partition tree, each below its
# delay chain: the first cell on the core clock net clk that is not a delay
# buffer, followed down through the chain.
proc balance_tree_root {which} {
  set core_net [[block] findNet clk]
  if {$core_net eq "NULL"} {
    error "balance_tree_root: no core clock net clk"
  }
  set partition_root [[block] findInst clkbuf_partition_root]
  if {$partition_root eq "NULL"} {
    error "balance_tree_root: no clkbuf_partition_root"
  }
  if {$which eq "partition"} {
    return $partition_root
  }
  foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] eq "clkbuf_partition_root"} {
      continue
    }
    for {set depth 0} {$depth < 64} {incr depth} {
      if {![string match clkbuf_partition_delay_* [$inst getName]]} {
        break
      }
      set output [[$inst findITerm Y] getNet]
      set next {}
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal]} {
          set next [$sink getInst]
        }
      }
      set inst $next
    }
    if {$inst ne {} && [$inst getName] ne "clkbuf_partition_root" && [string match clkbuf_* [$inst getName]]} {
      return $inst
    }
  }
  error "balance_tree_root: no register tree root on clk"
}

# delay buffers directly in front of a root, nearest first
proc balance_chain {root} {
  set chain {}
  set inst $root
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [balance_driver [[$inst findITerm A] getNet]]
    if {$driver eq {} || ![string match clkbuf_partition_delay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc balance_add_delay {root count} {
  set location [$root getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set input [$root findITerm A]
    set source [$input getNet]
    set index [llength [[block] getInsts]]
    while {[[block] findInst clkbuf_partition_delay_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clkbuf_partition_delay_$index]
    set net [odb::dbNet_create [block] clkbuf_partition_delay_${index}_net]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

# takes the nearest delay buffer in front of the root out, count times
proc balance_remove_delay {root count} {
  for {set i 0} {$i < $count} {incr i} {
    set chain [balance_chain $root]
    if {$chain eq {}} {
      return $i
    }
    set buffer [lindex $chain 0]
    set name [$buffer getName]
    # The resizer takes the buffer out, so that the parasitics of the nets
    # that it joins stay known to it. Taken out through odb, the resizer's
    # next repair stopped with EST-0104 (inconsistent parasitics state).
    remove_buffers [get_cells $name]
    if {[[block] findInst $name] ne "NULL"} {
      error "balance_remove_delay: remove_buffers left $name in place"
    }
  }
  return $count
}

# ps by which the partition pins are early against the top's registers
# (negative when they are late)
proc balance_shortfall {label parasitics view_middle} {
  estimate_parasitics -$parasitics
  lassign [balance_core_clock_arrivals] top_spread partition_spread
  lassign $top_spread top_early top_late top_median
  lassign $partition_spread partition_early partition_late
  set partition_middle [expr {($partition_early + $partition_late) / 2.0}]
  set short [expr {$top_median - $view_middle - $partition_middle}]
  puts [format "%s: top registers %.1f to %.1f (median %.1f), partition pins %.1f to %.1f, short by %.1f ps" \
    $label $top_early $top_late $top_median $partition_early $partition_late $short]
  return $short
}

# one delay buffer step on the early tree's side: off the late tree's chain
# if it has one, else onto the early tree's chain; returns how to undo it
proc balance_step {early_root late_root} {
  if {[balance_remove_delay $late_root 1] == 1} {
    return [list add $late_root]
  }
  balance_add_delay $early_root 1
  return [list remove $early_root]
}

proc balance_undo {undo} {
  lassign $undo what root
  if {$what eq "add"} {
    balance_add_delay $root 1
  } else {
    balance_remove_delay $root 1
  }
}

# Steps are taken while the shortfall is over the tolerance and each step
# brings the two trees closer; a step that does not is undone and ends the
# balance. Returns the number of steps kept.
proc balance_partition_tree {label parasitics {tolerance 10.0}} {
  lassign [partition_view_latency] view_early view_late
  set view_middle [expr {($view_early + $view_late) / 2.0}]
  puts [format "%s: partition latency %.1f to %.1f ps in its slow view" $label $view_early $view_late]
  set partition_root [balance_tree_root partition]
  set register_root [balance_tree_root register]
  puts "$label: register tree root [$register_root getName],\
    [llength [balance_chain $register_root]] delay buffers in front of it,\
    [llength [balance_chain $partition_root]] in front of clkbuf_partition_root"
  set short [balance_shortfall $label $parasitics $view_middle]
  set moved 0
  for {set round 0} {abs($short) > $tolerance} {incr round} {
    if {$round >= 32} {
      error "$label: partition tree still short by $short ps after 32 steps"
    }
    if {$short > 0} {
      set undo [balance_step $partition_root $register_root]
    } else {
      set undo [balance_step $register_root $partition_root]
    }
    set after [balance_shortfall $label $parasitics $view_middle]
    if {abs($after) >= abs($short)} {
      balance_undo $undo
      set short [balance_shortfall $label $parasitics $view_middle]
      puts "$label: the last step was undone, since it took the shortfall to $after ps"
      break
    }
    incr moved
    set short $after
  }
  puts "$label: $moved delay buffer steps, [llength [balance_chain $register_root]] in front of the register tree,\
    [llength [balance_chain $partition_root]] in front of clkbuf_partition_root, short by [format %.1f $short] ps"
  return $moved
}
