// Register copies of a synchronised reset, one for each unit that it resets. Each copy is placed
// beside its unit, so that no reset path crosses the die in one cycle. The copies take the
// reset one cycle after the synchroniser, all at the same edge.
module reset_copies #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset
);

  // one process for each copy, kept, so that synthesis does not merge the equal flip-flops
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset[c] <= reset_in;
    end
  end

endmodule
