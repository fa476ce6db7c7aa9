source [file dirname [info script]]/session.tcl

read_db $out/8_route.odb

proc swap_master {name master} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

source $out/8_eco_swaps.tcl
check_placement -verbose
save_stage 8_eco
