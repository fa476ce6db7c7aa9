source [file dirname [info script]]/session.tcl

set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_route"}]
set swaps [expr {[info exists ::env(ECO_SWAPS)] ? $::env(ECO_SWAPS) : "8_eco_swaps"}]
read_db $out/$source.odb

proc swap_master {name master} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

source $out/$swaps.tcl
check_placement -verbose
save_stage 8_eco
