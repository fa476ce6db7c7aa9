`timescale 1ns/1ps
module client_source #(
  parameter int CLIENT = 0
) (
  input logic [3:0] rx_clk,
  output logic [255:0] serdes
);
  import bench_pkg::*;

  localparam int DEPTH = 16384;

  bit otn;
  bit running;
  int lane_of [4][5];
  int local_of [LANES];
  int serdes_of [LANES];
  longint skew_bits [4];
  bit broken [4];
  bit lane_bits [LANES][DEPTH];
  longint written;
  longint serial [4];
  real last_edge [4];
  real period [4];

  frame_item pending[$];
  frame_item current;
  int gap_left;
  int position;
  // Start from a fixed non-zero state, as a running link would have, so that the stream and the stale
  // history that the first block after an alignment meets do not depend on the simulator's fill.
  logic [57:0] scrambler = CLIENT == 0 ? 58'h2d5_19c3_7a0e_64b1 : 58'h1b7_e820_5c93_f04d;
  longint rows;
  logic [7:0] parity [LANES];
  int frame_number;
  int frames_started;
  longint block_count;
  bit place_in_rows;
  longint hold_until;
  int placements;

  int watch_lane[$];
  longint watch_bit[$];
  frame_item watch_item[$];

  function automatic void set_lanes(int order [LANES]);
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < 5; l++) begin
        lane_of[j][l] = order[5 * j + l];
        local_of[order[5 * j + l]] = l;
        serdes_of[order[5 * j + l]] = j;
      end
  endfunction

  function automatic void send(frame_item item);
    pending.push_back(item);
  endfunction

  function automatic int backlog();
    return pending.size() + (current != null ? 1 : 0);
  endfunction

  function automatic void put_block(int lane, logic [65:0] block);
    int at;
    at = int'(written % DEPTH);
    for (int p = 0; p < 66; p++)
      lane_bits[lane][(at + p) & (DEPTH - 1)] = block[p];
  endfunction

  function automatic logic [63:0] scramble(logic [63:0] clear);
    logic [63:0] out;
    for (int i = 0; i < 64; i++) begin
      out[i] = clear[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], out[i]};
    end
    return out;
  endfunction

  // Start block of a UDP message set so that the next marker row at serdes_tx follows its 6th or 7th data
  // block, between the UDP checksum and the end of the reserved field. Rows too far ahead are not waited for.
  function automatic longint placed_start(frame_item item);
    longint period;
    longint row;
    longint start;
    if (!place_in_rows || item.kind != 1 || item.checksum_at < 0 || !offset_known[CLIENT] || row_index[CLIENT] < 0)
      return -1;
    period = longint'(marker_spacing - 1) * LANES;
    row = row_index[CLIENT] - stream_offset[CLIENT];
    start = row - 7 - longint'(placements % 2);
    while (start < block_count + longint'(item.gap))
      start += period;
    if (start - block_count > 300)
      return -1;
    placements++;
    return start;
  endfunction

  // next block of the client stream, before scrambling
  function automatic logic [65:0] client_block(int lane);
    logic [63:0] payload;
    int remaining;
    payload = 64'h1E;
    block_count++;
    if (current == null && pending.size() > 0) begin
      current = pending[0];
      pending.delete(0);
      gap_left = current.gap;
      position = -1;
      hold_until = placed_start(current);
      if (hold_until >= 0) begin
        current.align = 0;
        gap_left = 0;
      end
    end
    if (current == null)
      return control_block(payload);
    if (position < 0) begin
      if (current.align && lane % 4 != 0)
        return control_block(payload);
      current.align = 0;
      if (gap_left > 0) begin
        gap_left--;
        return control_block(payload);
      end
      if (block_count < hold_until)
        return control_block(payload);
      current.start_time = $realtime;
      current.start_block = block_count;
      record_sent(current);
      frames_started++;
      position = 0;
      return control_block(64'hD555555555555578);
    end
    remaining = current.data.size() - position;
    if (current.error_at >= position && current.error_at < position + 8 && remaining > 8) begin
      position += 8;
      return control_block({{8{7'h1E}}, 8'h1E});
    end
    if (remaining >= 8) begin
      for (int j = 0; j < 8; j++)
        payload[8 * j +: 8] = current.data[position + j];
      if (position == 0 && current.kind == 1) begin
        watch_lane.push_back(lane);
        watch_bit.push_back(written + 2);
        watch_item.push_back(current);
      end
      position += 8;
      return data_block(payload);
    end
    payload = 64'h0;
    payload[7:0] = terminate_type(remaining);
    for (int j = 0; j < remaining; j++)
      payload[8 * (j + 1) +: 8] = current.data[position + j];
    current = null;
    return control_block(payload);
  endfunction

  function automatic void ethernet_row();
    logic [65:0] block;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rows % marker_spacing == 0) begin
        block = marker_block(lane, parity[lane]);
        parity[lane] = block_parity(block);
      end else begin
        block = client_block(lane);
        block[65:2] = scramble(block[65:2]);
        parity[lane] = parity[lane] ^ block_parity(block);
      end
      put_block(lane, block);
    end
    rows++;
    written += 66;
  endfunction

  // chunk c of frame n rides on logical lane (n + c) mod 20
  function automatic void otn_frame();
    logic [127:0] chunk;
    int lane;
    int at;
    longint base;
    for (int c = 0; c < 1020; c++) begin
      lane = (frame_number + c) % LANES;
      base = written + 128 * (c / LANES);
      chunk = otn_chunk(frame_number % 65536, c);
      at = int'(base % DEPTH);
      for (int t = 0; t < 128; t++)
        lane_bits[lane][(at + t) & (DEPTH - 1)] = chunk[t];
    end
    frame_number++;
    written += 51 * 128;
  endfunction

  function automatic void fill_to(longint needed);
    while (written <= needed)
      if (otn)
        otn_frame();
      else
        ethernet_row();
  endfunction

  // pin time of the timestamp point of every PTP message
  function automatic void resolve_watches(int j, longint first, real t);
    int keep_lane[$];
    longint keep_bit[$];
    frame_item keep_item[$];
    frame_item item;
    longint k;
    for (int i = 0; i < watch_lane.size(); i++) begin
      item = watch_item[i];
      k = 5 * watch_bit[i] + local_of[watch_lane[i]] + skew_bits[j];
      if (serdes_of[watch_lane[i]] == j && k >= first && k < first + 64) begin
        item.rx_time = t + real'(k - first) * period[j] / 64.0;
        item.rx_timed = 1;
      end else begin
        keep_lane.push_back(watch_lane[i]);
        keep_bit.push_back(watch_bit[i]);
        keep_item.push_back(item);
      end
    end
    watch_lane = keep_lane;
    watch_bit = keep_bit;
    watch_item = keep_item;
  endfunction

  function automatic logic [63:0] lane_word(int j);
    logic [63:0] word;
    longint first;
    int slot;
    int index;
    first = serial[j] - skew_bits[j];
    fill_to(first / 5 + 14);
    if (first < 0 || broken[j])
      return {$urandom, $urandom};
    slot = int'(first % 5);
    index = int'((first / 5) % DEPTH);
    for (int i = 0; i < 64; i++) begin
      word[i] = lane_bits[lane_of[j][slot]][index];
      if (slot == 4) begin
        slot = 0;
        index = (index + 1) & (DEPTH - 1);
      end else
        slot++;
    end
    return word;
  endfunction

  for (genvar j = 0; j < 4; j++) begin : lane
    logic [63:0] word;

    assign serdes[64 * j +: 64] = word;

    always @(posedge rx_clk[j]) begin
      if (last_edge[j] > 0.0)
        period[j] = $realtime - last_edge[j];
      last_edge[j] = $realtime;
      if (running) begin
        word <= lane_word(j);
        resolve_watches(j, serial[j], $realtime);
        serial[j] += 64;
      end else
        word <= {$urandom, $urandom};
    end
  end

endmodule
