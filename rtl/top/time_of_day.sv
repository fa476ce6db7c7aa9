module time_of_day (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] inc_frac,
  input  logic [3:0]  inc_ns,
  input  logic        command_start,
  input  logic [2:0]  command,
  input  logic [47:0] set_sec,
  input  logic [29:0] set_ns,
  input  logic [31:0] adjust_ns,
  output logic        busy,
  output logic [47:0] tod_sec,
  output logic [29:0] tod_ns,
  output logic [31:0] tod_frac,
  output logic [47:0] snapshot_sec,
  output logic [29:0] snapshot_ns
);

  localparam logic signed [31:0] BILLION = 32'sd1_000_000_000;

  // the ns step is registered with its two wrapped forms and the fraction is kept one add ahead,
  // so the carry of the cycle comes from a flip-flop and the ns update is three parallel adds and
  // a select. ADJUST puts the offset into the step for one cycle, so no increment is lost and
  // one wrap covers both directions. A new increment takes effect one cycle after it is written.
  logic signed [31:0] step_value;
  logic signed [31:0] step;
  logic signed [31:0] step_down;
  logic signed [31:0] step_up;
  logic [32:0]        frac_ahead;

  // an ADJUST written together with a SET is ignored
  logic adjust_now;

  assign adjust_now = command_start & command[1] & ~command[0];
  assign step_value = adjust_now ? $signed(adjust_ns) + $signed({28'd0, inc_ns}) : $signed({28'd0, inc_ns});

  always_ff @(posedge clk) begin
    step <= step_value;
    step_down <= step_value - BILLION;
    step_up <= step_value + BILLION;
  end

  logic               carry;
  logic signed [31:0] carry_in;
  logic signed [31:0] ns_base;
  logic [29:0]        ns_sum;
  logic [29:0]        ns_down;
  logic [29:0]        ns_up;
  logic               over;
  logic               under;
  logic [29:0]        ns_next;
  logic [47:0]        sec_next;

  assign carry = frac_ahead[32];
  assign carry_in = $signed({31'd0, carry});
  assign ns_base = $signed({2'b00, tod_ns});
  assign ns_sum = 30'(ns_base + step + carry_in);
  assign ns_down = 30'(ns_base + step_down + carry_in);
  assign ns_up = 30'(ns_base + step_up + carry_in);
  assign over = (ns_base + step_down + carry_in) >= 0;
  assign under = (ns_base + step + carry_in) < 0;

  assign ns_next = over ? ns_down : (under ? ns_up : ns_sum);
  assign sec_next = over ? tod_sec + 48'd1 : (under ? tod_sec - 48'd1 : tod_sec);

  always_ff @(posedge clk) begin
    if (reset) begin
      tod_sec <= '0;
      tod_ns <= '0;
      tod_frac <= '0;
      frac_ahead <= {1'b0, inc_frac};
    end else if (command_start && command[0]) begin
      tod_sec <= set_sec;
      tod_ns <= set_ns;
      tod_frac <= '0;
      frac_ahead <= {1'b0, inc_frac};
    end else begin
      tod_sec <= sec_next;
      tod_ns <= ns_next;
      tod_frac <= frac_ahead[31:0];
      frac_ahead <= {1'b0, frac_ahead[31:0]} + {1'b0, inc_frac};
    end
  end

  // SET first, ADJUST in the next cycle, then SNAPSHOT of the result
  logic adjusting;
  logic snapshot_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      adjusting <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      adjusting <= adjust_now;
      if (command_start) begin
        snapshot_pending <= command[2];
      end else if (!adjusting) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_sec <= '0;
      snapshot_ns <= '0;
    end else if (snapshot_pending && !adjusting) begin
      snapshot_sec <= tod_sec;
      snapshot_ns <= tod_ns;
    end
  end

  assign busy = adjusting | snapshot_pending;

endmodule
