`timescale 1ns/1ps
module reset_xcheck_tb;
  logic core_clk = 0;
  logic apb_clk = 0;
  logic [7:0] rx_clk = '0;
  logic tx_clk_a = 0;
  logic tx_clk_b = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic [7:0] rx_rst_n = '0;
  logic tx_rst_n_a = 0;
  logic tx_rst_n_b = 0;
  logic apb_rst_n = 0;
  logic [63:0] serdes_rx [8];
  wire [63:0] serdes_tx [8];
  wire [256:0] map_a_data;
  wire [256:0] map_b_data;
  wire [8:0] map_a_offset;
  wire [8:0] map_b_offset;
  wire [6:0] map_a_level;
  wire [6:0] map_b_level;
  wire map_a_fail;
  wire map_b_fail;
  wire [6:0] demap_a_level;
  wire [6:0] demap_b_level;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [71:0] scan_out;
  int cycles;
  int failures;

  always #0.5 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;
  always #5.0 scan_clk = ~scan_clk;
  always #1.1445 tx_clk_a = ~tx_clk_a;
  always #1.1467 tx_clk_b = ~tx_clk_b;
  for (genvar n = 0; n < 8; n++) begin : lane
    always #(1.1445 + 0.0013 * n) rx_clk[n] = ~rx_clk[n];

    always @(posedge rx_clk[n])
      serdes_rx[n] <= {$random, $random};
  end

  marlin_xc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_clk4(rx_clk[4]),
    .rx_clk5(rx_clk[5]),
    .rx_clk6(rx_clk[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_rst_n4(rx_rst_n[4]),
    .rx_rst_n5(rx_rst_n[5]),
    .rx_rst_n6(rx_rst_n[6]),
    .rx_rst_n7(rx_rst_n[7]),
    .serdes_rx_data0(serdes_rx[0]),
    .serdes_rx_data1(serdes_rx[1]),
    .serdes_rx_data2(serdes_rx[2]),
    .serdes_rx_data3(serdes_rx[3]),
    .serdes_rx_data4(serdes_rx[4]),
    .serdes_rx_data5(serdes_rx[5]),
    .serdes_rx_data6(serdes_rx[6]),
    .serdes_rx_data7(serdes_rx[7]),
    .tx_clk_a(tx_clk_a),
    .tx_clk_b(tx_clk_b),
    .tx_rst_n_a(tx_rst_n_a),
    .tx_rst_n_b(tx_rst_n_b),
    .serdes_tx_data0(serdes_tx[0]),
    .serdes_tx_data1(serdes_tx[1]),
    .serdes_tx_data2(serdes_tx[2]),
    .serdes_tx_data3(serdes_tx[3]),
    .serdes_tx_data4(serdes_tx[4]),
    .serdes_tx_data5(serdes_tx[5]),
    .serdes_tx_data6(serdes_tx[6]),
    .serdes_tx_data7(serdes_tx[7]),
    .framer_map_a_count(9'd0),
    .framer_map_b_count(9'd0),
    .framer_map_a_row_start(1'b0),
    .framer_map_b_row_start(1'b0),
    .framer_map_a_data(map_a_data),
    .framer_map_b_data(map_b_data),
    .framer_map_a_offset(map_a_offset),
    .framer_map_b_offset(map_b_offset),
    .framer_map_a_level(map_a_level),
    .framer_map_b_level(map_b_level),
    .framer_map_a_fail(map_a_fail),
    .framer_map_b_fail(map_b_fail),
    .framer_demap_a_data(257'd0),
    .framer_demap_b_data(257'd0),
    .framer_demap_a_count(9'd0),
    .framer_demap_b_count(9'd0),
    .framer_demap_a_row_start(1'b0),
    .framer_demap_b_row_start(1'b0),
    .framer_demap_a_offset(9'd0),
    .framer_demap_b_offset(9'd0),
    .framer_demap_a_level(demap_a_level),
    .framer_demap_b_level(demap_b_level),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(72'h0),
    .scan_out(scan_out)
  );

  task automatic check(input string name, input logic [511:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (failures < 10)
          $display("XCHECK unknown: %s[%0d] = %b at %0t", name, i, value[i], $time);
        failures++;
        return;
      end
  endtask

  // the transmit words carry the sync headers and markers, so every bit of them counts as control
  always @(posedge core_clk)
    if (cycles >= 0) begin
      check("framer_map_a_fail", map_a_fail, 1);
      check("framer_map_b_fail", map_b_fail, 1);
      check("framer_map_a_level", map_a_level, 7);
      check("framer_map_b_level", map_b_level, 7);
      check("framer_map_a_offset", map_a_offset, 9);
      check("framer_map_b_offset", map_b_offset, 9);
      check("framer_demap_a_level", demap_a_level, 7);
      check("framer_demap_b_level", demap_b_level, 7);
      check("apb_pready", apb_pready, 1);
      check("apb_pslverr", apb_pslverr, 1);
      check("apb_prdata", apb_prdata, 32);
      for (int n = 0; n < 8; n++)
        check($sformatf("serdes_tx_data%0d", n), serdes_tx[n], 64);
      cycles++;
    end

  initial begin
    cycles = -1;
    failures = 0;
    #200;
    apb_rst_n = 1;
    core_rst_n = 1;
    #50;
    tx_rst_n_a = 1;
    tx_rst_n_b = 1;
    rx_rst_n = 8'hFF;
    #100;
    cycles = 0;
    #400;
    if (cycles < 300)
      $display("XCHECK FAIL: only %0d cycles checked", cycles);
    else if (failures > 0)
      $display("XCHECK FAIL: %0d unknown control outputs after reset", failures);
    else
      $display("XCHECK PASS: %0d cycles, no unknown control output", cycles);
    $finish;
  end

endmodule
