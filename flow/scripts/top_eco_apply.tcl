source [file dirname [info script]]/session.tcl

# threshold-voltage swaps of top_eco_route.tcl on the routed database
read_db $out/8_route.odb

proc signal_nets_without_wire {} {
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set before [signal_nets_without_wire]
set count 0
proc swap_master {name master} {
  global count
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "top_eco_apply: no instance $name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $master {}]} {
    error "top_eco_apply: $name from $old to $master is not a threshold-voltage swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
source $out/8_eco_swaps.tcl

# every routed net keeps its wires
set after [signal_nets_without_wire]
puts "top_eco_apply: $count swaps, signal nets without wires $before before and $after after"
if {$after != $before} {
  error "top_eco_apply: [expr {$after - $before}] nets lost their wires"
}
check_placement -verbose
save_stage 8_eco
