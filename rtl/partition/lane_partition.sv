module lane_partition #(
  parameter int RX_ELASTIC_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         scan_clk,
  // chains are stitched in the flow, so scan_in and scan_en have no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         test_mode,
  input  logic [63:0]  serdes_rx_data,
  output logic [63:0]  serdes_tx_data,
  input  logic [15:0]  time_gray,
  input  logic         cfg_otn,
  input  logic [14:0]  cfg_marker_spacing,
  input  logic [4:0]   lane_base,
  output logic [4:0]   rx_block_lock,
  output logic [4:0]   rx_lane_locked,
  output logic [24:0]  rx_lane_id,
  output logic [4:0]   rx_head_valid,
  output logic [4:0]   rx_head_more,
  output logic [329:0] rx_head_data,
  output logic [4:0]   rx_head_marker,
  output logic [89:0]  rx_head_stamp,
  output logic [54:0]  rx_head_position,
  input  logic [4:0]   rx_pop,
  output logic         tx_ready,
  input  logic [4:0]   tx_valid,
  input  logic [4:0]   tx_marker,
  input  logic [329:0] tx_block,
  output logic [24:0]  tx_fill,
  output logic         tx_depart_strobe,
  output logic [2:0]   tx_depart_lane,
  output logic [15:0]  tx_depart_index,
  output logic [17:0]  tx_depart_time
);

  logic rx_clock;
  logic tx_clock;
  logic rx_reset;
  logic rx_core_reset;
  logic tx_reset;
  logic tx_core_reset;

  // test clock muxes
  clock_mux rx_clock_mux (
    .clk_func (rx_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (rx_clock)
  );

  clock_mux tx_clock_mux (
    .clk_func (tx_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (tx_clock)
  );

  // resets
  // a lane reset or a core reset holds both sides of the lane's crossings
  reset_sync rx_reset_sync (
    .clk       (rx_clock),
    .rst_n_in  (rx_rst_n && core_rst_n),
    .test_mode (test_mode),
    .reset     (rx_reset)
  );

  reset_sync rx_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n && core_rst_n),
    .test_mode (test_mode),
    .reset     (rx_core_reset)
  );

  reset_sync tx_reset_sync (
    .clk       (tx_clock),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .test_mode (test_mode),
    .reset     (tx_reset)
  );

  reset_sync tx_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .test_mode (test_mode),
    .reset     (tx_core_reset)
  );

  // receive
  partition_receive #(
    .RX_ELASTIC_DEPTH (RX_ELASTIC_DEPTH)
  ) receive (
    .rx_clk             (rx_clock),
    .rx_reset           (rx_reset),
    .core_clk           (core_clk),
    .core_reset         (rx_core_reset),
    .serdes_rx_data     (serdes_rx_data),
    .time_gray          (time_gray),
    .cfg_otn            (cfg_otn),
    .cfg_marker_spacing (cfg_marker_spacing),
    .rx_block_lock      (rx_block_lock),
    .rx_lane_locked     (rx_lane_locked),
    .rx_lane_id         (rx_lane_id),
    .rx_head_valid      (rx_head_valid),
    .rx_head_more       (rx_head_more),
    .rx_head_data       (rx_head_data),
    .rx_head_marker     (rx_head_marker),
    .rx_head_stamp      (rx_head_stamp),
    .rx_head_position   (rx_head_position),
    .rx_pop             (rx_pop)
  );

  // transmit
  partition_transmit transmit (
    .tx_clk             (tx_clock),
    .tx_reset           (tx_reset),
    .core_clk           (core_clk),
    .core_reset         (tx_core_reset),
    .serdes_tx_data     (serdes_tx_data),
    .time_gray          (time_gray),
    .cfg_otn            (cfg_otn),
    .cfg_marker_spacing (cfg_marker_spacing),
    .lane_base          (lane_base),
    .tx_ready           (tx_ready),
    .tx_valid           (tx_valid),
    .tx_marker          (tx_marker),
    .tx_block           (tx_block),
    .tx_fill            (tx_fill),
    .tx_depart_strobe   (tx_depart_strobe),
    .tx_depart_lane     (tx_depart_lane),
    .tx_depart_index    (tx_depart_index),
    .tx_depart_time     (tx_depart_time)
  );

  assign scan_out = '0;

endmodule
