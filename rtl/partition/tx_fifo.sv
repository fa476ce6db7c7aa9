module tx_fifo (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        write_valid,
  input  logic        write_marker,
  input  logic [65:0] write_block,
  output logic [4:0]  fill,
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        advance,
  output logic [66:0] read_data,
  output logic        empty,
  output logic [15:0] read_count
);

  logic        input_valid;
  logic        input_marker;
  logic [65:0] input_block;
  logic [66:0] entry [16];
  logic        full;
  logic        write;
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  write_gray_tx;
  logic [4:0]  write_pointer_decoded;
  logic [4:0]  write_pointer_tx;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_core;
  logic [4:0]  read_pointer_decoded;
  logic [4:0]  read_pointer_core;

  // input register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= write_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_marker <= write_marker;
    input_block <= write_block;
  end

  // write side
  // a block offered while the fifo is full is dropped and takes no index
  assign full = (write_pointer[4] != read_pointer_core[4]) && (write_pointer[3:0] == read_pointer_core[3:0]);
  assign write = input_valid && !full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge core_clk) begin
    if (write) begin
      entry[write_pointer[3:0]] <= {input_marker, input_block};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // fill seen from core_clk
  sync_cell #(.WIDTH(5)) read_gray_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  tx_gray_to_binary #(.WIDTH(5)) read_gray_decode (
    .gray   (read_gray_core),
    .binary (read_pointer_decoded)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pointer_core <= '0;
      fill <= '0;
    end else begin
      read_pointer_core <= read_pointer_decoded;
      fill <= write_pointer - read_pointer_core;
    end
  end

  // read side
  sync_cell #(.WIDTH(5)) write_gray_sync (
    .clk (tx_clk),
    .d   (write_gray),
    .q   (write_gray_tx)
  );

  tx_gray_to_binary #(.WIDTH(5)) write_gray_decode (
    .gray   (write_gray_tx),
    .binary (write_pointer_decoded)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      write_pointer_tx <= '0;
    end else begin
      write_pointer_tx <= write_pointer_decoded;
    end
  end

  assign empty = read_count[4:0] == write_pointer_tx;
  assign read_data = entry[read_count[3:0]];
  assign read_pointer_next = read_count[4:0] + 5'd1;

  // the read count doubles as the block index
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (advance) begin
      read_count <= read_count + 16'd1;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
