set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) ni {"" 0}}]
set failed 0
set measured 0

proc rule {name ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr failed
  }
}

# A check that cannot start must end as a failure, never as a silent pass.
proc stop {check text} {
  puts "FAIL $check: $text"
  exit 1
}

proc finish {check} {
  global failed measured development corner mode
  if {!$measured} {
    puts "FAIL $check: nothing was measured"
    incr failed
  }
  if {$development} {
    puts "DEVELOPMENT $check $corner $mode: $failed rules failed, and the result is no sign-off because the development inputs were used"
    exit 2
  }
  if {$failed} {
    puts "$check $corner $mode: $failed rules failed"
    exit 1
  }
  puts "$check $corner $mode: every rule passed"
  exit 0
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# leaf loads on the flat net of a pin, inside one hierarchy path if given
proc pin_loads {pin {inside ""}} {
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]
        && ($inside eq "" || [string first "$inside/" [get_full_name $other]] == 0)} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

if {$mode ni {func shift}} {
  stop $check "unknown mode $mode"
}

# inputs
set partition_netlist $::env(PARTITION_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_spef $::env(TOP_SPEF)
set flat_spef [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
foreach file [concat $::env(FLAT_LIB_FILES) $partition_netlist $top_netlist] {
  if {![file readable $file]} {
    stop $check "$file is missing"
  }
}
set spef_files [expr {$flat_spef ne "" ? [list $flat_spef] : [list $partition_spef $top_spef]}]
set with_parasitics 1
foreach file $spef_files {
  if {![file readable $file]} {
    if {!$development} {
      stop $check "$file is missing"
    }
    puts "DEVELOPMENT: $file is missing, so the wires are not annotated"
    set with_parasitics 0
  }
}

# libraries
# The kit's output-pin timing groups warn once per cell and VT, which hides
# every other message.
suppress_msg 1212
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# netlists
read_verilog $partition_netlist
read_verilog $top_netlist
link_design marlin_xc
set partition_paths {}
foreach cell [get_cells -hierarchical -filter "ref_name == lane_partition"] {
  lappend partition_paths [get_full_name $cell]
}
set partition_paths [lsort -dictionary $partition_paths]
if {[llength $partition_paths] != 8} {
  stop $check "[llength $partition_paths] lane_partition instances found, 8 expected"
}
puts "$corner $mode: partitions [join $partition_paths {, }]"

# parasitics
if {$with_parasitics} {
  if {$flat_spef ne ""} {
    puts "$corner parasitics: $flat_spef"
    read_spef $flat_spef
  } else {
    foreach partition $partition_paths {
      read_spef -path $partition $partition_spef
    }
    read_spef $top_spef
  }
  set text [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text -> unannotated listed partial]} {
    stop $check "report_parasitic_annotation gave no figures"
  }

  # Drivers without loads (the tree's dummy loads, unused outputs) have no
  # net in a SPEF and are left out.
  set loaded 0
  foreach name [split [string trim $listed] "\n"] {
    if {[llength [pin_loads [get_pins [string trim $name]]]]} {
      incr loaded
    }
  }

  # A net across a partition pin has its top part in the top's SPEF and its
  # partition part in the partition's. sta does not join the two at the pin,
  # so read separately it times such a net from the driver's file alone, and
  # the loads on the far side of the pin see no wire delay. The rule below
  # then fails. stitch_spef.py joins both parts into one net of a flat SPEF.
  set boundary [expr {[llength $partition_paths] * [llength [get_pins [lindex $partition_paths 0]/*]]}]
  puts "$corner parasitics: $unannotated drivers unannotated, $loaded of them with loads, $partial partly annotated against $boundary partition pins"
  if {$loaded} {
    stop $check "$loaded drivers with loads have no parasitics, so a SPEF does not belong to its netlist"
  }
  if {$partial > $boundary} {
    stop $check "$partial drivers are partly annotated, more than the $boundary partition pins"
  }
  rule parasitics_boundary [expr {$partial == 0}] \
    "$partial nets across partition pins have no wire delay to their loads beyond the pin"
}

# constraints
# The SDC runs at global level and sets its own variables (partitions, core,
# mode), so the checks keep their names apart from those. The top's bounds on the partition pins (time_gray, configuration) name
# hierarchical pins, which are no endpoints once the hierarchy is flat, so
# they drop out with a warning each and the whole crossing is bounded below.
# A placed top has no clock tree, and a clock propagated over its unbuffered
# nets reads tens of nanoseconds. Development runs time such clocks ideal.
set ideal_clocks [expr {$development && [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) ni {"" 0}}]

# With the tree built, the SDC's port budgets count from the mean clock
# arrival at the registers (at_mean_arrival gives each a -reference_pin), as
# in sign-off. Read without it, they counted from the clock's source while
# the registers took the propagated tree, which put the whole insertion into
# every port path.
set ::clock_tree_built [expr {!$ideal_clocks}]
set ::env(SIGNOFF_MODE) $mode
suppress_msg 1551
read_sdc [file dirname [info script]]/../constraints/marlin_xc.sdc
unsuppress_msg 1551

# partition crossings
# These repeat the crossing exceptions of lane_partition.sdc on the top's
# clock names, which that file cannot give in flat timing. Each crossing
# between core_clk and a lane clock is asynchronous and bounded to 1500 ps
# of data path with no hold check.
if {$mode eq "func"} {
  set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 tx_clk_a tx_clk_b}
  foreach lane $lane_clocks {
    set_max_delay 1500 -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
    set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane]
  }
}

if {$ideal_clocks} {
  puts "DEVELOPMENT: clocks are ideal"
} else {
  set_propagated_clock [all_clocks]
}

# {clock {max late min early}} of every clock that reaches the pin, in ps
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
        continue
      }
      # an ideal clock's network still carries its wire and cell delays,
      # which the registers never see
      set time [expr {$kind eq "ideal" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
      if {[dict exists $found $clock $side]} {
        set time [expr {$side eq "max" ? max($time, [dict get $found $clock $side]) : min($time, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}
