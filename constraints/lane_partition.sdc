# times in ps, capacitance in fF (the units of the ASAP7 libraries)
# Sign-off reads this file once in mode func and once in mode shift. The flow
# reads it without a mode, as func with test_mode and scan_en left free, so
# that the scan enable gets its buffer tree and the shift paths their hold
# repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "lane_partition.sdc: unknown mode $mode"
}

set core_inputs [get_ports {time_gray[*] cfg_otn cfg_marker_spacing[*] lane_base[*] rx_pop[*] tx_valid[*] tx_marker[*] tx_block[*]}]
set core_outputs [get_ports {rx_block_lock[*] rx_lane_locked[*] rx_lane_id[*] rx_head_* tx_ready tx_fill[*] tx_depart_*}]
set resets [get_ports {core_rst_n rx_rst_n tx_rst_n}]

if {$mode ne "shift"} {

  # clocks
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name rx_clk -period 2289 [get_ports rx_clk]
  create_clock -name tx_clk -period 2289 [get_ports tx_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 69 [get_clocks {rx_clk tx_clk}]
  set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk tx_clk}]
}

if {$mode eq "func"} {

  # the test clock muxes pass rx_clk and tx_clk, and scan muxes take functional data
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

} elseif {$mode eq "flow"} {

  # scan_clk passes the test clock muxes beside the lane clocks, and the two
  # never run together
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk tx_clk}]

} else {

  # scan_clk reaches the core side through the top's test clock mux
  create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]

  # every clock root selects scan_clk, and every scan flop shifts
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

}

# drivers and loads
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# each core-side output drives a wire across the top's band, 31.7 fF for
# rx_head_more[0] of partition 3 on the routed top, so the port drivers are
# sized for 30 fF
set_load 30 $core_outputs

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory has only a typical view, so it is derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */tpram_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */tpram_128x64]

source /opt/signoff/sdc.tcl

if {$mode ne "shift"} {

  # core-side interface
  # A boundary crossing has 970 ps of the 1000 ps core_clk period after the
  # setup uncertainty. The top takes 600 ps of it for its register and its wire
  # across the band, and the partition keeps 370 ps for its port register's
  # clock-to-output or setup and the wire to its north edge.
  set core [at_mean_arrival core_clk]
  set_input_delay {*}$core -max 600 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  # rx_pop leaves the pop register of the lane reorder without logic, so the
  # top needs only its clock-to-output and the wire across the band, and the
  # pop gets the rest of the cycle for its fanout into the head registers.
  set_input_delay {*}$core -max 350 [get_ports {rx_pop[*]}]
  set_output_delay {*}$core -max 600 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs

  # scan ports in functional mode
  set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

  # the test controls change only with scan_clk, as in shift
  if {$mode eq "flow"} {
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$scan -max 4000 [get_ports {scan_en test_mode}]
    set_input_delay {*}$scan -min 0 [get_ports {scan_en test_mode}]
  }

  # serdes interface
  # The SerDes pins lie straight below the partition, so the specification's
  # 1000 ps against the lane clock pin is taken whole at the partition pins.
  set_input_delay -clock rx_clk -max 1000 [get_ports {serdes_rx_data[*]}]
  set_input_delay -clock rx_clk -min 0 [get_ports {serdes_rx_data[*]}]
  set_output_delay -clock tx_clk -max 1000 [get_ports {serdes_tx_data[*]}]
  set_output_delay -clock tx_clk -min 0 [get_ports {serdes_tx_data[*]}]

  # clock domain crossings
  # Every path between core_clk and a lane clock is a crossing: Gray pointers,
  # the time_gray bus, elastic buffer words read under a synchronised pointer,
  # departure pairs under a synchronised strobe, and static configuration. The
  # specification bounds each one to 1500 ps of data path, and no crossing has
  # a hold relation because its clocks are asynchronous.
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

} else {

  # scan shift
  # The top holds its scan ports to 4000 ps of the 10000 ps scan_clk period
  # and reaches the partitions in well under 1000 ps, so the partition takes
  # 4000 ps of outside delay on every port and keeps at least 5700 ps.
  set scan [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {scan_in[*] serdes_rx_data[*] time_gray[*] cfg_otn cfg_marker_spacing[*] lane_base[*] rx_pop[*] tx_valid[*] tx_marker[*] tx_block[*]}]
  set shift_outputs [all_outputs]
  set_input_delay {*}$scan -max 4000 $shift_inputs
  set_input_delay {*}$scan -min 0 $shift_inputs
  set_output_delay {*}$scan -max 4000 $shift_outputs
  set_output_delay {*}$scan -min 0 $shift_outputs

}

# asynchronous resets
# The resets only reach the reset synchronisers, which release synchronously.
# The specification allows 1500 ps from the top's pins, of which the top takes
# 1000 ps for the wire from its west edge and the partition keeps 500 ps.
set_max_delay 500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
