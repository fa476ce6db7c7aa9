source [file dirname [info script]]/session.tcl

# Global route of a placed database without its clock tree, to judge a
# floorplan before the tree and its hold buffers are built. Nothing is saved.
read_libraries
read_db $::env(PROBE_DB)
read_constraints

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $::env(PROBE_REPORT)
file delete $congestion_report
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $congestion_report \
  -allow_congestion -verbose

# overflow by 50 by 20 um tile
set overflow 0
set tiles [dict create]
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set tracks 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {overflow:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} {
      dict incr tiles "[expr {int($x / 50) * 50}] [expr {int($y / 20) * 20}]" $tracks
    }
  }
  close $channel
}
puts "grt_probe: $overflow tracks of overflow"
foreach {tile tracks} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 19] {
  puts "grt_probe: tile $tile $tracks"
}
