`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam real CORE_HALF = 0.5;
  localparam real LANE_HALF = 1.1445;
  localparam real APB_HALF = 5.0;
  localparam int  TX_SETTLE = 4;
  localparam int  SCAN_CHAINS = 80;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic [7:0] rx_clk = '0;
  logic tx_clk_a = 0;
  logic tx_clk_b = 0;

  logic core_rst_n = 0;
  logic [7:0] rx_rst_n = '0;
  logic tx_rst_n_a = 0;
  logic tx_rst_n_b = 0;
  logic apb_rst_n = 0;

  logic [63:0] serdes_rx [8];
  wire  [63:0] serdes_tx [8];

  logic [8:0] map_count [2];
  logic map_row_start [2];
  wire [256:0] map_data [2];
  wire [8:0] map_offset [2];
  wire [6:0] map_level [2];
  wire map_fail [2];

  logic [256:0] demap_data [2];
  logic [8:0] demap_count [2];
  logic demap_row_start [2];
  logic [8:0] demap_offset [2];
  wire [6:0] demap_level [2];

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [SCAN_CHAINS-1:0] scan_out;

  bit checking = 0;
  bit reset_checking = 0;
  int failures = 0;
  int core_checks = 0;
  int tx_checks = 0;
  int apb_checks = 0;
  int data_bits_checked = 0;
  int reads_done = 0;
  int reads_asked = 0;
  int demap_peak = 0;
  bit force_check = 0;

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;
  always #(APB_HALF) scan_clk = ~scan_clk;

  // lane clocks share the OTU4 period with their own phase, so no two domains line up
  initial begin
    #(0.37);
    forever #(LANE_HALF) tx_clk_a = ~tx_clk_a;
  end

  initial begin
    #(0.81);
    forever #(LANE_HALF) tx_clk_b = ~tx_clk_b;
  end

  for (genvar n = 0; n < 8; n++) begin : lane
    initial begin
      #(0.13 + 0.271 * n);
      forever #(LANE_HALF) rx_clk[n] = ~rx_clk[n];
    end

    always @(posedge rx_clk[n])
      serdes_rx[n] <= {$urandom, $urandom};
  end

  marlin_xc dut (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .rx_clk0                  (rx_clk[0]),
    .rx_clk1                  (rx_clk[1]),
    .rx_clk2                  (rx_clk[2]),
    .rx_clk3                  (rx_clk[3]),
    .rx_clk4                  (rx_clk[4]),
    .rx_clk5                  (rx_clk[5]),
    .rx_clk6                  (rx_clk[6]),
    .rx_clk7                  (rx_clk[7]),
    .rx_rst_n0                (rx_rst_n[0]),
    .rx_rst_n1                (rx_rst_n[1]),
    .rx_rst_n2                (rx_rst_n[2]),
    .rx_rst_n3                (rx_rst_n[3]),
    .rx_rst_n4                (rx_rst_n[4]),
    .rx_rst_n5                (rx_rst_n[5]),
    .rx_rst_n6                (rx_rst_n[6]),
    .rx_rst_n7                (rx_rst_n[7]),
    .serdes_rx_data0          (serdes_rx[0]),
    .serdes_rx_data1          (serdes_rx[1]),
    .serdes_rx_data2          (serdes_rx[2]),
    .serdes_rx_data3          (serdes_rx[3]),
    .serdes_rx_data4          (serdes_rx[4]),
    .serdes_rx_data5          (serdes_rx[5]),
    .serdes_rx_data6          (serdes_rx[6]),
    .serdes_rx_data7          (serdes_rx[7]),
    .tx_clk_a                 (tx_clk_a),
    .tx_clk_b                 (tx_clk_b),
    .tx_rst_n_a               (tx_rst_n_a),
    .tx_rst_n_b               (tx_rst_n_b),
    .serdes_tx_data0          (serdes_tx[0]),
    .serdes_tx_data1          (serdes_tx[1]),
    .serdes_tx_data2          (serdes_tx[2]),
    .serdes_tx_data3          (serdes_tx[3]),
    .serdes_tx_data4          (serdes_tx[4]),
    .serdes_tx_data5          (serdes_tx[5]),
    .serdes_tx_data6          (serdes_tx[6]),
    .serdes_tx_data7          (serdes_tx[7]),
    .framer_map_a_count       (map_count[0]),
    .framer_map_a_row_start   (map_row_start[0]),
    .framer_map_a_data        (map_data[0]),
    .framer_map_a_offset      (map_offset[0]),
    .framer_map_a_level       (map_level[0]),
    .framer_map_a_fail        (map_fail[0]),
    .framer_map_b_count       (map_count[1]),
    .framer_map_b_row_start   (map_row_start[1]),
    .framer_map_b_data        (map_data[1]),
    .framer_map_b_offset      (map_offset[1]),
    .framer_map_b_level       (map_level[1]),
    .framer_map_b_fail        (map_fail[1]),
    .framer_demap_a_data      (demap_data[0]),
    .framer_demap_a_count     (demap_count[0]),
    .framer_demap_a_row_start (demap_row_start[0]),
    .framer_demap_a_offset    (demap_offset[0]),
    .framer_demap_a_level     (demap_level[0]),
    .framer_demap_b_data      (demap_data[1]),
    .framer_demap_b_count     (demap_count[1]),
    .framer_demap_b_row_start (demap_row_start[1]),
    .framer_demap_b_offset    (demap_offset[1]),
    .framer_demap_b_level     (demap_level[1]),
    .apb_clk                  (apb_clk),
    .apb_rst_n                (apb_rst_n),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr),
    .scan_clk                 (scan_clk),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  ({SCAN_CHAINS{1'b1}}),
    .scan_out                 (scan_out)
  );

  function automatic int unknown_bit(input logic [511:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        return i;
    return -1;
  endfunction

  task automatic check(input string name, input logic [511:0] value, input int width);
    int position;
    position = unknown_bit(value, width);
    if (position >= 0) begin
      if (failures < 20)
        $display("XCHECK unknown: %s[%0d] = %b at %0t ps", name, position, value[position], $time);
      failures++;
    end
  endtask

  // framer stimulus
  // Each client moves 257 bits in every two cycles, with a row start every 64 words.
  int core_cycle = 0;
  logic [8:0] count_history [2][3];

  initial begin
    for (int c = 0; c < 2; c++) begin
      map_count[c] = '0;
      map_row_start[c] = 0;
      demap_data[c] = '0;
      demap_count[c] = '0;
      demap_row_start[c] = 0;
      demap_offset[c] = '0;
      for (int k = 0; k < 3; k++)
        count_history[c][k] = '0;
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      logic [8:0] count;

      if (checking || reset_checking || force_check) begin
        check(c ? "framer_map_b_fail" : "framer_map_a_fail", map_fail[c], 1);
        check(c ? "framer_map_b_level" : "framer_map_a_level", map_level[c], 7);
        check(c ? "framer_demap_b_level" : "framer_demap_a_level", demap_level[c], 7);
        if (!$isunknown(demap_level[c]) && demap_level[c] > demap_peak)
          demap_peak = demap_level[c];
        core_checks++;
      end

      // the count driven three edges back belongs to the word that ends in this cycle
      if (checking || force_check) begin
        check(c ? "framer_map_b_data" : "framer_map_a_data", map_data[c], count_history[c][2]);
        data_bits_checked += count_history[c][2];
        if (core_cycle % 64 == 3)
          check(c ? "framer_map_b_offset" : "framer_map_a_offset", map_offset[c], 9);
      end

      count = (core_cycle % 2 == c) ? 9'd128 : 9'd129;
      count_history[c][2] = count_history[c][1];
      count_history[c][1] = count_history[c][0];
      count_history[c][0] = count;
      map_count[c] <= count;
      map_row_start[c] <= (core_cycle % 64 == 0);
      demap_count[c] <= count;
      demap_row_start[c] <= (core_cycle % 64 == 0);
      demap_offset[c] <= 9'(core_cycle % 257);
      demap_data[c] <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'b1};
    end
    if (checking || reset_checking || force_check)
      check("scan_out", scan_out, SCAN_CHAINS);
    core_cycle++;
  end

  // transmit words
  // The first word checked is the one launched at the first working edge, the third edge with both
  // reset inputs high.
  int tx_quiet [2] = '{TX_SETTLE, TX_SETTLE};

  always @(posedge tx_clk_a) begin
    if (!(tx_rst_n_a && core_rst_n))
      tx_quiet[0] = TX_SETTLE;
    else if (tx_quiet[0] > 0)
      tx_quiet[0]--;
    if ((checking && tx_quiet[0] == 0) || force_check) begin
      for (int n = 0; n < 4; n++)
        check($sformatf("serdes_tx_data%0d", n), serdes_tx[n], 64);
      tx_checks++;
    end
  end

  always @(posedge tx_clk_b) begin
    if (!(tx_rst_n_b && core_rst_n))
      tx_quiet[1] = TX_SETTLE;
    else if (tx_quiet[1] > 0)
      tx_quiet[1]--;
    if ((checking && tx_quiet[1] == 0) || force_check) begin
      for (int n = 4; n < 8; n++)
        check($sformatf("serdes_tx_data%0d", n), serdes_tx[n], 64);
      tx_checks++;
    end
  end

  // register interface
  always @(posedge apb_clk)
    if (checking || reset_checking || force_check) begin
      check("apb_pready", apb_pready, 1);
      if (apb_pready !== 1'b0 || reset_checking) begin
        check("apb_pslverr", apb_pslverr, 1);
        check("apb_prdata", apb_prdata, 32);
      end
      apb_checks++;
    end

  task automatic apb_read(input logic [11:0] address);
    int waited;
    reads_asked++;
    @(posedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1) begin
      $display("XCHECK no pready: read of %03h at %0t ps", address, $time);
      failures++;
    end else begin
      reads_done++;
      if (address == 12'h000 && (apb_prdata !== 32'h4D580001 || apb_pslverr !== 1'b0)) begin
        $display("XCHECK wrong: ID read %h, pslverr %b at %0t ps", apb_prdata, apb_pslverr, $time);
        failures++;
      end
      if (address == 12'h0FC && apb_pslverr !== 1'b1) begin
        $display("XCHECK wrong: no pslverr for %03h at %0t ps", address, $time);
        failures++;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  // ID, STATUS_A, PTP_STAMPED_A and an unmapped address
  task automatic read_registers();
    apb_read(12'h000);
    apb_read(12'h010);
    apb_read(12'h040);
    apb_read(12'h0FC);
  endtask

  // Icarus pads or cuts a port of the wrong width without a warning, so the widths are compared here.
  task automatic width(input string name, input int expected, input int actual);
    if (expected != actual) begin
      $display("XCHECK FAIL: %s has %0d bits, the bench expects %0d", name, actual, expected);
      failures++;
    end
  endtask

  initial begin
    width("serdes_tx_data0", 64, $bits(dut.serdes_tx_data0));
    width("framer_map_a_count", 9, $bits(dut.framer_map_a_count));
    width("framer_map_a_data", 257, $bits(dut.framer_map_a_data));
    width("framer_map_a_offset", 9, $bits(dut.framer_map_a_offset));
    width("framer_map_a_level", 7, $bits(dut.framer_map_a_level));
    width("framer_demap_a_data", 257, $bits(dut.framer_demap_a_data));
    width("framer_demap_a_level", 7, $bits(dut.framer_demap_a_level));
    width("apb_paddr", 12, $bits(dut.apb_paddr));
    width("apb_prdata", 32, $bits(dut.apb_prdata));
    width("scan_in", SCAN_CHAINS, $bits(dut.scan_in));
    width("scan_out", SCAN_CHAINS, $bits(dut.scan_out));
  end

  // resets, each held for at least eight cycles of its clock
  initial begin
    if ($test$plusargs("check_from_start"))
      force_check = 1;

    // outputs with a reset value must hold it from a few cycles into the reset
    #(60);
    reset_checking = 1;
    #(40);
    reset_checking = 0;
    apb_rst_n = 1;
    #(20);
    core_rst_n = 1;
    #(20);
    tx_rst_n_a = 1;
    tx_rst_n_b = 1;
    #(20);
    rx_rst_n = 8'hFF;
    #(30);
    checking = 1;
    #(100);
    read_registers();

    // one domain at a time, the others running
    core_rst_n = 0;
    #(20);
    core_rst_n = 1;
    #(100);
    read_registers();

    for (int n = 0; n < 8; n++) begin
      rx_rst_n[n] = 0;
      #(30);
      rx_rst_n[n] = 1;
      #(40);
    end
    apb_read(12'h010);

    tx_rst_n_a = 0;
    #(30);
    tx_rst_n_a = 1;
    #(60);
    tx_rst_n_b = 0;
    #(30);
    tx_rst_n_b = 1;
    #(60);
    apb_read(12'h040);

    apb_rst_n = 0;
    #(60);
    reset_checking = 1;
    #(40);
    reset_checking = 0;
    apb_rst_n = 1;
    #(60);
    read_registers();

    if (reads_done != reads_asked || core_checks < 1000 || tx_checks < 1000 || apb_checks < 100 || data_bits_checked == 0)
      $display("XCHECK FAIL: too few checks (%0d of %0d reads, %0d core, %0d tx, %0d apb)", reads_done, reads_asked, core_checks, tx_checks, apb_checks);
    else if (failures > 0)
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    else
      $display("XCHECK PASS: %0d reads, %0d core, %0d tx and %0d apb cycles checked, %0d map data bits, egress buffer peak %0d", reads_done, core_checks, tx_checks, apb_checks, data_bits_checked, demap_peak);
    $finish;
  end

  initial begin
    #(50000);
    $display("XCHECK FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
