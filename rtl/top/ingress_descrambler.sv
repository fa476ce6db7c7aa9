module ingress_descrambler (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid,
  input  logic         client,
  input  logic         otn,
  input  logic [1:0]   client_clear,
  input  logic [263:0] scrambled,
  output logic [263:0] plain
);

  logic [57:0]  history_a;
  logic [57:0]  history_b;
  logic [57:0]  history;
  logic [255:0] stream;
  logic [313:0] extended;
  logic [1:0]   primed;

  // payload bits of the four blocks in transmission order
  for (genvar i = 0; i < 4; i++) begin : g_block
    assign stream[64*i +: 64] = scrambled[66*i + 2 +: 64];
  end

  assign history = client ? history_b : history_a;
  assign extended = {stream, history};

  // x^58 + x^39 + 1 over received bits; OTN words and sync headers pass unchanged
  always_comb begin
    plain = scrambled;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 64; k++) begin
        plain[66*i + 2 + k] = scrambled[66*i + 2 + k] ^ (~otn & (extended[64*i + k + 19] ^ extended[64*i + k]));
      end
    end
    if (!otn && !primed[client]) begin
      plain[65:0] = {{8{7'h1E}}, 8'h1E, 2'b01};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_a <= '0;
      history_b <= '0;
    end else if (valid & ~otn) begin
      if (client) begin
        history_b <= stream[255:198];
      end else begin
        history_a <= stream[255:198];
      end
    end
  end

  // the history is stale for the first group after alignment, because blocks before the marker
  // row never reach the descrambler, so that group's first block is sent as an error block
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset || client_clear[c]) begin
        primed[c] <= 1'b0;
      end else if (valid && !otn && (client == 1'(c))) begin
        primed[c] <= 1'b1;
      end
    end
  end

endmodule
