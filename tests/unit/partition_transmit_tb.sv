module partition_transmit_tb;

  localparam int CORE_PERIOD = 1000;
  localparam int GRAY_DELAY = 40;
  localparam int GRAY_SKEW = 250;
  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

  typedef struct packed {
    logic        marker;
    logic        droppable;
    logic [65:0] block;
  } entry_t;

  typedef struct {
    int          lane;
    int          index;
    logic [17:0] time_value;
    longint      cycle;
  } pair_t;

  // alignment marker bytes M0 M1 M2 per logical lane (IEEE 802.3 Clause 82, Table 82-2)
  localparam logic [23:0] MARKER_TABLE [20] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
  };

  // run settings
  string  test;
  string  wrong;
  int     seed;
  int     tx_phase;
  int     tx_period;
  int     run_ns;
  int     spacing;
  bit     otn;
  logic [4:0] base;
  logic [15:0] time_start;
  int     gray_delay [16];
  real    gray_bias;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic top_reset;
  logic core_reset;
  logic tx_reset;

  // partition ports
  logic [63:0]  serdes_tx_data;
  logic [15:0]  time_gray = '0;
  logic         tx_ready;
  logic [4:0]   tx_valid = '0;
  logic [4:0]   tx_marker = '0;
  logic [329:0] tx_block = '0;
  logic [24:0]  tx_fill;
  logic         tx_depart_strobe;
  logic [2:0]   tx_depart_lane;
  logic [15:0]  tx_depart_index;
  logic [17:0]  tx_depart_time;

  // bench state
  int      errors = 0;
  longint  core_cycle = 0;
  // arrays of queues are avoided, because Verilator 5.046 loses their elements under a variable index
  entry_t  expected [5][256];
  int      expected_head [5];
  int      expected_tail [5];
  entry_t  offered [5];
  pair_t   pending [$];
  real     pin_quarter [5][65536];
  int      accepted [5];
  int      observed [5];
  int      dropped [5];
  int      idles [5];
  int      underflows [5];
  int      markers [5];
  int      pairs_checked = 0;
  int      blocks_checked = 0;
  int      fill_max [5];
  real     error_max = 0.0;
  real     error_sum = 0.0;
  int      gap_max = 0;
  int      pair_index_last [5];
  longint  pair_cycle_last [5];
  bit      pair_seen [5];
  bit      pair_due [5];
  int      offer_age [5];
  logic [2:0] offer_history [5];
  int      fill_target = 8;
  int      burst_lane = -1;
  int      starve_lane = -1;
  bit      allow_gap [5];
  int      burst_left = 0;
  bit      fill_bound [5];
  longint  time_unwrapped;
  longint  time_origin;
  bit      reset_at_last_edge = 1'b1;
  int      reset_checks = 0;
  longint  accepted_total = 0;
  longint  ready_cycles = 0;

  // tx side observation
  longint  tx_edge_time;
  bit      tx_reset_sampled = 1'b1;
  int      group_phase = 0;
  logic [63:0] group_word [5];
  longint  group_time [5];
  bit      stream_started [5];
  bit      data_seen [5];
  logic    lane_bits [5][192];
  real     lane_bit_time [5][192];
  int      lane_bit_count [5];
  logic [7:0] bip [5];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic logic [7:0] parity(input logic [65:0] block);
    logic [7:0] p;
    p = '0;
    for (int k = 2; k < 66; k++) begin
      p[(k - 2) % 8] = p[(k - 2) % 8] ^ block[k];
    end
    p[3] = p[3] ^ block[0];
    p[4] = p[4] ^ block[1];
    return p;
  endfunction

  function automatic logic [65:0] random_block();
    logic [65:0] block;
    block = {$urandom(), $urandom(), 2'b10};
    if ($urandom_range(7) == 0) begin
      block[1:0] = 2'b01;
      if (block[9:2] == 8'h1E) begin
        block[9:2] = 8'h78;
      end
    end
    if (otn && block[65:2] == '0) begin
      block[2] = 1'b1;
    end
    return block;
  endfunction

  // reset synchronizers as in lane_partition
  reset_sync top_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .reset     (top_reset)
  );

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  reset_sync tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .test_mode (1'b0),
    .reset     (tx_reset)
  );

  partition_transmit dut (
    .tx_clk             (tx_clk),
    .tx_reset           (tx_reset),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .serdes_tx_data     (serdes_tx_data),
    .time_gray          (time_gray),
    .cfg_otn            (otn),
    .cfg_marker_spacing (15'(spacing)),
    .lane_base          (base),
    .tx_ready           (tx_ready),
    .tx_valid           (tx_valid),
    .tx_marker          (tx_marker),
    .tx_block           (tx_block),
    .tx_fill            (tx_fill),
    .tx_depart_strobe   (tx_depart_strobe),
    .tx_depart_lane     (tx_depart_lane),
    .tx_depart_index    (tx_depart_index),
    .tx_depart_time     (tx_depart_time)
  );

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "ethernet";
    end
    if (!$value$plusargs("wrong=%s", wrong)) begin
      wrong = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    otn = (test == "otn");
    tx_period = otn ? 2289 : 2482;
    spacing = 24;
    run_ns = 30000;
    base = 5'(5 * $urandom_range(3));
    time_start = 16'(65536 - 4000 - $urandom_range(1000));

    // each step of the Gray count changes one bit, bit k in one step of 2^(k+1), and its arrival
    // sets the mean of the departure errors
    gray_bias = 0.0;
    for (int b = 0; b < 16; b++) begin
      gray_delay[b] = GRAY_DELAY + $urandom_range(GRAY_SKEW);
      gray_bias = gray_bias + real'(gray_delay[b]) / real'(2 ** (b + 1));
    end
    if (test != "ethernet" && test != "otn" && test != "resets") begin
      $display("ERROR unknown test %s", test);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, seed %0d, tx_clk %0d ps, lane_base %0d, Gray bus %0.0f ps late on average%s", test, seed,
             tx_period, base, gray_bias, wrong != "" ? {", wrong expectation ", wrong} : "");
  end

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1;
    tx_phase = $urandom_range(tx_period);
    #(tx_phase);
    forever begin
      #(tx_period / 2) tx_clk = 1'b1;
      #(tx_period - tx_period / 2) tx_clk = 1'b0;
    end
  end

  // time count of the top and its Gray copy
  always @(posedge core_clk) begin
    if (top_reset) begin
      time_unwrapped <= longint'(time_start);
    end else begin
      time_unwrapped <= time_unwrapped + 1;
    end
  end

  always @(posedge core_clk) begin
    #1;
    time_origin = $time - 1 - time_unwrapped * CORE_PERIOD;
  end

  // bits skewed by up to GRAY_SKEW
  for (genvar b = 0; b < 16; b++) begin : gray_bits
    always @(posedge core_clk) begin
      logic [15:0] code;
      #(gray_delay[b]);
      code = 16'(time_unwrapped) ^ (16'(time_unwrapped) >> 1);
      time_gray[b] = code[b];
    end
  end

  function automatic real quarter_at(input real pin_ps);
    return 4.0 * (pin_ps - real'(time_origin)) / real'(CORE_PERIOD);
  endfunction

  // core side: checks of the cycle that ended, then the next offer
  always @(posedge core_clk) begin
    core_cycle++;

    // outputs held while in reset
    if (reset_at_last_edge) begin
      reset_checks++;
      if (tx_ready !== 1'b0 || tx_fill !== '0 || tx_depart_strobe !== 1'b0) begin
        fail($sformatf("in reset: tx_ready %b tx_fill %h strobe %b", tx_ready, tx_fill, tx_depart_strobe));
      end
      if (tx_depart_lane !== '0 || tx_depart_index !== '0 || tx_depart_time !== '0) begin
        fail($sformatf("in reset: pair %h %h %h", tx_depart_lane, tx_depart_index, tx_depart_time));
      end
    end

    // ready only with both sides out of reset
    if (tx_ready === 1'b1 && tx_reset === 1'b1 && core_reset === 1'b0) begin
      fail("tx_ready high while the transmit side is in reset");
    end

    // offers taken
    if (tx_ready === 1'b1) begin
      ready_cycles++;
    end
    for (int l = 0; l < 5; l++) begin
      if (tx_valid[l] && tx_ready === 1'b1) begin
        // the first pair of a lane is due within 64 cycles of its first block reaching the gearbox
        if (!pair_seen[l] && !pair_due[l]) begin
          pair_due[l] = 1'b1;
          pair_cycle_last[l] = core_cycle + 40;
        end
        expected[l][expected_tail[l] % 256] = offered[l];
        expected_tail[l]++;
        accepted[l]++;
        accepted_total++;
      end
    end

    // departure pairs
    if (tx_depart_strobe === 1'b1) begin
      pair_t pair;
      pair.lane = int'(tx_depart_lane);
      pair.index = int'(tx_depart_index);
      pair.time_value = tx_depart_time;
      pair.cycle = core_cycle;
      if (pair.lane > 4) begin
        fail($sformatf("departure pair for lane %0d", pair.lane));
      end else begin
        if (pair_seen[pair.lane]) begin
          if (pair.index < pair_index_last[pair.lane]) begin
            fail($sformatf("lane %0d pair index went back from %0d to %0d", pair.lane,
                           pair_index_last[pair.lane], pair.index));
          end
        end
        pair_seen[pair.lane] = 1'b1;
        pair_due[pair.lane] = 1'b0;
        pair_index_last[pair.lane] = pair.index;
        pair_cycle_last[pair.lane] = core_cycle;
        pending.push_back(pair);
      end
    end

    // every lane at least once in 64 core cycles
    for (int l = 0; l < 5; l++) begin
      if (pair_seen[l] || pair_due[l]) begin
        int gap;
        gap = int'(core_cycle - pair_cycle_last[l]);
        if (gap > gap_max) begin
          gap_max = gap;
        end
        if (gap == 65) begin
          fail($sformatf("lane %0d returned no pair for 64 core cycles", l));
        end
      end
    end

    // departure times against the pins
    for (int n = pending.size() - 1; n >= 0; n--) begin
      pair_t pair;
      pair = pending[n];
      if (pair.index < observed[pair.lane]) begin
        real expect_quarter;
        real difference;
        expect_quarter = pin_quarter[pair.lane][pair.index % 65536];
        if (wrong == "time") begin
          expect_quarter = expect_quarter + 6.0;
        end
        difference = real'(pair.time_value) - expect_quarter;
        difference = difference - 262144.0 * $floor(difference / 262144.0 + 0.5);
        error_sum = error_sum + difference;
        if (difference < 0) begin
          difference = -difference;
        end
        if (difference > error_max) begin
          error_max = difference;
        end
        if (difference > 4.0) begin
          fail($sformatf("lane %0d block %0d departs %0.2f ns from its pin time", pair.lane, pair.index,
                         difference / 4.0));
        end
        pairs_checked++;
        pending.delete(n);
      end else if (core_cycle - pair.cycle > 200) begin
        fail($sformatf("lane %0d block %0d has a pair but never reached the pins", pair.lane, pair.index));
        pending.delete(n);
      end
    end

    // fill as seen in core_clk
    // A block counts here from its offer until its first bit leaves, up to two blocks after the
    // gearbox took it, and the read pointer reaches core_clk late, so the fill may sit four below
    // this count or one above it.
    for (int l = 0; l < 5; l++) begin
      int fill;
      int occupancy;
      fill = int'(tx_fill[5*l +: 5]);
      occupancy = accepted[l] - observed[l] - dropped[l];
      if (fill > fill_max[l]) begin
        fill_max[l] = fill;
      end
      if (fill > 16) begin
        fail($sformatf("lane %0d tx_fill %0d", l, fill));
      end
      if (fill_bound[l] && !reset_at_last_edge && (fill > occupancy + 1 || fill < occupancy - 4)) begin
        fail($sformatf("lane %0d tx_fill %0d with %0d blocks between the port and the pins", l, fill, occupancy));
      end
    end

    // a reset empties the lanes
    if (core_reset) begin
      for (int l = 0; l < 5; l++) begin
        expected_head[l] = 0;
        expected_tail[l] = 0;
        accepted[l] = 0;
        dropped[l] = 0;
        pair_seen[l] = 1'b0;
        pair_due[l] = 1'b0;
      end
      pending.delete();
    end
    reset_at_last_edge = core_reset;

    // next offers
    for (int l = 0; l < 5; l++) begin
      bit offer;
      int fill;
      fill = int'(tx_fill[5*l +: 5]);
      if (tx_ready !== 1'b1) begin
        offer = 1'b1;
      end else if (l == burst_lane && burst_left > 0) begin
        offer = 1'b1;
      end else if (l == starve_lane) begin
        offer = 1'b0;
      end else begin
        offer = (offer_age[l] >= 2) && (fill + $countones(offer_history[l]) < fill_target);
      end
      offer_history[l] = {offer_history[l][1:0], offer};
      offer_age[l] = offer ? 0 : offer_age[l] + 1;
      offered[l].block = random_block();
      offered[l].marker = !otn && !(l == burst_lane && burst_left > 0)
                          && ((accepted[l] % spacing) == spacing - 1 - l);
      offered[l].droppable = (l == burst_lane && burst_left > 0);
      tx_valid[l] <= offer;
      tx_marker[l] <= offer && offered[l].marker;
      tx_block[66*l +: 66] <= offered[l].block;
    end
    if (burst_left > 0) begin
      burst_left--;
    end
  end

  // tx side: one SerDes word per cycle, deinterleaved per group of five
  always @(posedge tx_clk) begin
    tx_edge_time = $time;
  end

  always @(negedge tx_clk) begin
    bit launched_in_reset;
    launched_in_reset = tx_reset_sampled;
    tx_reset_sampled = tx_reset;
    if (launched_in_reset) begin
      group_phase = 0;
      for (int l = 0; l < 5; l++) begin
        stream_started[l] = 1'b0;
        data_seen[l] = 1'b0;
        lane_bit_count[l] = 0;
        observed[l] = 0;
        bip[l] = '0;
      end
    end else begin
      group_word[group_phase] = serdes_tx_data;
      group_time[group_phase] = tx_edge_time;
      if (group_phase == 4) begin
        deinterleave();
        group_phase = 0;
      end else begin
        group_phase++;
      end
    end
  end

  task automatic deinterleave();
    logic [319:0] group;
    for (int w = 0; w < 5; w++) begin
      group[64*w +: 64] = group_word[w];
    end
    for (int l = 0; l < 5; l++) begin
      logic [63:0] word;
      real         time_of [64];
      for (int p = 0; p < 64; p++) begin
        int k;
        k = 5 * p + l;
        word[p] = group[k];
        time_of[p] = real'(group_time[k / 64]) + real'((k % 64) * tx_period) / 64.0;
      end
      if (otn) begin
        otn_word(l, word, time_of[0]);
      end else begin
        if (!stream_started[l] && word[1:0] != 2'b00) begin
          stream_started[l] = 1'b1;
        end
        if (!stream_started[l]) begin
          fail($sformatf("lane %0d does not start with a block after reset", l));
        end
        if (stream_started[l]) begin
          for (int p = 0; p < 64; p++) begin
            lane_bits[l][lane_bit_count[l] + p] = word[p];
            lane_bit_time[l][lane_bit_count[l] + p] = time_of[p];
          end
          lane_bit_count[l] += 64;
        end
        while (lane_bit_count[l] >= 66) begin
          logic [65:0] block;
          real         first_time;
          first_time = lane_bit_time[l][0];
          for (int b = 0; b < 66; b++) begin
            block[b] = lane_bits[l][b];
          end
          for (int b = 66; b < lane_bit_count[l]; b++) begin
            lane_bits[l][b - 66] = lane_bits[l][b];
            lane_bit_time[l][b - 66] = lane_bit_time[l][b];
          end
          lane_bit_count[l] -= 66;
          ethernet_block(l, block, first_time);
        end
      end
    end
  endtask

  function automatic bit next_expected(input int l, input logic [65:0] seen, output entry_t entry);
    bit found;
    found = 1'b0;
    entry = '0;
    while (!found && expected_head[l] != expected_tail[l]) begin
      entry = expected[l][expected_head[l] % 256];
      expected_head[l]++;
      if (!entry.droppable || entry.block == seen) begin
        found = 1'b1;
      end else begin
        dropped[l]++;
      end
    end
    return found;
  endfunction

  task automatic ethernet_block(input int l, input logic [65:0] block, input real first_time);
    entry_t entry;
    bit     marker_seen;
    marker_seen = 1'b0;
    if (block == IDLE_BLOCK) begin
      idles[l]++;
      if (data_seen[l]) begin
        underflows[l]++;
        if (!allow_gap[l]) begin
          fail($sformatf("lane %0d sent an idle block after data", l));
        end
      end
    end else begin
      data_seen[l] = 1'b1;
      if (!next_expected(l, block, entry)) begin
        fail($sformatf("lane %0d sent block %h that was never taken", l, block));
      end else if (entry.marker) begin
        logic [23:0] bytes;
        logic [7:0]  expect_bip;
        bytes = MARKER_TABLE[base + 5'(l)];
        expect_bip = (wrong == "bip") ? bip[l] ^ 8'h01 : bip[l];
        if (block[1:0] != 2'b01
            || block[9:2] != bytes[23:16] || block[17:10] != bytes[15:8] || block[25:18] != bytes[7:0]
            || block[41:34] != ~bytes[23:16] || block[49:42] != ~bytes[15:8] || block[57:50] != ~bytes[7:0]) begin
          fail($sformatf("lane %0d marker %h is not that of logical lane %0d", l, block, base + 5'(l)));
        end
        if (block[33:26] != expect_bip || block[65:58] != ~expect_bip) begin
          fail($sformatf("lane %0d marker BIP %h and %h, expected %h", l, block[33:26], block[65:58], expect_bip));
        end
        markers[l]++;
        marker_seen = 1'b1;
      end else if (entry.block != block) begin
        fail($sformatf("lane %0d block %0d is %h, expected %h", l, observed[l], block, entry.block));
      end
      blocks_checked++;
      pin_quarter[l][observed[l] % 65536] = quarter_at(first_time);
      observed[l]++;
    end
    if (marker_seen) begin
      bip[l] = parity(block);
    end else begin
      bip[l] = bip[l] ^ parity(block);
    end
  endtask

  task automatic otn_word(input int l, input logic [63:0] word, input real first_time);
    entry_t entry;
    if (word == '0) begin
      if (data_seen[l]) begin
        underflows[l]++;
        if (!allow_gap[l]) begin
          fail($sformatf("lane %0d sent a fill word after data", l));
        end
      end
      idles[l]++;
    end else begin
      data_seen[l] = 1'b1;
      if (!next_expected(l, {word, 2'b00}, entry)) begin
        fail($sformatf("lane %0d sent word %h that was never taken", l, word));
      end else if (entry.block[65:2] != word) begin
        fail($sformatf("lane %0d word %0d is %h, expected %h", l, observed[l], word, entry.block[65:2]));
      end
      blocks_checked++;
      pin_quarter[l][observed[l] % 65536] = quarter_at(first_time);
      observed[l]++;
    end
  endtask

  // sequence
  task automatic release_after(input int core_ns, input int tx_ns);
    fork
      begin
        #(core_ns * 1000);
        core_rst_n = 1'b1;
      end
      begin
        #(tx_ns * 1000);
        tx_rst_n = 1'b1;
      end
    join
  endtask

  task automatic reset_alone(input bit core, input int hold_ns);
    $display("%0t ps: %s reset for %0d ns", $time, core ? "core" : "transmit", hold_ns);
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      tx_rst_n = 1'b0;
    end
    #(hold_ns * 1000 + $urandom_range(999));
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
  endtask

  task automatic summary();
    for (int l = 0; l < 5; l++) begin
      $display("lane %0d: %0d accepted, %0d checked at the pins, %0d markers, %0d fill blocks (%0d after data), %0d dropped, tx_fill up to %0d",
               l, accepted[l], observed[l], markers[l], idles[l], underflows[l], dropped[l], fill_max[l]);
    end
  endtask

  initial begin
    #2;
    for (int l = 0; l < 5; l++) begin
      fill_bound[l] = 1'b1;
    end
    release_after(20 + $urandom_range(10), 30 + $urandom_range(10));

    if (test == "resets") begin
      #(8000 * 1000 + $urandom_range(999));
      summary();
      reset_alone(1'b0, 20);
      #(6000 * 1000 + $urandom_range(999));
      summary();
      reset_alone(1'b1, 20);
      #(6000 * 1000 + $urandom_range(999));
      summary();
      fill_target = 4;
      #(2000 * 1000);
      burst_lane = 2;
      fill_bound[2] = 1'b0;
      burst_left = 40;
      $display("%0t ps: 40 blocks offered back to back on lane 2", $time);
      #(4000 * 1000);
      fill_target = 8;
      #(4000 * 1000);
      if (fill_max[2] != 16) begin
        fail($sformatf("lane 2 tx_fill reached %0d in the burst, not 16", fill_max[2]));
      end
      if (dropped[2] == 0) begin
        fail("no block was dropped at the full FIFO");
      end
    end else begin
      for (int phase = 0; phase < 6; phase++) begin
        fill_target = 3 + $urandom_range(10);
        $display("%0t ps: tx_clk phase %0d ps, fill target %0d", $time, tx_phase, fill_target);
        if (phase == 3) begin
          int lane;
          lane = $urandom_range(4);
          $display("%0t ps: lane %0d gets no blocks for 300 ns", $time, lane);
          allow_gap[lane] = 1'b1;
          starve_lane = lane;
          #(300 * 1000);
          starve_lane = -1;
          #(300 * 1000);
          allow_gap[lane] = 1'b0;
          if (underflows[lane] == 0) begin
            fail($sformatf("lane %0d sent no fill while it had no blocks", lane));
          end
          #(run_ns * 1000 / 6 - 600 * 1000);
        end else begin
          #(run_ns * 1000 / 6);
        end
      end
    end

    // enough seen to judge
    #(1000 * 1000);
    for (int l = 0; l < 5; l++) begin
      if (observed[l] < 200) begin
        fail($sformatf("lane %0d: only %0d blocks reached the pins", l, observed[l]));
      end
      if (!otn && markers[l] < 5) begin
        fail($sformatf("lane %0d: only %0d markers checked", l, markers[l]));
      end
    end
    if (pairs_checked < 1000) begin
      fail($sformatf("only %0d departure pairs checked", pairs_checked));
    end else if (error_sum / real'(pairs_checked) / 4.0 + gray_bias / 1000.0 > 0.1
                 || error_sum / real'(pairs_checked) / 4.0 + gray_bias / 1000.0 < -0.1) begin
      // the count is centred, so a bias of 0.1 ns beyond that of the Gray bus points at a wrong latency
      fail($sformatf("departure times are biased by %0.3f ns, the Gray bus explains %0.3f ns",
                     error_sum / real'(pairs_checked) / 4.0, -gray_bias / 1000.0));
    end
    if (reset_checks < 10) begin
      fail("outputs never checked in reset");
    end
    summary();
    $display("blocks checked %0d, departure pairs checked %0d, largest departure error %0.2f ns, mean %0.3f ns, longest pair gap %0d cycles",
             blocks_checked, pairs_checked, error_max / 4.0, error_sum / real'(pairs_checked > 0 ? pairs_checked : 1) / 4.0, gap_max);
    $display("offered rate %0.2f blocks per lane per us while ready",
             real'(accepted_total) / 5.0 / (real'(ready_cycles) * real'(CORE_PERIOD) / 1.0e6));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(200_000 * 1000);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
