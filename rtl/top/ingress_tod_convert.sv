module ingress_tod_convert (
  input  logic        clk,
  input  logic [15:0] time_count,
  input  logic [29:0] tod_ns,
  input  logic [31:29] tod_frac,
  input  logic [3:0]  stamp_select,
  input  logic [71:0] stamps,
  output logic [31:0] arrival
);

  localparam logic [31:0] SECOND_QUARTERS = 32'd4_000_000_000;

  // ten unit intervals from a block's first bit to its payload bit 0 (0.388 ns), plus half a
  // quarter nanosecond to round the result, in 2^-8 ns
  localparam logic [7:0] PAYLOAD_OFFSET = 8'd131;

  logic [31:0] now_quarters;
  logic [1:0]  now_ahead;
  logic [17:0] count_quarters;
  logic [17:0] stamp;
  logic [17:0] stamp_held;
  logic [17:0] age;
  logic [32:0] difference;
  logic [31:0] difference_wrapped;

  // The time of day, time_count and the selected stamp are registered in one cycle, and the
  // conversion is done in the next. The stamp is of the block's first bit, and the whole quarters
  // that the payload offset and the rounding add are taken off the age, which is always longer.
  always_comb begin
    stamp = '0;
    for (int i = 0; i < 4; i++) begin
      if (stamp_select[i]) begin
        stamp = stamp | stamps[18*i +: 18];
      end
    end
  end

  // the fraction below 2^-3 ns does not reach this unit and is taken as zero
  always_ff @(posedge clk) begin
    now_quarters <= {tod_ns, tod_frac[31:30]};
    now_ahead <= 2'(({2'b00, tod_frac[29], 5'd0} + PAYLOAD_OFFSET) >> 6);
    count_quarters <= {time_count, 2'b00};
    stamp_held <= stamp;
  end

  // a negative difference has passed a second boundary, and the second form adds one second
  assign age = count_quarters - stamp_held - {16'd0, now_ahead};
  assign difference = {1'b0, now_quarters} - {15'd0, age};
  assign difference_wrapped = now_quarters + SECOND_QUARTERS - {14'd0, age};

  always_ff @(posedge clk) begin
    arrival <= difference[32] ? difference_wrapped : difference[31:0];
  end

endmodule
