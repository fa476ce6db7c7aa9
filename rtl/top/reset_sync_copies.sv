// Reset synchroniser of the core domain with a second stage for each unit that it resets.
// The first stage takes the asynchronous reset. Each copy of the second stage is placed beside
// its unit, so that no synchronous reset path crosses the die in one cycle. Every copy loads the
// same first stage at the same edge, so the units leave reset together, at the second rising
// edge at which the input is high, as with reset_sync.
module reset_sync_copies #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic              first;
  logic [COPIES-1:0] second;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  // one process for each copy, kept, so that synthesis does not merge the equal flip-flops
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        second[c] <= 1'b0;
      end else begin
        second[c] <= first;
      end
    end

    // scan shift must not be disturbed by a domain reset
    assign reset[c] = ~second[c] & ~test_mode;
  end

endmodule
