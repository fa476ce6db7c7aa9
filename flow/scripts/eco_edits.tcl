# Edits of the routed-database ECO, shared by the session that decides them
# (eco_buffers.tcl) and the session that applies them (eco_buffers_apply.tcl).
# Each edit is one line of a generated file, replayed in the same order.

# A cell of another threshold voltage or drive on the same outline.
proc swap_master {name master} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_edits: no instance $name"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "eco_edits: no master $master"
  }
  $inst swapMaster $new
  lappend ::eco_touched_insts $inst
}

# A delay cell in front of one load pin (load_inst, load_pin): the pin leaves
# net source_net for
# a new net that the new cell drives.
proc eco_insert {name master x y source_net load_inst load_pin new_net} {
  set block [block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco_edits: instance $name exists"
  }
  set net [$block findNet $source_net]
  if {$net eq "NULL"} {
    error "eco_edits: no net $source_net"
  }
  set inst [$block findInst $load_inst]
  if {$inst eq "NULL"} {
    error "eco_edits: no instance $load_inst"
  }
  set iterm [$inst findITerm $load_pin]
  if {$iterm eq "NULL"} {
    error "eco_edits: no pin $load_pin on $load_inst"
  }
  if {[$iterm getNet] ne $net} {
    error "eco_edits: $load_inst/$load_pin is not on $source_net"
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $new_net]
  $output setSigType SIGNAL
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $iterm disconnect
  $iterm connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::eco_new_insts $cell
  lappend ::eco_touched_nets $net $output
}

# A second leaf buffer beside a clock leaf buffer: a copy of driver_name
# named clone_name, driven from the same net, takes the listed loads (pairs
# of instance and pin) on a new clock net. The copy is placed with the new
# cells, and both leaf nets and their parent are routed again.
proc eco_split {driver_name clone_name x y loads} {
  set block [block]
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "eco_edits: no instance $driver_name"
  }
  set input {}
  set output {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq {} || $input eq "NULL" || $output eq {} || $output eq "NULL"} {
    error "eco_edits: $driver_name is not a connected buffer"
  }
  set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
  set net [odb::dbNet_create $block ${clone_name}_net]
  $net setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_edits: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $output} {
      error "eco_edits: $inst_name/$pin_name is not a load of $driver_name"
    }
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend ::eco_new_insts $clone
  lappend ::eco_touched_nets $input $output $net
}

set ::eco_new_insts {}
set ::eco_touched_insts {}
set ::eco_touched_nets {}
