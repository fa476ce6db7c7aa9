module tx_depart_return (
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic [4:0]  pair_valid,
  input  logic [79:0] pair_index,
  input  logic [89:0] pair_time,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        depart_strobe,
  output logic [2:0]  depart_lane,
  output logic [15:0] depart_index,
  output logic [17:0] depart_time
);

  logic [1:0]  hold_count;
  logic [2:0]  lane;
  logic        toggle;
  logic        mailbox_valid;
  logic [2:0]  mailbox_lane;
  logic [15:0] mailbox_index;
  logic [17:0] mailbox_time;
  logic        toggle_core;
  logic        toggle_seen;
  logic        arrived;

  // mailbox in tx_clk
  // each pair stays for four tx_clk cycles after its toggle, which covers the synchroniser and
  // the capture in core_clk with more than 5 ns to spare
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      hold_count <= '0;
      lane <= '0;
      toggle <= 1'b0;
      mailbox_valid <= 1'b0;
    end else begin
      hold_count <= hold_count + 2'd1;
      if (hold_count == 2'd3) begin
        lane <= (lane == 3'd4) ? 3'd0 : lane + 3'd1;
        toggle <= !toggle;
        mailbox_valid <= pair_valid[lane];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (hold_count == 2'd3) begin
      mailbox_lane <= lane;
      mailbox_index <= pair_index[lane*16 +: 16];
      mailbox_time <= pair_time[lane*18 +: 18];
    end
  end

  // capture in core_clk
  sync_cell #(.WIDTH(1)) toggle_sync (
    .clk (core_clk),
    .d   (toggle),
    .q   (toggle_core)
  );

  assign arrived = toggle_core != toggle_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      toggle_seen <= 1'b0;
      depart_strobe <= 1'b0;
      depart_lane <= '0;
      depart_index <= '0;
      depart_time <= '0;
    end else begin
      toggle_seen <= toggle_core;
      depart_strobe <= arrived && mailbox_valid;
      if (arrived && mailbox_valid) begin
        depart_lane <= mailbox_lane;
        depart_index <= mailbox_index;
        depart_time <= mailbox_time;
      end
    end
  end

endmodule
