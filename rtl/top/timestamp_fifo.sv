module timestamp_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        head_from_memory;
  logic [31:0] bypass;
  logic [31:0] read_word;
  logic [31:0] read_unused;
  logic        refill;
  logic        read_enable;
  logic        through;
  logic        write_enable;

  // the head is refilled from memory when it holds entries, else straight from a push
  assign refill = ~head_valid | pop;
  assign read_enable = refill & (stored != 8'd0);
  assign through = refill & (stored == 8'd0) & push;
  assign write_enable = push & ~through & (stored != 8'd128);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_from_memory <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (refill) begin
        head_valid <= read_enable | through;
        head_from_memory <= read_enable;
      end
      if (write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored <= stored + {7'd0, write_enable} - {7'd0, read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (through) begin
      bypass <= push_data;
    end
  end

  assign head_data = head_from_memory ? read_word : bypass;

  // an entry takes the low half of the 64-bit word, and the high half is written as zero
  two_port_ram u_memory (
    .wr_clk  (clk),
    .wr_en   (write_enable),
    .wr_addr (write_pointer),
    .wr_data ({32'd0, push_data}),
    .rd_clk  (clk),
    .rd_en   (read_enable),
    .rd_addr (read_pointer),
    .rd_data ({read_unused, read_word})
  );

endmodule
