source [file dirname [info script]]/session.tcl

set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set failures 0

proc rule {name ok detail} {
  global failures mode
  if {$ok} {
    puts "PASS $mode $name: $detail"
  } else {
    puts "FAIL $mode $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures mode
  if {$failures} {
    puts "flow_check $mode: $failures checks failed"
    exit 1
  }
  puts "flow_check $mode: every check passed"
  exit 0
}

# lines of a captured report that carry a message of the given kind
proc messages {text pattern} {
  return [lsearch -all -inline -regexp [split $text "\n"] $pattern]
}

read_libraries
read_db $out/$::env(CHECK_STAGE).odb

# constraints
# read_sdc only warns about a name that matches nothing, so its messages are
# captured and every STA warning fails the check.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set warnings [messages $sdc_log {WARNING STA-}]
rule sdc_names [expr {[llength $warnings] == 0}] \
  "[llength $warnings] warnings reading the SDC[expr {[llength $warnings] ? ", first: [lindex $warnings 0]" : ""}]"

estimate_parasitics -placement

# timing setup
# In the flow's own mode test_mode is free, so the lane clock registers see
# scan_clk as well, and only there are several clocks on a register expected.
set setup_checks {-unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks}
if {$mode ne "flow"} {
  lappend setup_checks -multiple_clock
}
tee -quiet -variable setup_log [list check_setup -verbose {*}$setup_checks]
set setup_lines [split [string trim $setup_log] "\n"]
rule check_setup [expr {[llength $setup_lines] == 0}] \
  "[llength $setup_lines] lines from check_setup[expr {[llength $setup_lines] ? ":\n  [join [lrange $setup_lines 0 20] "\n  "]" : ""}]"

# An input without an input delay is accepted only when every path from it
# is bounded (the asynchronous resets) or stops at a constant (scan_clk in
# mode func). An unbounded path into a register or an output fails.
tee -quiet -variable input_log {check_setup -verbose -no_input_delay}
set targets {}
foreach object [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  dict set targets [get_full_name $object] 1
}
set open {}
foreach line [split $input_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> port]} {
    continue
  }
  foreach path [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [$path pin]]
    if {[$path is_unconstrained] && [dict exists $targets $end]} {
      lappend open "$port to $end"
    }
  }
}
rule unconstrained_inputs [expr {[llength $open] == 0}] \
  "[llength $open] unbounded paths from inputs without a delay[expr {[llength $open] ? ", first: [lindex $open 0]" : ""}]"

# Placement and supplies do not depend on the mode, so they are checked in
# one mode only.
if {!$::env(CHECK_LAYOUT)} {
  finish
}

# placement of standard cells and macros
set placement_ok [expr {![catch {check_placement -verbose} message]}]
rule cell_placement $placement_ok [expr {$placement_ok ? "legal" : $message}]

set core [[block] getCoreArea]
set macros [macro_insts]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  } elseif {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "$name is turned ([$inst getOrient])"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name lies outside the core"
  } elseif {[$box yMin] % [um $macro_grid_y] != 0 || [$box xMin] % [um $macro_grid_x] != 0} {
    lappend bad "$name is off the macro grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }
}
rule macros [expr {[llength $bad] == 0}] \
  "[llength $macros] macros[expr {[llength $bad] ? ", [lindex $bad 0]" : " placed, upright or mirrored, inside the core and on the grid"}]"

# supplies
# Every supply pin of every instance must sit on VDD or VSS, and both grids
# must reach every instance.
set floating {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule supply_pins [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins off VDD and VSS[expr {[llength $floating] ? ", first: [lindex $floating 0]" : ""}]"

foreach net {VDD VSS} {
  set grid_ok [expr {![catch {tee -quiet -variable grid_log [list check_power_grid -net $net]} message]}]
  set unconnected [messages $grid_log {WARNING PSM-}]
  rule grid_$net [expr {$grid_ok && [llength $unconnected] == 0}] \
    [expr {$grid_ok ? "[llength $unconnected] warnings[expr {[llength $unconnected] ? ", first: [lindex $unconnected 0]" : ""}]" : $message}]
}

finish
