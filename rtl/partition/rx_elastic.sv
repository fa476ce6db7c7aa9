module rx_elastic #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 101,
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH),
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic             rx_clk,
  input  logic             rx_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             core_clk,
  input  logic             core_reset,
  output logic             settled,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic                     write_advance;
  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_code;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] read_code_rx;
  logic [POINTER_WIDTH-1:0] read_count_rx;
  logic [POINTER_WIDTH:0]   used;
  logic                     full;
  logic                     read_advance;
  // read pointer outputs with no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POINTER_WIDTH-1:0] read_count;
  logic [ADDRESS_WIDTH-1:0] read_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINTER_WIDTH-1:0] read_code;
  logic [DEPTH-1:0]         read_select;
  logic [POINTER_WIDTH-1:0] write_code_core;
  logic [2:0]               settle;

  // write side
  rx_gray_pointer #(
    .DEPTH (DEPTH)
  ) write_pointer (
    .clk     (rx_clk),
    .reset   (rx_reset),
    .advance (write_advance),
    .count   (write_count),
    .code    (write_code),
    .address (write_address)
  );

  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) read_code_sync (
    .clk (rx_clk),
    .d   (read_code),
    .q   (read_code_rx)
  );

  always_comb begin
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      read_count_rx[i] = ^(read_code_rx >> i);
    end
  end

  // both counts run over the same 2 x DEPTH values, so the fill is their difference modulo 2 x DEPTH
  always_comb begin
    used = {1'b0, write_count} - {1'b0, read_count_rx};
    if (used[POINTER_WIDTH]) begin
      used = used + (POINTER_WIDTH + 1)'(2 * DEPTH);
    end
  end

  assign full = (used == (POINTER_WIDTH + 1)'(DEPTH));
  assign write_advance = write_valid && !full;

  always_ff @(posedge rx_clk) begin
    if (write_advance) begin
      entries[write_address] <= write_data;
    end
  end

  // read side
  // the write code is not trusted for seven cycles after reset, because a short reset pulse can
  // end on the core side before the cleared write pointer has passed the synchronizer
  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) write_code_sync (
    .clk (core_clk),
    .d   (write_code),
    .q   (write_code_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle <= '0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  assign settled = (settle == 3'd7);
  assign read_advance = settled && (write_code_core != read_code);

  rx_gray_pointer #(
    .DEPTH (DEPTH)
  ) read_pointer (
    .clk     (core_clk),
    .reset   (core_reset),
    .advance (read_advance),
    .count   (read_count),
    .code    (read_code),
    .address (read_address)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_advance;
    end
  end

  // a one-hot copy of the read address selects the entry, so no address bit fans out to every
  // bit of every entry
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_select <= DEPTH'(1);
    end else if (read_advance) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_ff @(posedge core_clk) begin
    logic [WIDTH-1:0] selected;
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entries[i] & {WIDTH{read_select[i]}});
    end
    read_data <= selected;
  end

endmodule
