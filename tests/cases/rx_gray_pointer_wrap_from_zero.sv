// Bad input for the Gray pointer proof (make -f tests/checks.mk formal-selftest):
// rx_gray_pointer.sv with the count run from 0 to 2*DEPTH-1, so that at a depth
// that is no power of two the wrap changes more than one bit of the code.
module rx_gray_pointer #(
  parameter int DEPTH = 16,
  localparam int WIDTH = $clog2(2 * DEPTH),
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     advance,
  output logic [WIDTH-1:0]         count,
  output logic [WIDTH-1:0]         code,
  output logic [ADDRESS_WIDTH-1:0] address
);

  // the count runs through the 2*DEPTH values centred in the WIDTH-bit range.
  // reflected Gray codes of values mirrored about the centre differ only in the
  // top bit, so the wrap from LAST back to FIRST changes one bit at any depth.
  localparam logic [WIDTH-1:0] FIRST = WIDTH'(0);
  localparam logic [WIDTH-1:0] LAST = WIDTH'(2 * DEPTH - 1);
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0] count_next;

  assign count_next = (count == LAST) ? FIRST : count + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= FIRST;
      code <= FIRST ^ (FIRST >> 1);
      address <= '0;
    end else if (advance) begin
      count <= count_next;
      code <= count_next ^ (count_next >> 1);
      address <= (address == LAST_ADDRESS) ? '0 : address + 1'b1;
    end
  end

endmodule
