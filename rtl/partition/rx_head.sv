module rx_head (
  input  logic        clk,
  input  logic        reset,
  input  logic        pop,
  input  logic        refill_valid,
  input  logic [95:0] refill,
  output logic        taken,
  output logic        head_valid,
  output logic        head_more,
  output logic [95:0] head
);

  logic        next_valid;
  logic [95:0] next;

  // the pop only selects between entries that are already in flip-flops
  assign taken = pop && head_valid;
  assign head_more = next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (taken) begin
      head_valid <= next_valid || refill_valid;
      next_valid <= next_valid && refill_valid;
    end else begin
      head_valid <= head_valid || refill_valid;
      next_valid <= next_valid || (head_valid && refill_valid);
    end
  end

  // data moves only with a valid entry, so an empty head keeps its old contents
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
    end else if (taken) begin
      if (next_valid) begin
        head <= next;
      end else if (refill_valid) begin
        head <= refill;
      end
    end else if (!head_valid && refill_valid) begin
      head <= refill;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid && (taken || !next_valid)) begin
      next <= refill;
    end
  end

endmodule
