module two_port_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  tpram_128x64 u_ram (
    .clk0  (wr_clk),
    .csb0  (~wr_en),
    .web0  (1'b0),
    .addr0 (wr_addr),
    .din0  (wr_data),
    .clk1  (rd_clk),
    .csb1  (~rd_en),
    .addr1 (rd_addr),
    .dout1 (rd_data)
  );

endmodule
