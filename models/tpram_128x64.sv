module tpram_128x64 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [6:0]  addr0,
  input  logic [63:0] din0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [6:0]  addr1,
  output logic [63:0] dout1
);

  logic [63:0] mem [0:127];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      mem[addr0] <= din0;
    end
  end

  // registered read; a read and a write of one address in one cycle return the old word
  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
