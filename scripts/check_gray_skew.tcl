set check check_gray_skew
source [file dirname [info script]]/flat_load.tcl

set skew_limit 250.0
set path_limit 1500.0

if {$mode ne "func"} {
  stop $check "the Gray buses are judged in mode func"
}

# Gray buses at their first synchronizer stage
# name, registers inside the partition, launch clock, capture clock, width
# (0 for a pointer, whose width follows the buffer depth). The lane clocks
# are filled in per partition.
set buses {
  time_rx {receive.time_sync.stage1*} core_clk RX 16
  time_tx {transmit.time_sync.stage1*} core_clk TX 16
  elastic_write {receive.elastic.write_code_sync.stage1*} RX core_clk 0
  elastic_read {receive.elastic.read_code_sync.stage1*} core_clk RX 0
}
foreach lane {0 1 2 3 4} {
  lappend buses tx${lane}_write "transmit.lanes\[$lane\].fifo.write_gray_sync.stage1*" core_clk TX 0
  lappend buses tx${lane}_read "transmit.lanes\[$lane\].fifo.read_gray_sync.stage1*" TX core_clk 0
}

# self-test: a 300 ps wire into one time_gray bit of partition 5 at its
# receive synchronizer
if {[info exists ::env(FLAT_BREAK)]} {
  set victim ""
  foreach cell [get_cells "[lindex $partition_paths 5]/receive.time_sync.stage1*"] {
    if {[string match {*stage1\[5\]*} [get_full_name $cell]]} {
      set victim [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {$victim eq ""} {
    stop $check "self-test register not found"
  }
  set connected [$victim connected_pin_iterator]
  while {[$connected has_next]} {
    set driver [$connected next]
    if {[$driver is_leaf] && [$driver is_driver]} {
      set_assigned_delay -net -from $driver -to $victim 300
    }
  }
  $connected finish
  puts "self-test: 300 ps on the wire into [get_full_name $victim]"
}

# late and early data arrival of one launch clock at a pin, with the late
# path's pins from its start
proc data_arrivals {pin clock} {
  set late ""
  set early ""
  set pins {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] clk_src} [$path tag] -> launch] || $launch ne $clock} {
          continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
          set pins [lreverse [$path pins]]
        }
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
      }
      $paths finish
    }
  }
  return [list $late $early $pins]
}

# late launch clock arrival at the register that starts a data path
proc launch_latency {pins clock} {
  foreach pin $pins {
    set arrivals [clock_arrivals $pin]
    if {[dict exists $arrivals $clock max]} {
      set latency [dict get $arrivals $clock max]
    } elseif {[info exists latency]} {
      return $latency
    }
  }
  return ""
}

sta::worst_slack_cmd max
set index 0
foreach partition $partition_paths {
  set receive rx_clk$index
  set transmit [expr {$index < 4 ? "tx_clk_a" : "tx_clk_b"}]
  foreach {bus pattern launch capture width} $buses {
    set launch [string map [list RX $receive TX $transmit] $launch]
    set capture [string map [list RX $receive TX $transmit] $capture]
    set name ${bus}_p$index
    set bits {}
    foreach cell [get_cells $partition/$pattern] {
      if {[regexp {stage1\[(\d+)\]} [get_full_name $cell] -> bit]} {
        dict set bits $bit $cell
      }
    }
    set count [dict size $bits]
    set expected [expr {$width ? $width : max($count, 4)}]
    set expected_bits {}
    for {set bit 0} {$bit < $expected} {incr bit} {
      lappend expected_bits $bit
    }
    if {[lsort -integer [dict keys $bits]] ne $expected_bits} {
      rule gray_skew_$name 0 "$count registers found for $pattern, $expected bits expected"
      continue
    }

    # Each bit is sampled at its own clock pin, so the bit-to-bit skew is
    # the spread of data arrival less capture clock arrival, late against
    # early over every bit and both edges.
    set latest ""
    set earliest ""
    set longest ""
    set missing {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set cell [dict get $bits $bit]
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      lassign [data_arrivals $data $launch] late early pins
      set sample [clock_arrivals $clock_pin]
      if {$late eq "" || $early eq "" || ![dict exists $sample $capture max]} {
        lappend missing $bit
        continue
      }
      set high [expr {$late - [dict get $sample $capture min]}]
      set low [expr {$early - [dict get $sample $capture max]}]
      if {$latest eq "" || $high > [lindex $latest 0]} {
        set latest [list $high $bit]
      }
      if {$earliest eq "" || $low < [lindex $earliest 0]} {
        set earliest [list $low $bit]
      }
      set start [launch_latency $pins $launch]
      if {$start eq ""} {
        lappend missing $bit
        continue
      }
      set delay [expr {$late - $start}]
      if {$longest eq "" || $delay > [lindex $longest 0]} {
        set longest [list $delay $bit]
      }
    }
    if {[llength $missing]} {
      rule gray_skew_$name 0 "no $launch arrival or $capture clock at bits [join $missing { }]"
      continue
    }
    set measured 1
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    rule gray_skew_$name [expr {$skew <= $skew_limit}] \
      [format "%.1f ps over %d bits, %s to %s (latest bit %d, earliest bit %d), limit %.0f ps" \
        $skew $count $launch $capture [lindex $latest 1] [lindex $earliest 1] $skew_limit]
    rule gray_path_$name [expr {[lindex $longest 0] <= $path_limit}] \
      [format "%.1f ps of data path at most (bit %d), limit %.0f ps" [lindex $longest 0] [lindex $longest 1] $path_limit]
  }
  incr index
}

finish $check
