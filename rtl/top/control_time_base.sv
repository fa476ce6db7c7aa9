module control_time_base (
  input  logic          clk,
  input  logic          reset,
  output logic          slot,
  output logic [15:0]   time_count,
  output logic [127:0]  time_gray
);

  logic [15:0] count_next;
  logic [15:0] gray_next;

  assign count_next = time_count + 16'd1;
  assign gray_next = count_next ^ (count_next >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      time_count <= '0;
      slot <= 1'b0;
    end else begin
      time_count <= count_next;
      slot <= ~slot;
    end
  end

  // one Gray register per partition, loaded from the next count so that every copy equals the
  // Gray code of time_count in the same cycle. Synthesis must not merge them, because each is
  // placed beside its own partition.
  for (genvar p = 0; p < 8; p++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        time_gray[16*p +: 16] <= '0;
      end else begin
        time_gray[16*p +: 16] <= gray_next;
      end
    end
  end

endmodule
