module egress_crc_multiply (
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [31:0] product
);

  // x^k mod the polynomial in natural order (bit j is x^j), for k = 32 to 62
  function automatic logic [31*32-1:0] residues();
    logic [31:0] value;
    value = 32'h04C1_1DB7;
    for (int k = 0; k < 31; k++) begin
      residues[32*k +: 32] = value;
      value = {value[30:0], 1'b0} ^ (value[31] ? 32'h04C1_1DB7 : 32'h0);
    end
  endfunction

  localparam logic [31*32-1:0] RESIDUES = residues();

  logic [31:0] left_natural;
  logic [31:0] right_natural;
  logic [62:0] full;
  logic [31:0] reduced;

  // operands arrive reflected like the CRC register
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      left_natural[j] = left[31-j];
      right_natural[j] = right[31-j];
    end
  end

  // carry-less product
  always_comb begin
    full = '0;
    for (int i = 0; i < 32; i++) begin
      full[i +: 32] = full[i +: 32] ^ (left_natural[i] ? right_natural : 32'h0);
    end
  end

  // fold the upper terms back with their fixed residues
  always_comb begin
    reduced = full[31:0];
    for (int k = 32; k < 63; k++) begin
      reduced = reduced ^ (full[k] ? RESIDUES[32*(k-32) +: 32] : 32'h0);
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      product[j] = reduced[31-j];
    end
  end

endmodule
