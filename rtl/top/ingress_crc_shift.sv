module ingress_crc_shift #(
  parameter int BITS = 8
) (
  input  logic [31:0] state,
  output logic [31:0] shifted
);

  // rows of the matrix that advances the reflected CRC-32 register over BITS zero bits
  function automatic logic [1023:0] shift_rows(input int steps);
    logic [31:0] column;
    logic [1023:0] rows;
    rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = 32'd1 << k;
      for (int s = 0; s < steps; s++) begin
        column = column[0] ? ((column >> 1) ^ 32'hEDB88320) : (column >> 1);
      end
      for (int i = 0; i < 32; i++) begin
        rows[32*i + k] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] ROWS = shift_rows(BITS);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign shifted[i] = ^(state & ROWS[32*i +: 32]);
  end

endmodule
