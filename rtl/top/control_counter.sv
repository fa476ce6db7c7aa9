module control_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] value
);

  // a clear on read keeps an event of the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else if (clear) begin
      value <= {31'd0, increment};
    end else if (increment && value != 32'hFFFF_FFFF) begin
      value <= value + 32'd1;
    end
  end

endmodule
