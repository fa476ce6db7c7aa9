module gray_pointer_proof #(
  parameter int DEPTH = 16
) (
  input logic clk,
  input logic advance,
  input logic mark
);

  localparam int WIDTH = $clog2(2 * DEPTH);
  localparam int PERIOD = 2 * DEPTH;
  localparam int FIRST = 2 ** (WIDTH - 1) - DEPTH;
  localparam int LAST = FIRST + PERIOD - 1;

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] code;
  logic [$clog2(DEPTH)-1:0] address;

  logic reset = 1'b1;
  logic checking = 1'b0;
  logic marked = 1'b0;
  logic [WIDTH-1:0] marked_code;
  logic [WIDTH-1:0] marked_count;
  logic [7:0] steps;

  rx_gray_pointer #(
    .DEPTH (DEPTH)
  ) pointer (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .count   (count),
    .code    (code),
    .address (address)
  );

  always_ff @(posedge clk) begin
    reset <= 1'b0;
    checking <= !reset;
  end

  // remember the code at a free cycle and count the advances from there, modulo 2*DEPTH
  always_ff @(posedge clk) begin
    if (!reset && !marked && mark) begin
      marked <= 1'b1;
      marked_code <= code;
      marked_count <= count;
      steps <= advance ? 8'd1 : 8'd0;
    end else if (marked && advance) begin
      steps <= (steps == 8'(PERIOD - 1)) ? 8'd0 : steps + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assert (!checking && !marked);
    end

    if (checking) begin
      // one bit per step, the wrap included, and no change while idle
      if ($past(advance)) begin
        assert ($countones(code ^ $past(code)) == 1);
      end else begin
        assert (code == $past(code));
      end

      // the marked code comes back after exactly 2*DEPTH steps and never in between
      if (marked) begin
        assert ((code == marked_code) == (steps == 8'd0));
      end

      // invariants that make the proof inductive
      assert (count >= FIRST && count <= LAST);
      assert (code == (count ^ (count >> 1)));
      assert (address < DEPTH);
      if (marked) begin
        assert (steps < PERIOD);
        assert (marked_count >= FIRST && marked_count <= LAST);
        assert (marked_code == (marked_count ^ (marked_count >> 1)));
        assert (count - FIRST == (marked_count - FIRST + steps) % PERIOD);
      end
    end
  end

endmodule
