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

  logic [31:0] now_quarters;
  logic [31:0] now_wrapped;
  logic [17:0] stamp;
  logic [17:0] age;
  logic [32:0] difference;
  logic [31:0] difference_wrapped;

  // time of day in quarter nanoseconds, rounded, and the same plus one second for the wrap
  always_ff @(posedge clk) begin
    now_quarters <= {tod_ns, tod_frac[31:30]} + {31'd0, tod_frac[29]};
    now_wrapped <= {tod_ns, tod_frac[31:30]} + {31'd0, tod_frac[29]} + SECOND_QUARTERS;
  end

  // age against time_count of this cycle, so that the next cycle pairs it with the time of day of this cycle
  always_comb begin
    stamp = '0;
    for (int i = 0; i < 4; i++) begin
      if (stamp_select[i]) begin
        stamp = stamp | stamps[18*i +: 18];
      end
    end
  end

  always_ff @(posedge clk) begin
    age <= {time_count, 2'b00} - stamp;
  end

  assign difference = {1'b0, now_quarters} - {15'd0, age};
  assign difference_wrapped = now_wrapped - {14'd0, age};

  always_ff @(posedge clk) begin
    arrival <= difference[32] ? difference_wrapped : difference[31:0];
  end

endmodule
