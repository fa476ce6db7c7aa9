{
  "top": "marlin_xc",
  "files": [
    "rtl/common/marlin_pkg.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/superblock_ram.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/two_port_ram.sv",
    "rtl/partition/partition_receive.sv",
    "rtl/partition/partition_transmit.sv",
    "rtl/partition/rx_deskew.sv",
    "rtl/partition/rx_elastic.sv",
    "rtl/partition/rx_gray_pointer.sv",
    "rtl/partition/rx_head.sv",
    "rtl/partition/rx_lane_demux.sv",
    "rtl/partition/rx_lock.sv",
    "rtl/partition/rx_stamp.sv",
    "rtl/partition/rx_window.sv",
    "rtl/partition/tx_depart_return.sv",
    "rtl/partition/tx_fifo.sv",
    "rtl/partition/tx_gearbox.sv",
    "rtl/partition/tx_gray_to_binary.sv",
    "rtl/partition/lane_partition.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/control.sv",
    "rtl/top/control_access.sv",
    "rtl/top/control_counter.sv",
    "rtl/top/control_lane_status.sv",
    "rtl/top/control_time_base.sv",
    "rtl/top/demapper.sv",
    "rtl/top/demapper_rotator.sv",
    "rtl/top/egress_classifier.sv",
    "rtl/top/egress_correction.sv",
    "rtl/top/egress_crc_multiply.sv",
    "rtl/top/egress_crc_power.sv",
    "rtl/top/egress_departure.sv",
    "rtl/top/egress_distributor.sv",
    "rtl/top/egress_fcs_update.sv",
    "rtl/top/egress_pipeline.sv",
    "rtl/top/egress_reverse_transcoder.sv",
    "rtl/top/egress_scheduler.sv",
    "rtl/top/egress_scrambler.sv",
    "rtl/top/ingress_block_decode.sv",
    "rtl/top/ingress_classifier.sv",
    "rtl/top/ingress_crc_shift.sv",
    "rtl/top/ingress_descrambler.sv",
    "rtl/top/ingress_fcs_update.sv",
    "rtl/top/ingress_pipeline.sv",
    "rtl/top/ingress_stamp.sv",
    "rtl/top/ingress_tod_convert.sv",
    "rtl/top/ingress_transcoder.sv",
    "rtl/top/lane_reorder.sv",
    "rtl/top/mapper.sv",
    "rtl/top/mapper_shifter.sv",
    "rtl/top/reorder_select.sv",
    "rtl/top/reset_copies.sv",
    "rtl/top/superblock_buffer.sv",
    "rtl/top/time_of_day.sv",
    "rtl/top/timestamp_fifo.sv",
    "rtl/marlin_xc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk4",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk5",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk6",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "rx_clk7",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "tx_clk_a",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "tx_clk_b",
      "period_ns": 2.289,
      "target_ns": 2.289
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_a",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n_b",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marlin_xc_tb",
    "files": [
      "tests/bench/bench_pkg.sv",
      "tests/bench/bench_clock.sv",
      "tests/bench/apb_master.sv",
      "tests/bench/client_source.sv",
      "tests/bench/client_receiver.sv",
      "tests/bench/framer_model.sv",
      "tests/bench/marlin_xc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ptp",
      "+test=skew",
      "+test=lockloss",
      "+test=errors",
      "+test=resets",
      "+test=ppm",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/marlin_model.py",
  "macros": [
    "tpram_128x64",
    "fakeram7_64x256",
    "lane_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/marlin_xc/config.mk",
    "sdc": [
      "constraints/marlin_xc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
