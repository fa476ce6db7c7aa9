module egress_crc_power (
  input  logic [5:0]  bytes,
  output logic [31:0] power
);

  // x^(8j) mod the Ethernet CRC polynomial, reflected like the CRC register (bit 31 is x^0)
  function automatic logic [33*32-1:0] powers();
    logic [31:0] value;
    value = 32'h8000_0000;
    for (int j = 0; j <= 32; j++) begin
      powers[32*j +: 32] = value;
      for (int n = 0; n < 8; n++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
      end
    end
  endfunction

  localparam logic [33*32-1:0] POWERS = powers();

  assign power = (bytes > 6'd32) ? 32'h0 : POWERS[32*bytes +: 32];

endmodule
