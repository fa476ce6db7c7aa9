source [file dirname [info script]]/session.tcl

open_stage 3_pdn

# ASAP7 has a scan twin only for DFFHQN and DFFLQN. The reset synchroniser
# flops (DFFASRHQN) stay off the chains.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
    continue
  }
  set target [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$target eq "NULL"} {
    error "scan_swap: no scan flop for $master"
  }

  # the scan flop takes the name, the place and every net of the plain one
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $target $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# every register but the synchronisers' must now be a scan flop
set plain {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flops without a scan twin, first [lindex $plain 0]"
}
puts "scan_swap: $swapped flops swapped"

save_stage 4_scan
