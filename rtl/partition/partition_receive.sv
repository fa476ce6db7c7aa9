module partition_receive #(
  parameter int RX_ELASTIC_DEPTH = 12
) (
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [63:0]  serdes_rx_data,
  input  logic [15:0]  time_gray,
  input  logic         cfg_otn,
  input  logic [14:0]  cfg_marker_spacing,
  output logic [4:0]   rx_block_lock,
  output logic [4:0]   rx_lane_locked,
  output logic [24:0]  rx_lane_id,
  output logic [4:0]   rx_head_valid,
  output logic [4:0]   rx_head_more,
  output logic [329:0] rx_head_data,
  output logic [4:0]   rx_head_marker,
  output logic [89:0]  rx_head_stamp,
  output logic [54:0]  rx_head_position,
  input  logic [4:0]   rx_pop
);

  // configuration
  logic        otn;
  logic [14:0] marker_spacing;
  logic        otn_core;

  sync_cell #(
    .WIDTH (16)
  ) config_sync (
    .clk (rx_clk),
    .d   ({cfg_otn, cfg_marker_spacing}),
    .q   ({otn, marker_spacing})
  );

  sync_cell #(
    .WIDTH (1)
  ) config_core_sync (
    .clk (core_clk),
    .d   (cfg_otn),
    .q   (otn_core)
  );

  // time sample
  logic [15:0] time_gray_rx;
  logic [15:0] time_decoded;
  logic [15:0] time_count;

  sync_cell #(
    .WIDTH (16)
  ) time_sync (
    .clk (rx_clk),
    .d   (time_gray),
    .q   (time_gray_rx)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      time_decoded[i] = ^(time_gray_rx >> i);
    end
  end

  always_ff @(posedge rx_clk) begin
    time_count <= time_decoded;
  end

  // bit demultiplex
  logic        started;
  logic [63:0] lane_word;
  logic [2:0]  lane;
  logic [15:0] group_time;

  rx_lane_demux demux (
    .clk            (rx_clk),
    .reset          (rx_reset),
    .serdes_rx_data (serdes_rx_data),
    .time_binary    (time_count),
    .started        (started),
    .lane_word      (lane_word),
    .lane           (lane),
    .group_time     (group_time)
  );

  // alignment engine shared by the five lanes
  logic        offset_write;
  logic [2:0]  offset_lane;
  logic [6:0]  offset_value;
  logic [2:0]  sample_lane;
  logic [6:0]  sample_offset;
  logic [15:0] sample_time;
  logic        block_valid;
  logic        block_emit;
  logic [2:0]  block_lane;
  logic [6:0]  block_offset;
  logic [65:0] block;
  logic        fas_found;
  logic [5:0]  fas_offset;

  rx_window lane_window (
    .clk           (rx_clk),
    .reset         (rx_reset),
    .otn           (otn),
    .word_valid    (started),
    .lane_word     (lane_word),
    .lane          (lane),
    .group_time    (group_time),
    .offset_write  (offset_write),
    .offset_lane   (offset_lane),
    .offset_value  (offset_value),
    .sample_lane   (sample_lane),
    .sample_offset (sample_offset),
    .sample_time   (sample_time),
    .block_valid   (block_valid),
    .block_emit    (block_emit),
    .block_lane    (block_lane),
    .block_offset  (block_offset),
    .block         (block),
    .fas_found     (fas_found),
    .fas_offset    (fas_offset)
  );

  logic [19:0] stamp;

  rx_stamp stamper (
    .clk           (rx_clk),
    .otn           (otn),
    .sample_lane   (sample_lane),
    .sample_offset (sample_offset),
    .sample_time   (sample_time),
    .stamp         (stamp)
  );

  logic        entry_valid;
  logic [2:0]  entry_lane;
  logic [65:0] entry_block;
  logic        entry_marker;
  logic [10:0] entry_position;
  logic [4:0]  block_lock;
  logic [4:0]  lane_locked;
  logic [24:0] lane_id;

  rx_lock lock (
    .clk            (rx_clk),
    .reset          (rx_reset),
    .otn            (otn),
    .marker_spacing (marker_spacing),
    .block_valid    (block_valid),
    .block_emit     (block_emit),
    .block_lane     (block_lane),
    .block_offset   (block_offset),
    .block          (block),
    .fas_found      (fas_found),
    .fas_offset     (fas_offset),
    .offset_write   (offset_write),
    .offset_lane    (offset_lane),
    .offset_value   (offset_value),
    .entry_valid    (entry_valid),
    .entry_lane     (entry_lane),
    .entry_block    (entry_block),
    .entry_marker   (entry_marker),
    .entry_position (entry_position),
    .block_lock     (block_lock),
    .lane_locked    (lane_locked),
    .lane_id        (lane_id)
  );

  // elastic buffer into core_clk
  logic        settled;
  logic        core_entry_valid;
  logic [100:0] core_entry;

  rx_elastic #(
    .DEPTH (RX_ELASTIC_DEPTH),
    .WIDTH (101)
  ) elastic (
    .rx_clk      (rx_clk),
    .rx_reset    (rx_reset),
    .write_valid (entry_valid),
    .write_data  ({entry_marker, stamp, entry_position, entry_lane, entry_block}),
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .settled     (settled),
    .read_valid  (core_entry_valid),
    .read_data   (core_entry)
  );

  // deskew FIFOs and heads
  logic [4:0] overrun;

  rx_deskew deskew (
    .clk           (core_clk),
    .reset         (core_reset),
    .otn           (otn_core),
    .entry_valid   (core_entry_valid),
    .entry         (core_entry),
    .pop           (rx_pop),
    .overrun       (overrun),
    .head_valid    (rx_head_valid),
    .head_more     (rx_head_more),
    .head_data     (rx_head_data),
    .head_marker   (rx_head_marker),
    .head_stamp    (rx_head_stamp),
    .head_position (rx_head_position)
  );

  // lock status into core_clk
  // an overrun drops marker lock until the lane has drained, so the top realigns the client
  logic [4:0]  block_lock_core;
  logic [4:0]  lane_locked_core;
  logic [24:0] lane_id_core;

  sync_cell #(
    .WIDTH (35)
  ) status_sync (
    .clk (core_clk),
    .d   ({block_lock, lane_locked, lane_id}),
    .q   ({block_lock_core, lane_locked_core, lane_id_core})
  );

  always_ff @(posedge core_clk) begin
    if (core_reset || !settled) begin
      rx_block_lock <= '0;
      rx_lane_locked <= '0;
      rx_lane_id <= '0;
    end else begin
      rx_block_lock <= block_lock_core;
      rx_lane_locked <= lane_locked_core & ~overrun;
      rx_lane_id <= lane_id_core;
    end
  end

endmodule
