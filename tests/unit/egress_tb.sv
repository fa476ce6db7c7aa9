`timescale 1ns/1ps
module egress_tb;

  localparam int LANES = 40;
  localparam int TICKS_PER_CYCLE = 20;
  localparam int LOW_MARK = 4;
  localparam int FIFO_DEPTH = 16;
  localparam int CROSSING_CYCLES = 6;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_CYCLES = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic slot;
  longint cycle;

  always #0.5 clk = ~clk;

  // time base, one count per 1 ns cycle
  int unsigned tod_start;
  logic [15:0] time_count;
  logic [29:0] tod_ns;
  logic [31:0] tod_frac;

  always @(posedge clk) begin
    if (reset) begin
      slot <= 1'b0;
      cycle <= 0;
    end else begin
      slot <= ~slot;
      cycle <= cycle + 1;
    end
  end

  assign time_count = 16'(cycle);
  assign tod_ns = 30'((longint'(tod_start) + cycle) % 64'd1000000000);
  assign tod_frac = '0;

  // egress superblock buffers
  logic         a_wr_valid;
  logic [256:0] a_wr_block;
  logic [6:0]   a_wr_ptr;
  logic [6:0]   a_rd_ptr;
  logic [6:0]   a_level;
  logic         a_rd_en;
  logic [5:0]   a_rd_addr;
  logic [256:0] a_rd_data;
  logic         a_overflow;
  logic         b_wr_valid;
  logic [256:0] b_wr_block;
  logic [6:0]   b_wr_ptr;
  logic [6:0]   b_rd_ptr;
  logic [6:0]   b_level;
  logic         b_rd_en;
  logic [5:0]   b_rd_addr;
  logic [256:0] b_rd_data;
  logic         b_overflow;

  superblock_buffer buffer_a (
    .clk      (clk),
    .reset    (reset),
    .wr_slot  (slot),
    .wr_valid (a_wr_valid),
    .wr_block (a_wr_block),
    .wr_ptr   (a_wr_ptr),
    .rd_en    (a_rd_en),
    .rd_addr  (a_rd_addr),
    .rd_data  (a_rd_data),
    .rd_ptr   (a_rd_ptr),
    .level    (a_level),
    .overflow (a_overflow)
  );

  superblock_buffer buffer_b (
    .clk      (clk),
    .reset    (reset),
    .wr_slot  (~slot),
    .wr_valid (b_wr_valid),
    .wr_block (b_wr_block),
    .wr_ptr   (b_wr_ptr),
    .rd_en    (b_rd_en),
    .rd_addr  (b_rd_addr),
    .rd_data  (b_rd_data),
    .rd_ptr   (b_rd_ptr),
    .level    (b_level),
    .overflow (b_overflow)
  );

  // PTP enable per client, flipped as named blocks are consumed
  localparam int MAX_FLIPS = 4;
  logic          ptp_enable [2];
  int            flip_block [2][MAX_FLIPS];

  // device under test
  logic [14:0]   marker_spacing;
  logic          otn;
  logic [39:0]   tx_valid;
  logic [39:0]   tx_marker;
  logic [2639:0] tx_block;
  logic [7:0]    tx_ready;
  logic [199:0]  tx_fill;
  logic [7:0]    tx_depart_strobe;
  logic [23:0]   tx_depart_lane;
  logic [127:0]  tx_depart_index;
  logic [143:0]  tx_depart_time;
  logic          a_corrected;
  logic          b_corrected;
  logic          a_underflow;
  logic          b_underflow;
  logic [15:0]   a_last_sequence;
  logic [31:0]   a_last_egress;
  logic [15:0]   b_last_sequence;
  logic [31:0]   b_last_egress;

  egress_pipeline dut (
    .clk                (clk),
    .reset              ({8{reset}}),
    .slot               (slot),
    .time_count         (time_count),
    .tod_ns             (tod_ns),
    .tod_frac           (tod_frac),
    .cfg_otn_a          (otn),
    .cfg_otn_b          (otn),
    .cfg_ptp_a          (ptp_enable[0]),
    .cfg_ptp_b          (ptp_enable[1]),
    .cfg_marker_spacing (marker_spacing),
    .a_rd_en            (a_rd_en),
    .a_rd_addr          (a_rd_addr),
    .a_rd_data          (a_rd_data),
    .a_wr_ptr           (a_wr_ptr),
    .a_rd_ptr           (a_rd_ptr),
    .b_rd_en            (b_rd_en),
    .b_rd_addr          (b_rd_addr),
    .b_rd_data          (b_rd_data),
    .b_wr_ptr           (b_wr_ptr),
    .b_rd_ptr           (b_rd_ptr),
    .tx_valid           (tx_valid),
    .tx_marker          (tx_marker),
    .tx_block           (tx_block),
    .tx_ready           (tx_ready),
    .tx_fill            (tx_fill),
    .tx_depart_strobe   (tx_depart_strobe),
    .tx_depart_lane     (tx_depart_lane),
    .tx_depart_index    (tx_depart_index),
    .tx_depart_time     (tx_depart_time),
    .a_corrected        (a_corrected),
    .b_corrected        (b_corrected),
    .a_underflow        (a_underflow),
    .b_underflow        (b_underflow),
    .a_last_sequence    (a_last_sequence),
    .a_last_egress      (a_last_egress),
    .b_last_sequence    (b_last_sequence),
    .b_last_egress      (b_last_egress)
  );

  // input blocks, one line each: client, write slots to skip before it, 257-bit block
  logic [256:0] blocks [2][MAX_BLOCKS];
  int           gaps [2][MAX_BLOCKS];
  int           block_count [2];
  int           next_block [2];
  int           wait_slots [2];
  int           errors;

  task automatic load_blocks(input string path);
    int file;
    int items;
    string client;
    int gap;
    logic [256:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    block_count[0] = 0;
    block_count[1] = 0;
    while (!$feof(file)) begin
      items = $fscanf(file, "%s %d %h\n", client, gap, value);
      if (items == 3) begin
        int c;
        c = (client == "b") ? 1 : 0;
        blocks[c][block_count[c]] = value;
        gaps[c][block_count[c]] = gap;
        block_count[c]++;
      end
    end
    $fclose(file);
  endtask

  // The write side starts once the transmit lanes are ready, because the egress drops what is
  // written before, and stays below 60 blocks so that the buffer never drops one.
  int           write_start;
  logic         writing;

  assign writing = !reset && (cycle >= write_start);
  assign a_wr_valid = writing && (next_block[0] < block_count[0]) && (wait_slots[0] == 0) && (a_level < 7'd60);
  assign b_wr_valid = writing && (next_block[1] < block_count[1]) && (wait_slots[1] == 0) && (b_level < 7'd60);
  assign a_wr_block = blocks[0][next_block[0] % MAX_BLOCKS];
  assign b_wr_block = blocks[1][next_block[1] % MAX_BLOCKS];

  // block number of every buffer entry, so that a consumed entry can be named
  int           entry_block [2][128];

  always @(posedge clk) begin
    if (!reset && slot && a_wr_valid && !a_level[6]) begin
      entry_block[0][a_wr_ptr] = next_block[0];
    end
    if (!reset && !slot && b_wr_valid && !b_level[6]) begin
      entry_block[1][b_wr_ptr] = next_block[1];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      next_block[0] <= 0;
      next_block[1] <= 0;
      wait_slots[0] <= gaps[0][0];
      wait_slots[1] <= gaps[1][0];
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic own;
        logic valid;
        own = (c == 0) ? slot : !slot;
        valid = (c == 0) ? a_wr_valid : b_wr_valid;
        if (own && valid) begin
          next_block[c] <= next_block[c] + 1;
          wait_slots[c] <= gaps[c][(next_block[c] + 1) % MAX_BLOCKS];
        end else if (own && writing && wait_slots[c] > 0) begin
          wait_slots[c] <= wait_slots[c] - 1;
        end
      end
    end
  end

  // transmit lanes: FIFO fill, a gearbox slot every 12.8 ns (256 ticks of 0.05 ns), departure pairs
  longint issued [LANES];
  longint taken [LANES];
  longint issue_cycle [LANES][MAX_BLOCKS];
  longint next_slot [LANES];
  longint latest_tick [LANES];
  longint latest_index [LANES];
  longint shown_index [LANES];
  int     block_ticks;

  // transmit reset of one client, as the partitions show it
  int          reset_client;
  int          reset_at;
  int          reset_cycles;
  logic [7:0]  ready_wanted;
  logic [1:0]  low_seen;
  logic [1:0]  low_logged;

  always_comb begin
    ready_wanted = (cycle >= 20) ? 8'hFF : 8'h00;
    if (reset_client >= 0 && cycle >= reset_at && cycle < reset_at + reset_cycles) begin
      ready_wanted[4*reset_client +: 4] = 4'h0;
    end
  end

  initial begin
    for (int n = 0; n < LANES; n++) begin
      issued[n] = 0;
      taken[n] = 0;
      latest_index[n] = -1;
      shown_index[n] = -1;
      next_slot[n] = 400 + 37 * n + 11 * (n % 7);
    end
  end

  // The fill seen in core_clk may run ahead of the real one. Reporting a full FIFO in some cycles
  // leaves client slots without a block, which the look-ahead must bridge.
  int          pace_gaps;
  logic [31:0] pace_random;
  logic        pace_hold;

  always @(posedge clk) begin
    if (reset) begin
      pace_random <= 32'h1234_5678;
    end else begin
      pace_random <= {pace_random[30:0], pace_random[31] ^ pace_random[21] ^ pace_random[1] ^ pace_random[0]};
    end
  end

  assign pace_hold = int'(pace_random[6:0]) < (128 * pace_gaps) / 100;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      longint fill;
      fill = issued[n] - taken[n];
      tx_fill[5*n +: 5] = 5'((fill > FIFO_DEPTH || pace_hold) ? FIFO_DEPTH : fill);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tx_ready <= '0;
      tx_depart_strobe <= '0;
      low_logged = '0;
    end else begin
      tx_ready <= ready_wanted;
      if (ready_wanted != tx_ready) begin
        $display("READY %0d %02h", cycle + 1, ready_wanted);
      end

      // a lane in transmit reset forgets its blocks and restarts its index at 0
      for (int n = 0; n < LANES; n++) begin
        if (!tx_ready[n/5]) begin
          issued[n] = 0;
          taken[n] = 0;
          latest_index[n] = -1;
          shown_index[n] = -1;
        end
      end

      // lowest lane fill of each client as the egress sees it in this cycle
      for (int c = 0; c < 2; c++) begin
        low_seen[c] = 1'b0;
        for (int n = 20 * c; n < 20 * c + 20; n++) begin
          if (tx_fill[5*n +: 5] <= 5'(LOW_MARK)) begin
            low_seen[c] = 1'b1;
          end
        end
        if (low_seen[c] != low_logged[c]) begin
          $display("LOW %s %0d %0d", c ? "b" : "a", cycle, low_seen[c]);
          low_logged[c] = low_seen[c];
        end
      end

      // OTN words as they reach the port, a block taking two cycles on two lanes
      for (int n = 0; n < LANES; n++) begin
        if (otn && tx_valid[n] && tx_ready[n/5]) begin
          $display("WORD %s %0d %0d %017h", n < 20 ? "a" : "b", cycle, n % 20, tx_block[66*n +: 66]);
        end
      end

      // groups as they reach the port
      for (int c = 0; c < 2; c++) begin
        logic [19:0] valid;
        logic [19:0] marker;
        valid = tx_valid[20*c +: 20];
        marker = tx_marker[20*c +: 20];
        if (!otn && valid != '0 && tx_ready[4*c +: 4] == 4'hF) begin
          int g;
          g = -1;
          for (int k = 0; k < 5; k++) begin
            if (valid == (20'hF << (4 * k))) begin
              g = k;
            end
          end
          if (g < 0 || (marker != '0 && marker != valid)) begin
            $display("ERROR client %0d: lanes %05h markers %05h at cycle %0d", c, valid, marker, cycle);
            errors++;
          end else begin
            $write("GROUP %s %0d %0d %0d", c ? "b" : "a", cycle, g, marker != '0);
            for (int i = 0; i < 4; i++) begin
              int n;
              n = 20 * c + 4 * g + i;
              $write(" %0d %017h", issued[n], tx_block[66*n +: 66]);
            end
            $write("\n");
          end
        end
      end

      // blocks offered at the port
      for (int n = 0; n < LANES; n++) begin
        if (tx_valid[n] && tx_ready[n/5]) begin
          issue_cycle[n][issued[n] % MAX_BLOCKS] = cycle;
          issued[n] = issued[n] + 1;
          if (issued[n] - taken[n] > FIFO_DEPTH) begin
            $display("ERROR lane %0d: transmit FIFO overflow at cycle %0d", n, cycle);
            errors++;
          end
        end
        if (tx_marker[n] && !tx_valid[n]) begin
          $display("ERROR lane %0d: marker without valid at cycle %0d", n, cycle);
          errors++;
        end
      end

      // gearboxes
      for (int n = 0; n < LANES; n++) begin
        while (next_slot[n] <= cycle * TICKS_PER_CYCLE) begin
          if (taken[n] < issued[n] && issue_cycle[n][taken[n] % MAX_BLOCKS] + CROSSING_CYCLES <= cycle) begin
            $display("DEPART %0d %0d %0d", n, taken[n], next_slot[n]);
            latest_index[n] = taken[n];
            latest_tick[n] = next_slot[n];
            taken[n] = taken[n] + 1;
          end
          next_slot[n] = next_slot[n] + block_ticks;
        end
      end

      // one pair per partition and cycle, lanes in turn
      for (int p = 0; p < 8; p++) begin
        int n;
        n = 5 * p + int'(cycle % 5);
        tx_depart_strobe[p] <= tx_ready[p] && latest_index[n] >= 0;
        tx_depart_lane[3*p +: 3] <= 3'(cycle % 5);
        tx_depart_index[16*p +: 16] <= 16'(latest_index[n]);
        tx_depart_time[18*p +: 18] <= 18'((latest_tick[n] + 2) / 5);
        if (tx_ready[p] && latest_index[n] >= 0 && (cycle % 5 == 0 || latest_index[n] != shown_index[n])) begin
          $display("PAIR %0d %0d %0d %0d", n, latest_index[n], 18'((latest_tick[n] + 2) / 5), cycle + 1);
          shown_index[n] = latest_index[n];
        end
      end
    end
  end

  // consuming reads, corrections and underflow
  logic [6:0] a_rd_ptr_seen;
  logic [6:0] b_rd_ptr_seen;
  int         underflows [2];

  // A pointer step without a read is allowed only while the client's transmit side is in reset,
  // and names a dropped block.
  logic [6:0] level_logged [2];
  logic [2:0] resting [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      resting[c] <= reset ? 3'b000 : {resting[c][1:0], tx_ready[4*c +: 4] != 4'hF};
    end
  end

  task automatic note_pointer(int c, logic [6:0] current, logic [6:0] previous, logic read_enable);
    string name;
    name = c ? "b" : "a";
    for (logic [6:0] p = previous; p != current; p++) begin
      if (resting[c] != 3'b000) begin
        $display("DISCARD %s %0d %0d", name, cycle, entry_block[c][p]);
      end else if (p + 7'd1 == current && read_enable) begin
        $display("CONSUME %s %0d %0d", name, cycle, entry_block[c][p]);
        for (int k = 0; k < MAX_FLIPS; k++) begin
          if (flip_block[c][k] == entry_block[c][p]) begin
            ptp_enable[c] = !ptp_enable[c];
            $display("PTP %s %0d %0d", name, cycle, ptp_enable[c]);
          end
        end
      end else begin
        $display("ERROR client %s: block consumed without a read at cycle %0d", name, cycle);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    a_rd_ptr_seen <= a_rd_ptr;
    b_rd_ptr_seen <= b_rd_ptr;
    if (reset) begin
      underflows[0] <= 0;
      underflows[1] <= 0;
      level_logged[0] <= '0;
      level_logged[1] <= '0;
    end else begin
      note_pointer(0, a_rd_ptr, a_rd_ptr_seen, a_rd_en);
      note_pointer(1, b_rd_ptr, b_rd_ptr_seen, b_rd_en);
      if (a_level != level_logged[0]) begin
        $display("LEVEL a %0d %0d", cycle, a_level);
        level_logged[0] <= a_level;
      end
      if (b_level != level_logged[1]) begin
        $display("LEVEL b %0d %0d", cycle, b_level);
        level_logged[1] <= b_level;
      end
      if (a_corrected) begin
        $display("EGRESS a %0d %0d", cycle, a_last_egress);
      end
      if (b_corrected) begin
        $display("EGRESS b %0d %0d", cycle, b_last_egress);
      end
      if (a_underflow) begin
        underflows[0] <= underflows[0] + 1;
        $display("UNDERFLOW a %0d", cycle);
      end
      if (b_underflow) begin
        underflows[1] <= underflows[1] + 1;
        $display("UNDERFLOW b %0d", cycle);
      end
      if (a_overflow || b_overflow) begin
        $display("ERROR buffer overflow at cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    string path;
    int spacing;
    int otn_setting;
    errors = 0;
    if (!$value$plusargs("blocks=%s", path)) begin
      $display("BENCH FAIL no +blocks");
      $finish;
    end
    if (!$value$plusargs("tod=%d", tod_start)) begin
      tod_start = 0;
    end
    if (!$value$plusargs("marker_spacing=%d", spacing)) begin
      spacing = 64;
    end
    marker_spacing = 15'(spacing);
    if (!$value$plusargs("pace_gaps=%d", pace_gaps)) begin
      pace_gaps = 0;
    end
    if (!$value$plusargs("write_start=%d", write_start)) begin
      write_start = 24;
    end
    if (!$value$plusargs("otn=%d", otn_setting)) begin
      otn_setting = 0;
    end
    otn = otn_setting != 0;
    block_ticks = otn ? 229 : 256;
    if (!$value$plusargs("reset_client=%d", reset_client)) begin
      reset_client = -1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 0;
    end
    for (int c = 0; c < 2; c++) begin
      int setting;
      if (!$value$plusargs($sformatf("ptp_%s=%%d", c ? "b" : "a"), setting)) begin
        setting = 1;
      end
      ptp_enable[c] = setting != 0;
      for (int k = 0; k < MAX_FLIPS; k++) begin
        if (!$value$plusargs($sformatf("ptp_flip_%s%0d=%%d", c ? "b" : "a", k), flip_block[c][k])) begin
          flip_block[c][k] = -1;
        end
      end
    end
    load_blocks(path);

    reset = 1'b1;
    repeat (8) @(posedge clk);
    reset <= 1'b0;

    // run until both buffers are written and drained
    while (cycle < MAX_CYCLES && !(next_block[0] == block_count[0] && next_block[1] == block_count[1]
                                   && a_level == 0 && b_level == 0)) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (cycle >= MAX_CYCLES) begin
      $display("ERROR watchdog: %0d of %0d and %0d of %0d blocks written, levels %0d %0d", next_block[0],
               block_count[0], next_block[1], block_count[1], a_level, b_level);
      errors++;
    end
    $display("LAST a %0d", a_last_sequence);
    $display("LAST b %0d", b_last_sequence);
    $display("NOTE underflow blocks a %0d b %0d, cycles %0d", underflows[0], underflows[1], cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
