module superblock_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         wr_slot,
  input  logic         wr_valid,
  input  logic [256:0] wr_block,
  output logic [6:0]   wr_ptr,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [256:0] rd_data,
  input  logic [6:0]   rd_ptr,
  output logic [6:0]   level,
  output logic         overflow
);

  logic write;
  logic read;

  assign level = wr_ptr - rd_ptr;
  assign write = wr_slot & wr_valid & ~level[6] & ~reset;
  assign read = ~wr_slot & rd_en & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ptr <= '0;
      overflow <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      overflow <= wr_slot & wr_valid & level[6];
    end
  end

  // the single port takes the write slots and the read slots in turn
  logic [255:0] ram_rd_data;

  superblock_ram u_ram (
    .clk     (clk),
    .enable  (write | read),
    .write   (wr_slot),
    .addr    (wr_slot ? wr_ptr[5:0] : rd_addr),
    .wr_data (wr_block[255:0]),
    .rd_data (ram_rd_data)
  );

  // bit 256 of every entry in flip-flops beside the memory
  logic [63:0] top_bit;
  logic        rd_top_bit;

  always_ff @(posedge clk) begin
    if (write) begin
      top_bit[wr_ptr[5:0]] <= wr_block[256];
    end
    if (read) begin
      rd_top_bit <= top_bit[rd_addr];
    end
  end

  assign rd_data = {rd_top_bit, ram_rd_data};

endmodule
