module partition_transmit (
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         core_clk,
  input  logic         core_reset,
  output logic [63:0]  serdes_tx_data,
  input  logic [15:0]  time_gray,
  input  logic         cfg_otn,
  // the marker slots come from the egress, so the spacing has no use on transmit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]  cfg_marker_spacing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   lane_base,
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

  logic         running;
  logic         running_core;
  logic         otn;
  logic [4:0]   base;
  logic [15:0]  time_gray_tx;
  logic [15:0]  time_decoded;
  logic [15:0]  time_count;
  logic         step;
  logic [334:0] read_data;
  logic [4:0]   empty;
  logic [79:0]  read_count;
  logic [4:0]   advance;
  logic [319:0] lane_word;
  logic [319:0] group_word;
  logic [319:0] group;
  logic [4:0]   pair_valid;
  logic [79:0]  pair_index;
  logic [89:0]  pair_time;

  // transmit side running, seen in core_clk
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  sync_cell #(.WIDTH(1)) running_sync (
    .clk (core_clk),
    .d   (running),
    .q   (running_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_ready <= 1'b0;
    end else begin
      tx_ready <= running_core;
    end
  end

  // configuration into tx_clk
  sync_cell #(.WIDTH(6)) config_sync (
    .clk (tx_clk),
    .d   ({cfg_otn, lane_base}),
    .q   ({otn, base})
  );

  // time sample
  sync_cell #(.WIDTH(16)) time_sync (
    .clk (tx_clk),
    .d   (time_gray),
    .q   (time_gray_tx)
  );

  tx_gray_to_binary #(.WIDTH(16)) time_decode (
    .gray   (time_gray_tx),
    .binary (time_decoded)
  );

  always_ff @(posedge tx_clk) begin
    time_count <= time_decoded;
  end

  // lanes
  for (genvar l = 0; l < 5; l++) begin : lanes
    tx_fifo fifo (
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .write_valid  (tx_valid[l] && tx_ready),
      .write_marker (tx_marker[l]),
      .write_block  (tx_block[l*66 +: 66]),
      .fill         (tx_fill[l*5 +: 5]),
      .tx_clk       (tx_clk),
      .tx_reset     (tx_reset),
      .advance      (advance[l]),
      .read_data    (read_data[l*67 +: 67]),
      .empty        (empty[l]),
      .read_count   (read_count[l*16 +: 16])
    );
  end

  tx_gearbox gearbox (
    .clk        (tx_clk),
    .reset      (tx_reset),
    .otn        (otn),
    .lane_base  (base),
    .time_count (time_count),
    .read_data  (read_data),
    .empty      (empty),
    .read_count (read_count),
    .advance    (advance),
    .step       (step),
    .lane_word  (lane_word),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_time  (pair_time)
  );

  // bit interleave
  // serial bit k of the group comes from lane k mod 5, bit k div 5, and word 0 leaves at the
  // step edge, after which the group shifts down one word per cycle
  always_comb begin
    for (int k = 0; k < 320; k++) begin
      group_word[k] = lane_word[(k % 5) * 64 + k / 5];
    end
  end

  always_ff @(posedge tx_clk) begin
    if (step) begin
      group <= group_word;
    end else begin
      group <= {64'h0, group[319:64]};
    end
  end

  assign serdes_tx_data = group[63:0];

  // departure pairs to core_clk
  tx_depart_return depart_return (
    .tx_clk        (tx_clk),
    .tx_reset      (tx_reset),
    .pair_valid    (pair_valid),
    .pair_index    (pair_index),
    .pair_time     (pair_time),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .depart_strobe (tx_depart_strobe),
    .depart_lane   (tx_depart_lane),
    .depart_index  (tx_depart_index),
    .depart_time   (tx_depart_time)
  );

endmodule
