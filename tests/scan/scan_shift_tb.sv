`timescale 1ns/1ps
module scan_shift_tb;
  localparam int MARGIN = 32;
  localparam real HALF_PERIOD = 5.0;

  logic scan_clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;

  // chain lengths and parities traced from the netlist
  `include "scan_shift_chains.svh"

  localparam int SHIFTS = LONGEST + MARGIN;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"
  logic [CHAINS-1:0] history [SHIFTS + 1];
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors = 0;

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // shift
  // scan_in changes on the falling edge, so it is stable at every rising edge.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      compared[c] = 0;
    end
    for (int c = 0; c < CHAINS; c++)
      history[0][c] = 1'($urandom);
    scan_in = history[0];

    for (int shifts = 1; shifts <= SHIFTS; shifts++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[c] !== (history[shifts - LENGTH[c]][c] ^ PARITY[c])) begin
            if (errors[c] < 4)
              $display("SCAN mismatch: chain %0d after %0d shifts, scan_out %b, expected %b", c, shifts, scan_out[c], history[shifts - LENGTH[c]][c] ^ PARITY[c]);
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        history[shifts][c] = 1'($urandom);
      scan_in = history[shifts];
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] > 0)
        $display("SCAN chain %0d: %0d of %0d bits wrong", c, errors[c], compared[c]);
      total_errors += errors[c];
    end
    if (total_errors > 0)
      $display("SCAN FAIL: %0d bits wrong", total_errors);
    else
      $display("SCAN PASS: %0d chains, %0d shifts, longest chain %0d", CHAINS, SHIFTS, LONGEST);
    $finish;
  end

endmodule
