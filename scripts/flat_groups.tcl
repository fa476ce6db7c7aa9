# Failing core_clk setup endpoints of the flat load, grouped by start and end
# register with bit indices and partition copies folded; the 60 worst groups
# with their worst slack and endpoint count. A report, not a check.
set check flat_groups
source [file dirname [info script]]/flat_load.tcl
set paths [find_timing_paths -path_group core_clk -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
puts "failing endpoints [llength $paths]"
array set bystart {}
array set worst {}
foreach p $paths {
  set s [get_full_name [get_property $p startpoint]]
  set e [get_full_name [get_property $p endpoint]]
  set slack [get_property $p slack]
  regsub -all {\[[0-9]+\]} $s {[*]} sk
  regsub {g_partition\[[*0-9]\]} $sk {g_partition[*]} sk
  regsub {/(CLK|QN|Q)$} $sk {} sk
  regsub -all {\[[0-9]+\]} $e {[*]} ek
  regsub {/(D|SE|SI)$} $ek {} ek
  set key "$sk -> $ek"
  if {![info exists bystart($key)]} { set bystart($key) 0; set worst($key) $slack }
  incr bystart($key)
  if {$slack < $worst($key)} { set worst($key) $slack }
}
set rows {}
foreach k [array names bystart] { lappend rows [list $worst($k) $bystart($k) $k] }
foreach r [lrange [lsort -real -index 0 $rows] 0 59] { puts [format "%8.1f %6d  %s" {*}$r] }
