`timescale 1ns/1ps

module mapper_tb;

  localparam int ROW_WORDS = 23;
  localparam int CYCLES = 12000;
  localparam logic [6:0] MIDDLE_LEVEL = 7'd32;
  localparam int MAX_BLOCKS = 8192;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         cfg_otn;
  logic         map_reset;
  logic         demap_reset;
  logic         slot;
  logic         aligned;

  logic [8:0]   map_count;
  logic         map_row_start;
  logic [256:0] map_data;
  logic [8:0]   map_offset;
  logic [6:0]   map_level;
  logic         map_fail;

  logic         wr_valid;
  logic [256:0] wr_block;
  logic [6:0]   wr_ptr;
  logic         rd_en;
  logic [5:0]   rd_addr;
  logic [256:0] rd_data;
  logic [6:0]   rd_ptr;
  logic [6:0]   buffer_level;
  logic         overflow;
  logic         underflow;

  logic [256:0] demap_data;
  logic [8:0]   demap_count;
  logic         demap_row_start;
  logic [8:0]   demap_offset;
  logic [6:0]   demap_level;
  logic [6:0]   demap_level_in;
  logic         demap_wr_valid;
  logic [256:0] demap_wr_block;

  superblock_buffer u_buffer (
    .clk      (clk),
    .reset    (map_reset),
    .wr_slot  (~slot),
    .wr_valid (wr_valid),
    .wr_block (wr_block),
    .wr_ptr   (wr_ptr),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .rd_ptr   (rd_ptr),
    .level    (buffer_level),
    .overflow (overflow)
  );

  mapper u_mapper (
    .clk              (clk),
    .reset            (map_reset),
    .rd_slot          (slot),
    .cfg_otn          (cfg_otn),
    .aligned          (aligned),
    .framer_count     (map_count),
    .framer_row_start (map_row_start),
    .framer_data      (map_data),
    .framer_offset    (map_offset),
    .framer_level     (map_level),
    .framer_fail      (map_fail),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .rd_ptr           (rd_ptr),
    .wr_ptr           (wr_ptr),
    .level            (buffer_level),
    .underflow        (underflow)
  );

  demapper u_demapper (
    .clk              (clk),
    .reset            (demap_reset),
    .wr_slot          (slot),
    .framer_data      (demap_data),
    .framer_count     (demap_count),
    .framer_row_start (demap_row_start),
    .framer_offset    (demap_offset),
    .framer_level     (demap_level),
    .wr_valid         (demap_wr_valid),
    .wr_block         (demap_wr_block),
    .level            (demap_level_in)
  );

  // block contents

  function automatic logic [256:0] block_of(int unsigned number);
    logic [256:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = (number * 32'h9E3779B1) ^ (32'h7F4A7C15 * (i + 1)) ^ (number << i);
    end
    value[31:0] = number;
    value[256] = ^number;
    return value;
  endfunction

  function automatic logic [256:0] replacement_of(logic otn);
    logic [63:0] fault;
    fault = 64'h0000_0000_0100_004B;
    if (otn) begin
      return '0;
    end
    return {fault, fault, fault, fault[63:4], 4'b0000, 1'b0};
  endfunction

  int errors = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20 || $test$plusargs("all")) begin
      $display("BENCH FAIL: %s", text);
    end
  endtask

  // bench state, indexed by cycle

  int          cycle = 0;
  int          count_at [CYCLES + 8];
  logic        row_at [CYCLES + 8];
  longint      stream_bits = 0;
  int          previous_count = 0;
  int          row_word = 0;
  int          row_index = 0;
  int          target_row = -1;
  int          target_offset = 100;
  int unsigned write_sequence = 1000;

  // recovered map stream
  logic [256:0] stream_block [MAX_BLOCKS];
  logic         start_fail [MAX_BLOCKS];
  int           blocks_seen = 0;
  logic [767:0] assembly = '0;
  int           assembly_bits = 0;
  longint       map_position = 0;
  logic         last_fail = 1'b1;
  int unsigned  last_sequence = 0;
  logic         sequence_known = 1'b0;
  int           replacement_unfailed = 0;
  int           underflow_pulses = 0;
  int           data_blocks = 0;
  int           fail_edges_down = 0;
  int           fail_edges_up = 0;
  int           loss_cycle = -1;
  logic         loss_open = 1'b0;
  int           losses = 0;
  int           late_bits = 0;
  int           late_bits_most = 0;
  int           rows_checked = 0;
  logic         wrong_expectation;

  // demap side
  longint       position_at [CYCLES + 8];
  int           row_of [CYCLES + 8];
  int           resync_cycle = -1;
  int           recoveries = 0;
  logic         demap_synced = 1'b0;
  longint       expect_block = -1;
  int           demap_blocks = 0;
  int           demap_exact = 0;
  int           demap_skipped = 0;
  int           skip_row = -1;
  int           corrupt_row = -1;
  int           demap_release = -1;
  int           first_row_offset = -1;
  logic         recovering = 1'b0;
  logic [6:0]   level_before = '0;
  logic         aligned_at [CYCLES + 8];

  function automatic int pick_count(int previous);
    int room;
    int choice;
    room = 257 - previous;
    choice = $urandom_range(0, 99);
    if (previous == 257) begin
      return 0;
    end
    if (choice < 8) begin
      return room;
    end
    if (choice < 13) begin
      return 0;
    end
    if (choice < 18) begin
      return (room < 257) ? room : 257;
    end
    if (room < 60) begin
      return $urandom_range(0, room);
    end
    return $urandom_range(60, (room < 170) ? room : 170);
  endfunction

  // map stream: append a word and cut whole blocks

  task automatic take_map_word(int count, logic row_start, logic [256:0] data, logic [8:0] offset, logic fail);
    logic [256:0] masked;
    int start_index;


    if (count == 0) begin
      if (fail != last_fail) begin
        fail_check($sformatf("cycle %0d: fail changed in a word of no payload", cycle));
      end
      return;
    end

    if (row_start) begin
      rows_checked++;
      if (offset != 9'(map_position % 257)) begin
        fail_check($sformatf("cycle %0d: row offset %0d, stream at %0d", cycle, offset, map_position % 257));
      end
    end

    // a block starts in this word at index start_index, if below count
    start_index = int'((257 - (map_position % 257)) % 257);
    if (start_index < count) begin
      start_fail[(map_position + start_index) / 257] = fail;
    end else if (fail != last_fail) begin
      fail_check($sformatf("cycle %0d: fail changed in a word without a block start", cycle));
    end
    if (fail != last_fail) begin
      if (fail) begin
        fail_edges_up++;
      end else begin
        fail_edges_down++;
      end
    end
    last_fail = fail;

    masked = data & ((257'd1 << count) - 257'd1);
    if (count == 257) begin
      masked = data;
    end
    assembly = assembly | (768'(masked) << assembly_bits);
    assembly_bits += count;
    map_position += count;

    while (assembly_bits >= 257) begin
      check_map_block(assembly[256:0]);
      assembly = assembly >> 257;
      assembly_bits -= 257;
    end
  endtask

  task automatic check_map_block(logic [256:0] value);
    int index;
    logic replacement;

    index = blocks_seen;
    blocks_seen++;
    stream_block[index] = value;
    replacement = (value == replacement_of(cfg_otn));

    if (start_fail[index]) begin
      if (!replacement) begin
        fail_check($sformatf("block %0d: data block 0x%0h sent with fail high", index, value[31:0]));
      end
      return;
    end

    if (replacement) begin
      replacement_unfailed++;
      return;
    end

    data_blocks++;
    if (value != block_of(value[31:0])) begin
      fail_check($sformatf("block %0d: corrupt data block", index));
      return;
    end
    if (sequence_known && value[31:0] != last_sequence + 1) begin
      if (!(index > 0 && start_fail[index - 1] && value[31:0] > last_sequence)) begin
        fail_check($sformatf("block %0d: sequence %0d after %0d", index, value[31:0], last_sequence));
      end
    end
    sequence_known = 1'b1;
    last_sequence = value[31:0];
  endtask

  // demap stream: from a row start on, the first whole block and every later one must be exact.
  // After a fault the blocks up to the next row start are not judged.

  task automatic take_demap_block(logic [256:0] value);
    demap_blocks++;
    if (!demap_synced) begin
      fail_check($sformatf("cycle %0d: demapper wrote before its first row start", cycle));
      return;
    end
    if (recovering && (expect_block < 0 || expect_block >= blocks_seen || value != stream_block[expect_block])) begin
      demap_skipped++;
      return;
    end
    if (expect_block >= blocks_seen) begin
      fail_check($sformatf("cycle %0d: demapper ahead of the map stream", cycle));
      return;
    end
    if (value != stream_block[expect_block]) begin
      fail_check($sformatf("cycle %0d: demap block differs from map block %0d (got 0x%0h, want 0x%0h)",
                           cycle, expect_block, value[31:0], stream_block[expect_block][31:0]));
    end else begin
      demap_exact++;
    end
    if (recovering) begin
      recoveries++;
    end
    recovering = 1'b0;
    expect_block++;
  endtask

  initial begin
    int seed;
    logic plus_otn;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    plus_otn = $test$plusargs("otn");
    wrong_expectation = $test$plusargs("wrong_expectation");
    cfg_otn = plus_otn;

    map_reset = 1'b1;
    demap_reset = 1'b1;
    slot = 1'b0;
    aligned = 1'b0;
    map_count = '0;
    map_row_start = 1'b0;
    wr_valid = 1'b0;
    wr_block = '0;
    demap_data = '0;
    demap_count = '0;
    demap_row_start = 1'b0;
    demap_offset = '0;
    demap_level_in = '0;

    for (int i = 0; i < CYCLES + 8; i++) begin
      count_at[i] = 0;
      row_at[i] = 1'b0;
      aligned_at[i] = 1'b0;
    end
    for (int i = 0; i < MAX_BLOCKS; i++) begin
      start_fail[i] = 1'b1;
    end

    // schedule
    skip_row = 170;
    corrupt_row = 250;

    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;

      // the slot of this cycle, then the registered outputs of this cycle
      slot = ~slot;
      if (map_reset && cycle > 2) begin
        if (map_fail !== 1'b1 || map_level !== 7'd0 || map_offset !== 9'd0) begin
          fail_check($sformatf("cycle %0d: mapper outputs not at reset values", cycle));
        end
      end

      if (!map_reset) begin
        // the middle of the buffer is reported from an alignment loss until fail falls
        if (map_level !== ((!aligned_at[cycle - 2] || map_fail) ? MIDDLE_LEVEL : level_before)) begin
          fail_check($sformatf("cycle %0d: level %0d, buffer held %0d, fail %0d", cycle, map_level, level_before, map_fail));
        end
        if (cycle - 2 >= 12) begin
          // data bits sent from the second cycle after the loss until the replacement starts
          if (loss_open && cycle >= loss_cycle + 2) begin
            if (map_fail && !last_fail) begin
              late_bits += int'((257 - (map_position % 257)) % 257);
            end else if (!map_fail) begin
              late_bits += count_at[cycle - 2];
            end
            if (map_fail) begin
              loss_open = 1'b0;
              late_bits_most = (late_bits > late_bits_most) ? late_bits : late_bits_most;
              if (late_bits > 257) begin
                fail_check($sformatf("cycle %0d: %0d data bits after the alignment loss at %0d", cycle, late_bits, loss_cycle));
              end
            end
          end
          take_map_word(count_at[cycle - 2], row_at[cycle - 2], map_data, map_offset, map_fail);
        end
      end
      level_before = buffer_level;

      if (underflow) begin
        underflow_pulses++;
      end

      if (!demap_reset) begin
        if (demap_level !== demap_level_in) begin
          fail_check($sformatf("cycle %0d: demap level %0d, expected %0d", cycle, demap_level, demap_level_in));
        end
      end

      // demapper inputs: the map word of this cycle, passed on by the framer
      begin
        int     from;
        int     count;
        int     row;
        logic   row_start;
        logic   skipped;
        longint position;

        from = cycle - 2;
        count = 0;
        row_start = 1'b0;
        row = -1;
        position = 0;
        if (from >= 12) begin
          count = count_at[from];
          row_start = row_at[from];
          row = row_of[from];
          position = position_at[from];
        end
        skipped = (row == skip_row);

        demap_data = map_data;
        demap_count = skipped ? 9'd0 : 9'(count);
        demap_row_start = row_start & ~skipped;
        demap_offset = (row == corrupt_row) ? (map_offset ^ 9'h040) : map_offset;
        demap_level_in = 7'($urandom_range(0, 64));

        if (demap_release >= 0 && cycle >= demap_release) begin
          if (skipped && count != 0 && !recovering) begin
            recovering = 1'b1;
            expect_block = -1;
            resync_cycle = -1;
          end else if (row_start && !skipped && row == corrupt_row) begin
            recovering = 1'b1;
            expect_block = -1;
            resync_cycle = -1;
          end else if (row_start && !skipped && !demap_synced) begin
            demap_synced = 1'b1;
            expect_block = (position + 256) / 257 + (wrong_expectation ? 1 : 0);
            first_row_offset = int'(position % 257);
          end else if (row_start && !skipped && recovering) begin
            expect_block = (position + 256) / 257;
            resync_cycle = cycle;
          end
        end
        if (recovering && resync_cycle >= 0 && cycle > resync_cycle + 3 * ROW_WORDS) begin
          fail_check($sformatf("cycle %0d: demapper not exact a row after the resync at %0d", cycle, resync_cycle));
          recovering = 1'b0;
        end
      end

      // the framer's count for this cycle
      begin
        int count;
        logic row_start;
        row_start = (row_word == 0);
        if (row_index == target_row && row_word == ROW_WORDS - 3) begin
          count = int'((longint'(target_offset) - (stream_bits % 257) + 257) % 257);
        end else if (row_index == target_row && row_word >= ROW_WORDS - 4) begin
          count = 0;
        end else if (row_index == target_row + 1 && row_word == 0) begin
          count = 200;
        end else begin
          count = pick_count(previous_count);
        end
        if (map_reset || cycle < 12) begin
          count = 0;
        end
        count_at[cycle] = count;
        row_at[cycle] = row_start;
        position_at[cycle] = stream_bits;
        row_of[cycle] = row_index;
        stream_bits += count;
        previous_count = count;
        map_count = 9'(count);
        map_row_start = row_start;
        row_word++;
        if (row_word == ROW_WORDS) begin
          row_word = 0;
          row_index++;
        end
      end

      // ingress side of the buffer: writes in the write slot while the client is aligned
      if (!slot && aligned && buffer_level < 7'd56 && !map_reset && (cycle < 7000 || cycle > 7400)) begin
        wr_valid = 1'b1;
        wr_block = block_of(write_sequence);
        write_sequence++;
      end else begin
        wr_valid = 1'b0;
      end

      // combinational outputs of this cycle
      #0.1;
      if (!demap_reset && demap_wr_valid) begin
        take_demap_block(demap_wr_block);
      end

      // scenario, taking effect in the next cycle
      if (cycle == 6) begin
        map_reset = 1'b0;
      end
      if (cycle == 300) begin
        aligned = 1'b1;
      end
      if (row_word == 0 && row_index == 60) begin
        target_row = 62;
      end
      if (row_index == 62 && row_word == 5 && demap_release < 0) begin
        demap_reset = 1'b0;
        demap_release = cycle + 1;
      end
      if (cycle == 5000 || (cycle >= 7600 && cycle % 300 == (cycle / 300) % 7)) begin
        if (loss_open) begin
          fail_check($sformatf("cycle %0d: fail never rose after the alignment loss at %0d", cycle, loss_cycle));
        end
        aligned = 1'b0;
        loss_cycle = cycle + 1;
        loss_open = 1'b1;
        late_bits = 0;
        losses++;
      end
      if (cycle == 5600 || (cycle > 7600 && loss_cycle == cycle - 150)) begin
        aligned = 1'b1;
      end
      aligned_at[cycle] = aligned;
    end

    // summary
    if (first_row_offset != target_offset) begin
      fail_check($sformatf("demapper released at stream offset %0d, not %0d", first_row_offset, target_offset));
    end
    if (fail_edges_down < 2 || fail_edges_up < 1) begin
      fail_check($sformatf("fail fell %0d and rose %0d times", fail_edges_down, fail_edges_up));
    end
    if (loss_open) begin
      fail_check($sformatf("fail never rose after the alignment loss at %0d", loss_cycle));
    end
    if (underflow_pulses == 0) begin
      fail_check("the writer pause caused no underflow");
    end
    if (replacement_unfailed != underflow_pulses) begin
      fail_check($sformatf("%0d replacement blocks with fail low, %0d underflow pulses", replacement_unfailed, underflow_pulses));
    end
    if (recoveries != 2) begin
      fail_check($sformatf("%0d recoveries after the two line faults", recoveries));
    end
    if (demap_exact < 300) begin
      fail_check($sformatf("only %0d exact demap blocks", demap_exact));
    end
    if (overflow) begin
      fail_check("map buffer overflow");
    end

    $display("FIGURE map_blocks %0d data %0d rows %0d", blocks_seen, data_blocks, rows_checked);
    $display("FIGURE demap_blocks %0d exact %0d not_judged_after_faults %0d first_row_offset %0d",
             demap_blocks, demap_exact, demap_skipped, first_row_offset);
    $display("FIGURE underflow %0d", underflow_pulses);
    $display("FIGURE losses %0d most_data_bits_after_loss %0d", losses, late_bits_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
