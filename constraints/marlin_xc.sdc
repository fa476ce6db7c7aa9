# times in ps, capacitance in fF (the units of the ASAP7 libraries)
# Sign-off reads this file once in mode func and once in mode shift. The flow
# reads it without a mode, as func with test_mode and scan_en left free, so
# that the scan enable gets its buffer tree, and the shift and capture paths
# on scan_clk, which cross between the functional clock trees, get their hold
# repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "marlin_xc.sdc: unknown mode $mode"
}

set lane_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7 tx_clk_a tx_clk_b}
set resets [get_ports {core_rst_n rx_rst_n* tx_rst_n_a tx_rst_n_b apb_rst_n}]
set framer_inputs [get_ports {framer_map_*_count[*] framer_map_*_row_start framer_demap_*_data[*]
  framer_demap_*_count[*] framer_demap_*_row_start framer_demap_*_offset[*]}]
set framer_outputs [get_ports {framer_map_*_data[*] framer_map_*_offset[*] framer_map_*_level[*]
  framer_map_*_fail framer_demap_*_level[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set west_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# partition pins that leave the top's own timing
set partitions [get_cells -hierarchical -filter "ref_name == lane_partition"]
set partition_time [get_pins -of_objects $partitions -filter "name =~ time_gray*"]
set partition_resets [get_pins -of_objects $partitions -filter "name =~ *rst_n"]

if {$mode ne "shift"} {

  # clocks
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$lane -period 2289 [get_ports rx_clk$lane]
  }
  create_clock -name tx_clk_a -period 2289 [get_ports tx_clk_a]
  create_clock -name tx_clk_b -period 2289 [get_ports tx_clk_b]
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 69 [get_clocks $lane_clocks]
  set_clock_uncertainty -setup 300 [get_clocks apb_clk]
  set_clock_uncertainty -hold 8 [get_clocks [concat core_clk apb_clk $lane_clocks]]
}

if {$mode eq "func"} {

  # the test clock muxes pass the functional clocks, and scan muxes take functional data
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

} elseif {$mode eq "flow"} {

  # scan_clk passes the test clock muxes beside the functional clocks, and
  # the two never run together
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks [concat core_clk apb_clk $lane_clocks]]

} else {

  # The partition views are written in func, where their lane registers hang
  # on rx_clk and tx_clk. In shift the partitions' own test clock muxes give
  # those registers scan_clk, so each lane clock port carries a copy of
  # scan_clk, a clock of the same waveform named scan_clk_PORT, with the
  # source latency that the port budgets below give it.
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  foreach port $lane_clocks {
    create_clock -name scan_clk_$port -period 10000 [get_ports $port]
  }
  set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

  # every clock root selects scan_clk, and every scan flop shifts
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

}

# drivers and loads
# The partition views carry no transition limit on their pins, so the
# library's 320 ps is set for the whole design. Without it a reset reached
# partition 7 over one unbuffered 700 um wire.
set_max_transition 320 [current_design]
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 $west_outputs

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have only a typical view, so they are derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/tpram_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/tpram_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

if {$mode ne "shift"} {

  # framer interface
  set core [at_mean_arrival core_clk]
  set_input_delay {*}$core -max 450 $framer_inputs
  set_input_delay {*}$core -min 0 $framer_inputs
  set_output_delay {*}$core -max 500 $framer_outputs
  set_output_delay {*}$core -min 0 $framer_outputs

  # apb interface
  set apb [at_mean_arrival apb_clk]
  set_input_delay {*}$apb -max 4000 $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max 4000 $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs

  # scan ports
  # The flow times them as in shift, so that the chains get their repair.
  if {$mode eq "func"} {

    # scan_en is held low in func, so scan_in carries nothing. It is bounded
    # like an asynchronous input, because the partition views give some of
    # its bits setup arcs to the lane clocks.
    set_max_delay 1500 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]

    # scan_out carries nothing in func either, and its partition bits come
    # from lane clock registers, so it is not timed against core_clk
    set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
    set_false_path -to [get_ports {scan_out[*]}]

  } else {
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$scan -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
    set_input_delay {*}$scan -min 0 [get_ports {scan_in[*] scan_en test_mode}]
    set_output_delay {*}$scan -max 4000 [get_ports {scan_out[*]}]
    set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

    # In shift the framer inputs' hold is taken against the mean scan_clk
    # arrival, which is not the core_clk mean that func takes. The flow adds
    # that hold check beside the functional one, so that its repair covers
    # both.
    set_input_delay {*}$scan -min 0 -add_delay $framer_inputs
  }

  # serdes interface, against each lane's clock pin
  foreach lane {0 1 2 3 4 5 6 7} {
    set transmit [expr {$lane < 4 ? "tx_clk_a" : "tx_clk_b"}]
    set_input_delay -clock rx_clk$lane -max 1000 [get_ports serdes_rx_data$lane*]
    set_input_delay -clock rx_clk$lane -min 0 [get_ports serdes_rx_data$lane*]
    set_output_delay -clock $transmit -max 1000 [get_ports serdes_tx_data$lane*]
    set_output_delay -clock $transmit -min 0 [get_ports serdes_tx_data$lane*]
  }

  # apb_clk and core_clk crossings
  # Every path between the two clocks inside the control unit is a crossing:
  # a request or acknowledge into its synchroniser, the fields held stable
  # under it, and the static configuration. The clocks are asynchronous, so
  # the path gets the specification's 1500 ps bound and no hold check.
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_max_delay 1500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

  # time_gray buses
  # Each partition samples its Gray copy of time_count in rx_clk and tx_clk.
  # Of the 1500 ps that the specification allows a crossing, the partition
  # keeps 900 ps for its synchroniser and takes 600 ps as outside delay, so
  # the top's register and wire are bounded to 600 ps at the partition pin,
  # with no hold check.
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $partition_time
  set_false_path -hold -from [get_clocks core_clk] -to $partition_time

  # configuration into the partitions
  # cfg_otn and cfg_marker_spacing are static, and each partition passes them
  # through two-flop synchronisers in rx_clk and tx_clk, so the path from the
  # top's configuration register is a crossing. It gets the same 600 ps share
  # of the 1500 ps bound as the time_gray buses, and no hold check.
  set partition_configuration [get_pins -of_objects $partitions -filter "name =~ cfg_*"]
  set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $partition_configuration
  set_false_path -hold -from [get_clocks core_clk] -to $partition_configuration

} else {

  # scan shift at the specification's 4000 ps on every port
  set scan [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {scan_in[*] serdes_rx_data* framer_map_*_count[*] framer_map_*_row_start
    framer_demap_*_data[*] framer_demap_*_count[*] framer_demap_*_row_start framer_demap_*_offset[*]
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}$scan -max 4000 $shift_inputs
  set_input_delay {*}$scan -min 0 $shift_inputs
  set_output_delay {*}$scan -max 4000 [all_outputs]
  set_output_delay {*}$scan -min 0 [all_outputs]

  # lane registers in shift
  # In shift a partition's lane registers take scan_clk through its own test
  # clock muxes from its scan_clk pin. Its timing views, written in func,
  # hang those registers on the rx_clk and tx_clk pins, which the lane clock
  # ports reach by other wires and buffers. So each lane clock port's copy of
  # scan_clk gets, as source latency, the arrival at the scan_clk pins of the
  # partitions that it clocks less its own arrival at their lane clock pins,
  # both measured on this layout: the earliest difference as its early
  # latency and the latest as its late one. Where the partitions are netlists (flat timing), the
  # lane clock ports reach no register in shift, and nothing is set. Where
  # the clocks stay ideal (before the tree, or in sign-off's early run) every
  # arrival is zero and so is the difference.
  if {[info exists ::clock_tree_built] && $::clock_tree_built &&
      [llength [get_lib_cells -quiet */lane_partition]] > 0} {
    # the latest (max) or earliest (min) rising scan_clk arrival at a
    # partition pin, in seconds; one corner a session, as sign-off times
    proc shift_clock_arrival {partition pin_name clock side} {
      set pin [get_pins -of_objects $partition -filter "name == $pin_name"]
      if {[llength $pin] != 1} {
        error "marlin_xc.sdc: [get_full_name $partition] has no pin $pin_name"
      }
      set vertex [lindex [$pin vertices] 0]
      set found {}
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner name] &&
            $name eq $clock} {
          dict lappend found $corner [$path arrival]
        }
      }
      $paths finish
      if {[dict size $found] != 1} {
        error "marlin_xc.sdc: [get_full_name $pin] has a rising $clock arrival at [dict size $found] corners, not one"
      }
      set times [lindex $found 1]
      return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    }
    set_propagated_clock [get_clocks scan_clk*]
    sta::worst_slack_cmd max
    set lane_latency {}
    foreach partition $partitions {
      set name [get_full_name $partition]
      if {![regexp {^g_partition\[([0-7])\]\.u_partition$} $name -> p]} {
        error "marlin_xc.sdc: partition $name is not g_partition\[P\].u_partition"
      }
      foreach {pin port} [list rx_clk rx_clk$p tx_clk [expr {$p < 4 ? "tx_clk_a" : "tx_clk_b"}]] {
        foreach side {min max} {
          set difference [expr {[shift_clock_arrival $partition scan_clk scan_clk $side] -
                                [shift_clock_arrival $partition $pin scan_clk_$port $side]}]
          dict lappend lane_latency [list $port $side] $difference
        }
      }
    }
    dict for {key differences} $lane_latency {
      lassign $key port side
      if {$side eq "min"} {
        set_clock_latency -source -early [expr {[tcl::mathfunc::min {*}$differences] * 1e12}] [get_clocks scan_clk_$port]
      } else {
        set_clock_latency -source -late [expr {[tcl::mathfunc::max {*}$differences] * 1e12}] [get_clocks scan_clk_$port]
      }
    }
  }

}

# asynchronous resets
# The resets reach only reset synchronisers, which release synchronously, so
# they get the specification's 1500 ps and no hold check. A partition keeps
# 500 ps of it for its own wire, so its pins are bounded to 1000 ps here.
set_max_delay 1500 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
set_max_delay 1000 -ignore_clock_latency -from $resets -to $partition_resets
