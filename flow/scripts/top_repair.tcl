source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/top_latency.tcl

open_stage 5_1_global_place
set_partition_latency

# The SerDes ports stand straight below the partition pins that they serve.
# Each gets a buffer of its own in the rows between the die's south edge and
# the partitions, as every switching port does; the port nets, between the
# port and its buffer, are then held, so that no later repair moves or
# removes the buffer.
set serdes_nets [get_nets {serdes_rx_data* serdes_tx_data*}]
if {[llength $serdes_nets] != 1024} {
  error "top_repair: [llength $serdes_nets] SerDes nets found, not 1024"
}

# constant inputs
# Synthesis shares one tie cell between the constant lane_base pins of
# several partitions, which strings a long wire along the band. Each pin gets
# a tie cell of its own beside it.
foreach tie {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($tie) cell_name port_name
  set library [get_name [get_property [lindex [get_lib_cells $cell_name] 0] library]]
  repair_tie_fanout -separation 1 -max_fanout 1 $library/$cell_name/$port_name
}

# electrical repair
estimate_parasitics -placement
buffer_ports
set_dont_touch $serdes_nets
repair_design

# Long-wire buffers from repair can land over a partition, more than the
# default 100 rows from the nearest free row, so the search is widened.
detailed_placement -max_displacement {2000 700}

save_stage 5_2_repair
