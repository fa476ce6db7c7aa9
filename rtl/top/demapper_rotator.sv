module demapper_rotator #(
  parameter int COPIES = 8,
  parameter int SLICE = 33
) (
  input  logic [256:0]        data,
  input  logic [COPIES*9-1:0] amount,
  output logic [256:0]        result
);

  // rotation modulo 257, data bit j landing at (j + amount) mod 257. Each bit is selected by
  // the copy of the amount that owns its slice.
  for (genvar k = 0; k < 9; k++) begin : g_stage
    localparam int STEP = 1 << k;

    logic [256:0] source;
    logic [256:0] value;

    if (k == 0) begin : g_data
      assign source = data;
    end else begin : g_previous
      assign source = g_stage[k-1].value;
    end

    for (genvar b = 0; b < 257; b++) begin : g_bit
      localparam int OWNER = b / SLICE;
      localparam int FROM = (b - STEP + 257) % 257;

      assign value[b] = amount[OWNER*9+k] ? source[FROM] : source[b];
    end
  end

  assign result = g_stage[8].value;

endmodule
