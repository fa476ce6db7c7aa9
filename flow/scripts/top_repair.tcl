source [file dirname [info script]]/session.tcl

open_stage 5_1_global_place

# The SerDes ports stay wired straight to the partition pins below them, so
# buffer_ports and repair leave those nets alone.
set serdes_nets [get_nets {serdes_rx_data* serdes_tx_data*}]
if {[llength $serdes_nets] != 1024} {
  error "top_repair: [llength $serdes_nets] SerDes nets found, not 1024"
}
set_dont_touch $serdes_nets

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Long-wire buffers from repair can land over a partition, more than the
# default 100 rows from the nearest free row, so the search is widened.
detailed_placement -max_displacement {2000 700}

save_stage 5_2_repair
