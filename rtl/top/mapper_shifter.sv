module mapper_shifter #(
  parameter int COPIES = 8
) (
  input  logic [513:0]          window,
  input  logic [COPIES*9-1:0]   amount,
  output logic [256:0]          result
);

  // largest step first, stage k keeping the 257 + 2^k - 1 bits that later stages can still reach.
  // The copies of the amount share each stage evenly, to keep their fanout low.
  for (genvar k = 8; k >= 0; k--) begin : g_stage
    localparam int STEP = 1 << k;
    localparam int OUT_WIDTH = 257 + STEP - 1;
    localparam int IN_WIDTH = (k == 8) ? 514 : 257 + 2 * STEP - 1;

    logic [IN_WIDTH-1:0]  source;
    logic [OUT_WIDTH-1:0] value;

    if (k == 8) begin : g_window
      assign source = window;
    end else begin : g_previous
      assign source = g_stage[k+1].value;
    end

    for (genvar x = 0; x < OUT_WIDTH; x++) begin : g_bit
      localparam int OWNER = x * COPIES / OUT_WIDTH;

      if (x + STEP < IN_WIDTH) begin : g_mux
        assign value[x] = amount[OWNER*9+k] ? source[x+STEP] : source[x];
      end else begin : g_edge
        // reached only with an amount of 256, after which these bits are not used
        assign value[x] = source[x];
      end
    end
  end

  assign result = g_stage[0].value;

endmodule
