`timescale 1ns/1ps
module framer_model #(
  parameter int CLIENT = 0
) (
  input logic core_clk,
  output logic [8:0] map_count,
  output logic map_row_start,
  input logic [256:0] map_data,
  input logic [8:0] map_offset,
  input logic [6:0] map_level,
  input logic map_fail,
  output logic [256:0] demap_data,
  output logic [8:0] demap_count,
  output logic demap_row_start,
  output logic [8:0] demap_offset,
  input logic [6:0] demap_level
);
  import bench_pkg::*;

  bit enabled;
  bit otn;
  real nominal = 100.0;
  int row_cycles = 97;
  int gap_cycles;
  int level_target = 12;

  // map side
  int count_history [3];
  bit row_history [3];
  real map_credit;
  int map_row_position;
  bit map_aligned;
  int discard;
  logic [256:0] gather;
  int gathered;
  longint blocks_taken;
  int offset_checks;
  frame_decoder decoder;
  bit otn_synced;
  int otn_frame;
  int otn_next;
  int fail_cycles;
  int local_fault_blocks;

  // demap side
  bit loop_enabled = 1;
  logic [256:0] loop[$];
  int loop_position;
  bit demap_started;
  real demap_credit;
  int demap_previous;
  int demap_row_position;
  bit demap_row_pending;
  int demap_row_cycles = 89;
  int demap_gap_cycles;
  int demap_rows;
  int demap_nonzero_offsets;
  int demap_restarts;
  int demap_hold_level = -1;
  longint demap_blocks;
  bit demap_stopped;

  // hold_rows stops the row starts until force_row gives one at the edge that ends a core reset
  bit hold_rows;
  bit force_row;
  int forced_count;

  initial begin
    decoder = new(SIDE_MAP, CLIENT);
    map_count = '0;
    map_row_start = 0;
    demap_data = '0;
    demap_count = '0;
    demap_row_start = 0;
    demap_offset = '0;
  end

  // far end restart in mid-block, losing the rest of the block
  function automatic void restart_demap();
    if (loop.size() > 0 && loop_position != 0) begin
      loop.delete(0);
      loop_position = 0;
    end
    demap_restarts++;
  endfunction

  function automatic void restart_map();
    map_aligned = 0;
    gathered = 0;
    discard = 0;
    otn_synced = 0;
    decoder.reset();
  endfunction

  function automatic void otn_block(logic [256:0] block);
    int frame;
    int chunk;
    if (map_fail) begin
      otn_synced = 0;
      return;
    end
    if (!otn_synced) begin
      if (block[0] && otn_identify(block[256:129], frame, chunk) && chunk == 1 && block[128:1] == otn_chunk(frame, 0)) begin
        otn_synced = 1;
        otn_frame = frame;
        otn_next = 0;
        if (otn_first_frame[CLIENT] < 0)
          otn_first_frame[CLIENT] = frame;
      end else
        return;
    end
    if (block[0] != (otn_next == 0) || block[128:1] != otn_chunk(otn_frame, otn_next) || block[256:129] != otn_chunk(otn_frame, otn_next + 1)) begin
      if (!in_window(CLIENT, $realtime, SIDE_MAP))
        fail($sformatf("client %s at the framer: block with chunks %0d and %0d of frame %0d wrong (frame flag %0d)", CLIENT == 0 ? "a" : "b", otn_next, otn_next + 1, otn_frame, block[0]));
      otn_synced = 0;
      return;
    end
    otn_chunks_checked[CLIENT][SIDE_MAP] += 2;
    otn_next += 2;
    if (otn_next == 1020) begin
      otn_next = 0;
      otn_frame = (otn_frame + 1) % 65536;
    end
  endfunction

  function automatic void pace_last(logic [256:0] block);
    int frame;
    int chunk;
    if (otn_identify(block[256:129], frame, chunk)) begin
      pace_last_frame[CLIENT] = frame;
      pace_last_block[CLIENT] = chunk / 2;
    end
  endfunction

  function automatic void block_done(logic [256:0] block);
    logic [65:0] blocks [4];
    blocks_taken++;
    if (loop_enabled)
      loop.push_back(block);
    if (otn) begin
      otn_block(block);
      return;
    end
    transcode_decode(block, blocks);
    for (int i = 0; i < 4; i++) begin
      if (map_fail && blocks[i] == control_block(64'h0000_0000_0100_004B))
        local_fault_blocks++;
      decoder.push(blocks[i], $realtime);
    end
  endfunction

  function automatic void take(int count, bit row_start);
    if (row_start) begin
      if (map_offset > 256)
        fail($sformatf("client %s: framer_map offset %0d", CLIENT == 0 ? "a" : "b", map_offset));
      if (!map_aligned) begin
        map_aligned = 1;
        gathered = 0;
        discard = map_offset == 0 ? 0 : 257 - int'(map_offset);
      end else if (discard == 0) begin
        offset_checks++;
        if (int'(map_offset) != gathered) begin
          fail($sformatf("client %s: framer_map offset %0d at a row start, the block stream stands at bit %0d", CLIENT == 0 ? "a" : "b", map_offset, gathered));
          gathered = 0;
          discard = map_offset == 0 ? 0 : 257 - int'(map_offset);
          otn_synced = 0;
          decoder.reset();
        end
      end
    end
    if (!map_aligned)
      return;
    for (int i = 0; i < count; i++) begin
      if (discard > 0) begin
        discard--;
        continue;
      end
      gather[gathered] = map_data[i];
      gathered++;
      if (gathered == 257) begin
        block_done(gather);
        gathered = 0;
      end
    end
  endfunction

  // the justification takes more while the buffer is above its target and nothing while it is nearly empty
  function automatic int map_next(int previous);
    real rate;
    int count;
    if (map_fail)
      rate = nominal;
    else if (map_level < 3)
      rate = 0.0;
    else
      rate = nominal + 2.0 * real'(int'(map_level) - level_target);
    if (rate < 0.0)
      rate = 0.0;
    if (rate > 128.0)
      rate = 128.0;
    map_credit += rate;
    if (map_credit > 600.0)
      map_credit = 600.0;
    count = int'($floor(map_credit));
    if (map_row_position >= row_cycles / 2 && map_row_position < row_cycles / 2 + gap_cycles)
      count = 0;
    if (count > 257 - previous)
      count = 257 - previous;
    map_credit -= real'(count);
    return count;
  endfunction

  always @(posedge core_clk) begin
    int count;
    bit row_start;
    if (enabled)
      take(count_history[2], row_history[2]);
    if (map_fail)
      fail_cycles++;
    count = enabled && !hold_rows ? map_next(count_history[0]) : 0;
    row_start = enabled && count > 0 && map_row_position == 0;
    if (force_row) begin
      count = 100;
      forced_count = count;
      row_start = 1;
      map_row_position = 0;
      force_row = 0;
      hold_rows = 0;
    end
    if (!row_start && map_row_position == 0 && enabled)
      map_row_position = row_cycles - 1;
    map_row_position = (map_row_position + 1) % row_cycles;
    count_history[2] = count_history[1];
    row_history[2] = row_history[1];
    count_history[1] = count_history[0];
    row_history[1] = row_history[0];
    count_history[0] = count;
    row_history[0] = row_start;
    map_count <= 9'(count);
    map_row_start <= row_start;
  end

  // loop back, serialising the blocks again on the framer's own row timing
  always @(posedge core_clk) begin
    real rate;
    int count;
    int available;
    logic [256:0] word;
    if (!demap_started && loop.size() >= 8)
      demap_started = 1;
    count = 0;
    if (demap_started) begin
      rate = nominal + 2.0 * real'(loop.size() - 8);
      if (rate < 0.0)
        rate = 0.0;
      if (rate > 128.0)
        rate = 128.0;
      demap_credit += rate;
      if (demap_credit > 600.0)
        demap_credit = 600.0;
      count = int'($floor(demap_credit));
      if (demap_row_position >= demap_row_cycles / 2 && demap_row_position < demap_row_cycles / 2 + demap_gap_cycles)
        count = 0;
      if (demap_hold_level >= 0 && demap_level > 7'(demap_hold_level))
        count = 0;
      if (demap_stopped)
        count = 0;
      if (count > 257 - demap_previous)
        count = 257 - demap_previous;
      available = 257 * loop.size() - loop_position;
      if (count > available)
        count = available;
      demap_credit -= real'(count);
    end
    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (demap_row_position == 0)
      demap_row_pending = 1;
    demap_row_start <= demap_row_pending && count > 0;
    demap_offset <= demap_row_pending && count > 0 ? 9'(loop_position) : 9'($urandom % 257);
    if (demap_row_pending && count > 0) begin
      demap_rows++;
      if (loop_position != 0)
        demap_nonzero_offsets++;
      demap_row_pending = 0;
    end
    for (int i = 0; i < count; i++) begin
      word[i] = loop[0][loop_position];
      loop_position++;
      if (loop_position == 257) begin
        if (otn)
          pace_last(loop[0]);
        loop.delete(0);
        loop_position = 0;
        demap_blocks++;
      end
    end
    demap_previous = count;
    demap_row_position = (demap_row_position + 1) % demap_row_cycles;
    demap_data <= word;
    demap_count <= 9'(count);
  end

endmodule
