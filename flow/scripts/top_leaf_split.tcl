# Split of clock leaf nets whose loads spread too far, sourced by
# top_cts_repair.tcl after the tree is built and balanced.
#
# The tree builder's clusters keep within CTS_CLUSTER_DIAMETER, but a leaf
# buffer can still take loads far apart where flip-flops stand sparse along
# the band: on the 2200c8a top, clknet_leaf_708_clk drove 30 flip-flops
# spread over 154 um, and the worst clock-pin slew (480 ps at SS), the
# pulse-width misses and the worst hold endpoint sat on it. Each leaf whose
# loads' box is longer than CTS_LEAF_SPREAD um on either side is cut along
# that side where the longer of the two halves is shortest. A copy of the leaf buffer, driven from the same
# net, takes the half farther from it and stands at that half's centre;
# the leaf buffer moves to the centre of the half that it keeps. Both halves
# keep the same number of buffer stages, and a half that is still too wide
# is cut again. The new cells are legalized with the repair's cells.

proc leaf_loads {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc load_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [load_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# longest side of the loads' box, in database units, and its axis (0 for x)
proc load_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [load_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  return [expr {$dx >= $dy ? [list $dx 0] : [list $dy 1]}]
}

# Splits every leaf net (driven by a clkbuf_leaf_ or an earlier split's
# buffer) wider than limit_um; returns the number of new buffers.
proc split_wide_leaves {limit_um} {
  set block [block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set added 0
  set widest 0
  set widest_net {}
  for {set round 1} {$round <= 4} {incr round} {
    set work {}
    foreach net [$block getNets] {
      lassign [leaf_loads $net] driver loads
      if {$driver eq {} || [llength $loads] < 2} {
        continue
      }
      set name [$driver getName]
      if {![string match clkbuf_leaf_* $name]} {
        continue
      }
      lassign [load_spread $loads] spread axis
      if {$round == 1 && $spread > $widest} {
        set widest $spread
        set widest_net [$net getName]
      }
      if {$spread > $limit} {
        lappend work [list $net $driver $loads $spread $axis]
      }
    }
    if {$round == 1} {
      puts [format "top_leaf_split: widest leaf %s, %.1f um" $widest_net [expr {double($widest) / [$block getDbUnitsPerMicron]}]]
    }
    if {[llength $work] == 0} {
      break
    }
    foreach entry $work {
      lassign $entry net driver loads spread axis
      set keyed {}
      foreach iterm $loads {
        lappend keyed [list [lindex [load_centre $iterm] $axis] $iterm]
      }
      set keyed [lsort -integer -index 0 $keyed]
      # the cut that leaves the smaller of the two halves' longest spans
      set count [llength $keyed]
      set first [lindex [lindex $keyed 0] 0]
      set last [lindex [lindex $keyed end] 0]
      set cut 1
      set best {}
      for {set i 1} {$i < $count} {incr i} {
        set left [expr {[lindex [lindex $keyed [expr {$i - 1}]] 0] - $first}]
        set right [expr {$last - [lindex [lindex $keyed $i] 0]}]
        set worse [expr {max($left, $right)}]
        if {$best eq {} || $worse < $best} {
          set best $worse
          set cut $i
        }
      }
      set low {}
      set high {}
      foreach entry_load [lrange $keyed 0 [expr {$cut - 1}]] {
        lappend low [lindex $entry_load 1]
      }
      foreach entry_load [lrange $keyed $cut end] {
        lappend high [lindex $entry_load 1]
      }
      set driver_box [$driver getBBox]
      set driver_key [expr {$axis == 0 ? [$driver_box xMin] : [$driver_box yMin]}]
      set middle [lindex [lindex $keyed $cut] 0]
      if {$driver_key < $middle} {
        set kept $low
        set moved $high
      } else {
        set kept $high
        set moved $low
      }
      set input {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input eq {} || $input eq "NULL"} {
        error "top_leaf_split: leaf buffer [$driver getName] has no input net"
      }
      set clone_name clkbuf_leaf_split_[incr ::leaf_split_count]
      set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
      set clone_net [odb::dbNet_create $block ${clone_name}_net]
      $clone_net setSigType CLOCK
      foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $clone_net
        }
      }
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [centre_of $moved] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lassign [centre_of $kept] x y
      $driver setLocation $x $y
      puts [format "top_leaf_split: %s over %.1f um, %s takes %d of %d loads" [$net getName] \
        [expr {double($spread) / [$block getDbUnitsPerMicron]}] $clone_name [llength $moved] [llength $loads]]
      incr added
    }
  }
  global_connect
  return $added
}

set ::leaf_split_count 0
