module marlin_xc (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic [63:0]  serdes_rx_data0,
  input  logic [63:0]  serdes_rx_data1,
  input  logic [63:0]  serdes_rx_data2,
  input  logic [63:0]  serdes_rx_data3,
  input  logic [63:0]  serdes_rx_data4,
  input  logic [63:0]  serdes_rx_data5,
  input  logic [63:0]  serdes_rx_data6,
  input  logic [63:0]  serdes_rx_data7,

  input  logic         tx_clk_a,
  input  logic         tx_clk_b,
  input  logic         tx_rst_n_a,
  input  logic         tx_rst_n_b,
  output logic [63:0]  serdes_tx_data0,
  output logic [63:0]  serdes_tx_data1,
  output logic [63:0]  serdes_tx_data2,
  output logic [63:0]  serdes_tx_data3,
  output logic [63:0]  serdes_tx_data4,
  output logic [63:0]  serdes_tx_data5,
  output logic [63:0]  serdes_tx_data6,
  output logic [63:0]  serdes_tx_data7,

  input  logic [8:0]   framer_map_a_count,
  input  logic         framer_map_a_row_start,
  output logic [256:0] framer_map_a_data,
  output logic [8:0]   framer_map_a_offset,
  output logic [6:0]   framer_map_a_level,
  output logic         framer_map_a_fail,
  input  logic [8:0]   framer_map_b_count,
  input  logic         framer_map_b_row_start,
  output logic [256:0] framer_map_b_data,
  output logic [8:0]   framer_map_b_offset,
  output logic [6:0]   framer_map_b_level,
  output logic         framer_map_b_fail,

  input  logic [256:0] framer_demap_a_data,
  input  logic [8:0]   framer_demap_a_count,
  input  logic         framer_demap_a_row_start,
  input  logic [8:0]   framer_demap_a_offset,
  output logic [6:0]   framer_demap_a_level,
  input  logic [256:0] framer_demap_b_data,
  input  logic [8:0]   framer_demap_b_count,
  input  logic         framer_demap_b_row_start,
  input  logic [8:0]   framer_demap_b_offset,
  output logic [6:0]   framer_demap_b_level,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);

  // test clock muxes
  logic clk;
  logic apb_clock;

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk)
  );

  clock_mux u_apb_clock_mux (
    .clk_func (apb_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (apb_clock)
  );

  // reset synchronisers
  // The core reset reaches each unit through a register copy placed beside it (reset_copies), and
  // the egress pipeline takes one for each of its eight sub-units.
  localparam int RESET_REORDER_A      = 0;
  localparam int RESET_REORDER_B      = 1;
  localparam int RESET_INGRESS        = 2;
  localparam int RESET_MAP_BUFFER_A   = 3;
  localparam int RESET_MAPPER_A       = 4;
  localparam int RESET_MAP_BUFFER_B   = 5;
  localparam int RESET_MAPPER_B       = 6;
  localparam int RESET_DEMAPPER_A     = 7;
  localparam int RESET_DEMAP_BUFFER_A = 8;
  localparam int RESET_DEMAPPER_B     = 9;
  localparam int RESET_DEMAP_BUFFER_B = 10;
  localparam int RESET_EGRESS         = 11;
  localparam int RESET_EGRESS_UNITS   = 8;
  localparam int RESET_CONTROL        = 19;
  localparam int RESET_COPIES         = 20;

  logic                    core_reset_sync;
  logic [RESET_COPIES-1:0] core_reset;
  logic                    apb_reset;
  logic                    apb_core_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_sync)
  );

  reset_copies #(
    .COPIES (RESET_COPIES)
  ) u_core_reset_copies (
    .clk      (clk),
    .reset_in (core_reset_sync),
    .reset    (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // the core reset as the apb side sees it, so that accesses to the core end while it is in reset
  reset_sync u_apb_core_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .reset     (apb_core_reset)
  );

  // port arrays
  logic [7:0]       rx_clk_lane;
  logic [7:0]       rx_rst_n_lane;
  logic [63:0]      serdes_rx_lane [8];
  logic [63:0]      serdes_tx_lane [8];

  assign rx_clk_lane = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n_lane = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign serdes_rx_lane[0] = serdes_rx_data0;
  assign serdes_rx_lane[1] = serdes_rx_data1;
  assign serdes_rx_lane[2] = serdes_rx_data2;
  assign serdes_rx_lane[3] = serdes_rx_data3;
  assign serdes_rx_lane[4] = serdes_rx_data4;
  assign serdes_rx_lane[5] = serdes_rx_data5;
  assign serdes_rx_lane[6] = serdes_rx_data6;
  assign serdes_rx_lane[7] = serdes_rx_data7;
  assign serdes_tx_data0 = serdes_tx_lane[0];
  assign serdes_tx_data1 = serdes_tx_lane[1];
  assign serdes_tx_data2 = serdes_tx_lane[2];
  assign serdes_tx_data3 = serdes_tx_lane[3];
  assign serdes_tx_data4 = serdes_tx_lane[4];
  assign serdes_tx_data5 = serdes_tx_lane[5];
  assign serdes_tx_data6 = serdes_tx_lane[6];
  assign serdes_tx_data7 = serdes_tx_lane[7];

  // control outputs
  logic              slot;
  logic [15:0]       time_count;
  logic [8*16-1:0]   time_gray;
  logic [47:0]       tod_sec;
  logic [29:0]       tod_ns;
  logic [31:0]       tod_frac;
  logic              cfg_otn_a;
  logic              cfg_otn_b;
  logic              cfg_ptp_a;
  logic              cfg_ptp_b;
  logic [14:0]       cfg_marker_spacing;

  // partition signals, index 5*p + l
  logic [39:0]       rx_block_lock;
  logic [39:0]       rx_lane_locked;
  logic [40*5-1:0]   rx_lane_id;
  logic [39:0]       rx_head_valid;
  logic [39:0]       rx_head_more;
  logic [40*66-1:0]  rx_head_data;
  logic [39:0]       rx_head_marker;
  logic [40*18-1:0]  rx_head_stamp;
  logic [40*11-1:0]  rx_head_position;
  logic [39:0]       rx_pop;
  logic [7:0]        tx_ready;
  logic [39:0]       tx_valid;
  logic [39:0]       tx_marker;
  logic [40*66-1:0]  tx_block;
  logic [40*5-1:0]   tx_fill;
  logic [7:0]        tx_depart_strobe;
  logic [8*3-1:0]    tx_depart_lane;
  logic [8*16-1:0]   tx_depart_index;
  logic [8*18-1:0]   tx_depart_time;

  // configuration copies
  // Each partition takes its static configuration from a register of its own, placed beside it, so that
  // the crossing into the partition's lane clocks starts there and not at the control unit. keep stops
  // synthesis from merging the equal copies.
  logic [7:0]        partition_otn;
  logic [8*15-1:0]   partition_spacing;

  genvar c;
  for (c = 0; c < 8; c++) begin : g_configuration
    (* keep *)
    always_ff @(posedge clk) begin
      partition_otn[c] <= (c < 4) ? cfg_otn_a : cfg_otn_b;
      partition_spacing[15*c +: 15] <= cfg_marker_spacing;
    end
  end

  // lane partitions
  // A partition's scan_clk pin takes the core clock after the top's test clock multiplexer, the net of its
  // core_clk pin. In shift that net carries scan_clk, so the partition's lane registers, which take scan_clk
  // through the partition's own test clock multiplexers, are clocked from the same tree as its core registers
  // and the top's.
  // the genvar is declared apart, because Icarus rejects part selects on an inline genvar here
  genvar p;
  for (p = 0; p < 8; p++) begin : g_partition
    lane_partition u_partition (
      .core_clk           (clk),
      .core_rst_n         (core_rst_n),
      .rx_clk             (rx_clk_lane[p]),
      .rx_rst_n           (rx_rst_n_lane[p]),
      .tx_clk             ((p < 4) ? tx_clk_a : tx_clk_b),
      .tx_rst_n           ((p < 4) ? tx_rst_n_a : tx_rst_n_b),
      .scan_clk           (clk),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in[8*p +: 8]),
      .scan_out           (scan_out[8*p +: 8]),
      .serdes_rx_data     (serdes_rx_lane[p]),
      .serdes_tx_data     (serdes_tx_lane[p]),
      .time_gray          (time_gray[16*p +: 16]),
      .cfg_otn            (partition_otn[p]),
      .cfg_marker_spacing (partition_spacing[15*p +: 15]),
      .lane_base          (5'(5 * (p % 4))),
      .rx_block_lock      (rx_block_lock[5*p +: 5]),
      .rx_lane_locked     (rx_lane_locked[5*p +: 5]),
      .rx_lane_id         (rx_lane_id[25*p +: 25]),
      .rx_head_valid      (rx_head_valid[5*p +: 5]),
      .rx_head_more       (rx_head_more[5*p +: 5]),
      .rx_head_data       (rx_head_data[330*p +: 330]),
      .rx_head_marker     (rx_head_marker[5*p +: 5]),
      .rx_head_stamp      (rx_head_stamp[90*p +: 90]),
      .rx_head_position   (rx_head_position[55*p +: 55]),
      .rx_pop             (rx_pop[5*p +: 5]),
      .tx_ready           (tx_ready[p]),
      .tx_valid           (tx_valid[5*p +: 5]),
      .tx_marker          (tx_marker[5*p +: 5]),
      .tx_block           (tx_block[330*p +: 330]),
      .tx_fill            (tx_fill[25*p +: 25]),
      .tx_depart_strobe   (tx_depart_strobe[p]),
      .tx_depart_lane     (tx_depart_lane[3*p +: 3]),
      .tx_depart_index    (tx_depart_index[16*p +: 16]),
      .tx_depart_time     (tx_depart_time[18*p +: 18])
    );
  end

  assign scan_out[79:64] = 16'h0000;

  // lane reorder per client
  logic          a_group_valid;
  logic [263:0]  a_group_data;
  logic          a_group_frame;
  logic [71:0]   a_group_stamp;
  logic          a_group_take;
  logic          a_aligned;
  logic          a_align_lost;
  logic          b_group_valid;
  logic [263:0]  b_group_data;
  logic          b_group_frame;
  logic [71:0]   b_group_stamp;
  logic          b_group_take;
  logic          b_aligned;
  logic          b_align_lost;

  lane_reorder #(
    .CLIENT_SLOT (1'b0)
  ) u_reorder_a (
    .clk           (clk),
    .reset         (core_reset[RESET_REORDER_A]),
    .slot          (slot),
    .cfg_otn       (cfg_otn_a),
    .head_valid    (rx_head_valid[19:0]),
    .head_more     (rx_head_more[19:0]),
    .head_data     (rx_head_data[20*66-1:0]),
    .head_marker   (rx_head_marker[19:0]),
    .head_stamp    (rx_head_stamp[20*18-1:0]),
    .head_position (rx_head_position[20*11-1:0]),
    .lane_locked   (rx_lane_locked[19:0]),
    .lane_id       (rx_lane_id[20*5-1:0]),
    .pop           (rx_pop[19:0]),
    .group_valid   (a_group_valid),
    .group_data    (a_group_data),
    .group_frame   (a_group_frame),
    .group_stamp   (a_group_stamp),
    .group_take    (a_group_take),
    .aligned       (a_aligned),
    .align_lost    (a_align_lost)
  );

  lane_reorder #(
    .CLIENT_SLOT (1'b1)
  ) u_reorder_b (
    .clk           (clk),
    .reset         (core_reset[RESET_REORDER_B]),
    .slot          (slot),
    .cfg_otn       (cfg_otn_b),
    .head_valid    (rx_head_valid[39:20]),
    .head_more     (rx_head_more[39:20]),
    .head_data     (rx_head_data[40*66-1:20*66]),
    .head_marker   (rx_head_marker[39:20]),
    .head_stamp    (rx_head_stamp[40*18-1:20*18]),
    .head_position (rx_head_position[40*11-1:20*11]),
    .lane_locked   (rx_lane_locked[39:20]),
    .lane_id       (rx_lane_id[40*5-1:20*5]),
    .pop           (rx_pop[39:20]),
    .group_valid   (b_group_valid),
    .group_data    (b_group_data),
    .group_frame   (b_group_frame),
    .group_stamp   (b_group_stamp),
    .group_take    (b_group_take),
    .aligned       (b_aligned),
    .align_lost    (b_align_lost)
  );

  // ingress pipeline
  logic          a_wr_valid;
  logic [256:0]  a_wr_block;
  logic          b_wr_valid;
  logic [256:0]  b_wr_block;
  logic          a_stamped;
  logic          b_stamped;

  ingress_pipeline u_ingress (
    .clk           (clk),
    .reset         (core_reset[RESET_INGRESS]),
    .slot          (slot),
    .time_count    (time_count),
    .tod_ns        (tod_ns),
    .tod_frac      (tod_frac[31:29]),
    .cfg_otn_a     (cfg_otn_a),
    .cfg_otn_b     (cfg_otn_b),
    .cfg_ptp_a     (cfg_ptp_a),
    .cfg_ptp_b     (cfg_ptp_b),
    .a_group_valid (a_group_valid),
    .a_group_data  (a_group_data),
    .a_group_frame (a_group_frame),
    .a_group_stamp (a_group_stamp),
    .a_group_take  (a_group_take),
    .a_aligned     (a_aligned),
    .b_group_valid (b_group_valid),
    .b_group_data  (b_group_data),
    .b_group_frame (b_group_frame),
    .b_group_stamp (b_group_stamp),
    .b_group_take  (b_group_take),
    .b_aligned     (b_aligned),
    .a_wr_valid    (a_wr_valid),
    .a_wr_block    (a_wr_block),
    .b_wr_valid    (b_wr_valid),
    .b_wr_block    (b_wr_block),
    .a_stamped     (a_stamped),
    .b_stamped     (b_stamped)
  );

  // ingress superblock buffers and mappers
  logic [6:0]    map_a_wr_ptr;
  logic [6:0]    map_a_rd_ptr;
  logic [6:0]    map_a_level;
  logic          map_a_rd_en;
  logic [5:0]    map_a_rd_addr;
  logic [256:0]  map_a_rd_data;
  logic          map_a_overflow;
  logic          map_a_underflow;
  logic [6:0]    map_b_wr_ptr;
  logic [6:0]    map_b_rd_ptr;
  logic [6:0]    map_b_level;
  logic          map_b_rd_en;
  logic [5:0]    map_b_rd_addr;
  logic [256:0]  map_b_rd_data;
  logic          map_b_overflow;
  logic          map_b_underflow;

  superblock_buffer u_map_buffer_a (
    .clk      (clk),
    .reset    (core_reset[RESET_MAP_BUFFER_A]),
    .wr_slot  (~slot),
    .wr_valid (a_wr_valid),
    .wr_block (a_wr_block),
    .wr_ptr   (map_a_wr_ptr),
    .rd_en    (map_a_rd_en),
    .rd_addr  (map_a_rd_addr),
    .rd_data  (map_a_rd_data),
    .rd_ptr   (map_a_rd_ptr),
    .level    (map_a_level),
    .overflow (map_a_overflow)
  );

  mapper u_mapper_a (
    .clk              (clk),
    .reset            (core_reset[RESET_MAPPER_A]),
    .rd_slot          (slot),
    .cfg_otn          (cfg_otn_a),
    .aligned          (a_aligned),
    .framer_count     (framer_map_a_count),
    .framer_row_start (framer_map_a_row_start),
    .framer_data      (framer_map_a_data),
    .framer_offset    (framer_map_a_offset),
    .framer_level     (framer_map_a_level),
    .framer_fail      (framer_map_a_fail),
    .rd_en            (map_a_rd_en),
    .rd_addr          (map_a_rd_addr),
    .rd_data          (map_a_rd_data),
    .rd_ptr           (map_a_rd_ptr),
    .wr_ptr           (map_a_wr_ptr),
    .level            (map_a_level),
    .underflow        (map_a_underflow)
  );

  superblock_buffer u_map_buffer_b (
    .clk      (clk),
    .reset    (core_reset[RESET_MAP_BUFFER_B]),
    .wr_slot  (slot),
    .wr_valid (b_wr_valid),
    .wr_block (b_wr_block),
    .wr_ptr   (map_b_wr_ptr),
    .rd_en    (map_b_rd_en),
    .rd_addr  (map_b_rd_addr),
    .rd_data  (map_b_rd_data),
    .rd_ptr   (map_b_rd_ptr),
    .level    (map_b_level),
    .overflow (map_b_overflow)
  );

  mapper u_mapper_b (
    .clk              (clk),
    .reset            (core_reset[RESET_MAPPER_B]),
    .rd_slot          (~slot),
    .cfg_otn          (cfg_otn_b),
    .aligned          (b_aligned),
    .framer_count     (framer_map_b_count),
    .framer_row_start (framer_map_b_row_start),
    .framer_data      (framer_map_b_data),
    .framer_offset    (framer_map_b_offset),
    .framer_level     (framer_map_b_level),
    .framer_fail      (framer_map_b_fail),
    .rd_en            (map_b_rd_en),
    .rd_addr          (map_b_rd_addr),
    .rd_data          (map_b_rd_data),
    .rd_ptr           (map_b_rd_ptr),
    .wr_ptr           (map_b_wr_ptr),
    .level            (map_b_level),
    .underflow        (map_b_underflow)
  );

  // demappers and egress superblock buffers
  logic          demap_a_wr_valid;
  logic [256:0]  demap_a_wr_block;
  logic [6:0]    demap_a_wr_ptr;
  logic [6:0]    demap_a_rd_ptr;
  logic [6:0]    demap_a_level;
  logic          demap_a_rd_en;
  logic [5:0]    demap_a_rd_addr;
  logic [256:0]  demap_a_rd_data;
  logic          demap_a_overflow;
  logic          demap_b_wr_valid;
  logic [256:0]  demap_b_wr_block;
  logic [6:0]    demap_b_wr_ptr;
  logic [6:0]    demap_b_rd_ptr;
  logic [6:0]    demap_b_level;
  logic          demap_b_rd_en;
  logic [5:0]    demap_b_rd_addr;
  logic [256:0]  demap_b_rd_data;
  logic          demap_b_overflow;

  demapper u_demapper_a (
    .clk              (clk),
    .reset            (core_reset[RESET_DEMAPPER_A]),
    .wr_slot          (slot),
    .framer_data      (framer_demap_a_data),
    .framer_count     (framer_demap_a_count),
    .framer_row_start (framer_demap_a_row_start),
    .framer_offset    (framer_demap_a_offset),
    .framer_level     (framer_demap_a_level),
    .wr_valid         (demap_a_wr_valid),
    .wr_block         (demap_a_wr_block),
    .level            (demap_a_level)
  );

  superblock_buffer u_demap_buffer_a (
    .clk      (clk),
    .reset    (core_reset[RESET_DEMAP_BUFFER_A]),
    .wr_slot  (slot),
    .wr_valid (demap_a_wr_valid),
    .wr_block (demap_a_wr_block),
    .wr_ptr   (demap_a_wr_ptr),
    .rd_en    (demap_a_rd_en),
    .rd_addr  (demap_a_rd_addr),
    .rd_data  (demap_a_rd_data),
    .rd_ptr   (demap_a_rd_ptr),
    .level    (demap_a_level),
    .overflow (demap_a_overflow)
  );

  demapper u_demapper_b (
    .clk              (clk),
    .reset            (core_reset[RESET_DEMAPPER_B]),
    .wr_slot          (~slot),
    .framer_data      (framer_demap_b_data),
    .framer_count     (framer_demap_b_count),
    .framer_row_start (framer_demap_b_row_start),
    .framer_offset    (framer_demap_b_offset),
    .framer_level     (framer_demap_b_level),
    .wr_valid         (demap_b_wr_valid),
    .wr_block         (demap_b_wr_block),
    .level            (demap_b_level)
  );

  superblock_buffer u_demap_buffer_b (
    .clk      (clk),
    .reset    (core_reset[RESET_DEMAP_BUFFER_B]),
    .wr_slot  (~slot),
    .wr_valid (demap_b_wr_valid),
    .wr_block (demap_b_wr_block),
    .wr_ptr   (demap_b_wr_ptr),
    .rd_en    (demap_b_rd_en),
    .rd_addr  (demap_b_rd_addr),
    .rd_data  (demap_b_rd_data),
    .rd_ptr   (demap_b_rd_ptr),
    .level    (demap_b_level),
    .overflow (demap_b_overflow)
  );

  // egress pipeline
  logic          a_corrected;
  logic          b_corrected;
  logic          a_demap_underflow;
  logic          b_demap_underflow;
  logic [15:0]   a_last_sequence;
  logic [31:0]   a_last_egress;
  logic [15:0]   b_last_sequence;
  logic [31:0]   b_last_egress;

  egress_pipeline u_egress (
    .clk                (clk),
    .reset              (core_reset[RESET_EGRESS +: RESET_EGRESS_UNITS]),
    .slot               (slot),
    .time_count         (time_count),
    .tod_ns             (tod_ns),
    .tod_frac           (tod_frac),
    .cfg_otn_a          (cfg_otn_a),
    .cfg_otn_b          (cfg_otn_b),
    .cfg_ptp_a          (cfg_ptp_a),
    .cfg_ptp_b          (cfg_ptp_b),
    .cfg_marker_spacing (cfg_marker_spacing),
    .a_rd_en            (demap_a_rd_en),
    .a_rd_addr          (demap_a_rd_addr),
    .a_rd_data          (demap_a_rd_data),
    .a_wr_ptr           (demap_a_wr_ptr),
    .a_rd_ptr           (demap_a_rd_ptr),
    .b_rd_en            (demap_b_rd_en),
    .b_rd_addr          (demap_b_rd_addr),
    .b_rd_data          (demap_b_rd_data),
    .b_wr_ptr           (demap_b_wr_ptr),
    .b_rd_ptr           (demap_b_rd_ptr),
    .tx_valid           (tx_valid),
    .tx_marker          (tx_marker),
    .tx_block           (tx_block),
    .tx_ready           (tx_ready),
    .tx_fill            (tx_fill),
    .tx_depart_strobe   (tx_depart_strobe),
    .tx_depart_lane     (tx_depart_lane),
    .tx_depart_index    (tx_depart_index),
    .tx_depart_time     (tx_depart_time),
    .a_corrected        (a_corrected),
    .b_corrected        (b_corrected),
    .a_underflow        (a_demap_underflow),
    .b_underflow        (b_demap_underflow),
    .a_last_sequence    (a_last_sequence),
    .a_last_egress      (a_last_egress),
    .b_last_sequence    (b_last_sequence),
    .b_last_egress      (b_last_egress)
  );

  // control
  control u_control (
    .core_clk           (clk),
    .core_reset         (core_reset[RESET_CONTROL]),
    .apb_clk            (apb_clock),
    .apb_reset          (apb_reset),
    .apb_core_reset     (apb_core_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .a_lane_locked      (rx_lane_locked[19:0]),
    .a_lane_id          (rx_lane_id[20*5-1:0]),
    .b_lane_locked      (rx_lane_locked[39:20]),
    .b_lane_id          (rx_lane_id[40*5-1:20*5]),
    .a_aligned          (a_aligned),
    .b_aligned          (b_aligned),
    .a_align_lost       (a_align_lost),
    .b_align_lost       (b_align_lost),
    .a_stamped          (a_stamped),
    .b_stamped          (b_stamped),
    .a_corrected        (a_corrected),
    .b_corrected        (b_corrected),
    .a_map_overflow     (map_a_overflow),
    .a_map_underflow    (map_a_underflow),
    .a_demap_overflow   (demap_a_overflow),
    .a_demap_underflow  (a_demap_underflow),
    .b_map_overflow     (map_b_overflow),
    .b_map_underflow    (map_b_underflow),
    .b_demap_overflow   (demap_b_overflow),
    .b_demap_underflow  (b_demap_underflow),
    .a_last_sequence    (a_last_sequence),
    .a_last_egress      (a_last_egress),
    .b_last_sequence    (b_last_sequence),
    .b_last_egress      (b_last_egress),
    .slot               (slot),
    .time_count         (time_count),
    .time_gray          (time_gray),
    .tod_sec            (tod_sec),
    .tod_ns             (tod_ns),
    .tod_frac           (tod_frac),
    .cfg_otn_a          (cfg_otn_a),
    .cfg_otn_b          (cfg_otn_b),
    .cfg_ptp_a          (cfg_ptp_a),
    .cfg_ptp_b          (cfg_ptp_b),
    .cfg_marker_spacing (cfg_marker_spacing)
  );

endmodule
