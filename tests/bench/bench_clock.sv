`timescale 1ns/1ps
module bench_clock (
  output logic clk
);
  real period_ns = 10.0;
  real phase_ns = 0.0;
  bit running = 1;
  real edge_time;

  // edges are placed on the exact grid so that rounding to the time precision never accumulates
  initial begin
    clk = 0;
    #(0.001);
    edge_time = $realtime + phase_ns;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      if (running || clk)
        clk = ~clk;
    end
  end

endmodule
