`timescale 1ns/1ps
module client_receiver #(
  parameter int CLIENT = 0
) (
  input logic tx_clk,
  input logic tx_rst_n,
  input logic [255:0] serdes
);
  import bench_pkg::*;

  localparam int STREAMS = 20;

  bit enabled;
  bit listening;
  bit otn;
  longint serial [4];
  real last_edge;
  real period;

  // per stream (serdes lane * 5 + bit slot)
  bit locked [STREAMS];
  int lane_id [STREAMS];
  logic [127:0] window [STREAMS];
  logic [127:0] gather [STREAMS];
  int count [STREAMS];
  real first_time [STREAMS];
  int since_marker [STREAMS];
  logic [7:0] parity [STREAMS];
  int next_frame [STREAMS];
  int next_chunk [STREAMS];
  real chunk_time [STREAMS];

  // per logical lane, Ethernet
  // lane FIFOs are plain circular buffers, because arrays of queues lose entries in the Verilator release in use
  localparam int FIFO_DEPTH = 4096;
  logic [65:0] fifo_block [LANES][FIFO_DEPTH];
  bit fifo_marker [LANES][FIFO_DEPTH];
  real fifo_time [LANES][FIFO_DEPTH];
  int fifo_head [LANES];
  int fifo_count [LANES];
  bit lane_seen [LANES];
  bit aligned;
  int alignments;
  int marker_rows;
  int streams_locked;
  int losses;
  int settle;
  longint blocks_out;
  longint client_index;

  descrambler unscramble;
  frame_decoder decoder;
  logic [23:0] chunk_mark;

  // per stream, from a transmit reset to the first alignment marker
  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b01};
  int edges_high;
  int idle_streams;
  int fresh_count;
  bit fresh [STREAMS];
  longint fresh_bits [STREAMS];
  logic [65:0] fresh_window [STREAMS];
  logic [65:0] idle_expect [STREAMS];
  logic [65:0] idle_whole [STREAMS];
  longint first_wrong [STREAMS][66];

  initial begin
    logic [127:0] sample;
    unscramble = new();
    decoder = new(SIDE_TX, CLIENT);
    sample = otn_chunk(1, 1);
    chunk_mark = sample[23:0];
  end

  function automatic void fifo_push(int lane, logic [65:0] block, bit marker, real t);
    int at;
    if (fifo_count[lane] == FIFO_DEPTH)
      fifo_pop(lane);
    at = (fifo_head[lane] + fifo_count[lane]) % FIFO_DEPTH;
    fifo_block[lane][at] = block;
    fifo_marker[lane][at] = marker;
    fifo_time[lane][at] = t;
    fifo_count[lane]++;
  endfunction

  function automatic void fifo_pop(int lane);
    fifo_head[lane] = (fifo_head[lane] + 1) % FIFO_DEPTH;
    fifo_count[lane]--;
  endfunction

  function automatic void lose(int s, string message);
    if (in_window(CLIENT, $realtime, SIDE_TX)) begin
      losses++;
      locked[s] = 0;
      aligned = 0;
      decoder.reset();
      for (int lane = 0; lane < LANES; lane++)
        fifo_count[lane] = 0;
    end else
      fail($sformatf("client %s serdes_tx%0d slot %0d: %s", CLIENT == 0 ? "a" : "b", 4 * CLIENT + s / 5, s % 5, message));
  endfunction

  function automatic void claim(int s, int lane);
    if (lane / 5 != s / 5)
      fail($sformatf("client %s: logical lane %0d found on serdes_tx%0d", CLIENT == 0 ? "a" : "b", lane, 4 * CLIENT + s / 5));
    for (int other = 0; other < STREAMS; other++)
      if (other != s && locked[other] && lane_id[other] == lane)
        fail($sformatf("client %s: logical lane %0d on two slots", CLIENT == 0 ? "a" : "b", lane));
    lane_id[s] = lane;
    locked[s] = 1;
    streams_locked++;
  endfunction

  // Ethernet lanes lock on a marker, then every later marker and its parity is checked
  function automatic void ethernet_bit(int s, bit value, real t);
    int lane;
    logic [65:0] block;
    if (!locked[s]) begin
      window[s] = {value, window[s][127:1]};
      if (window[s][63:62] == 2'b01) begin
        block = window[s][127:62];
        lane = marker_lane(block);
        if (lane >= 0) begin
          claim(s, lane);
          since_marker[s] = 0;
          parity[s] = block_parity(block);
          count[s] = 0;
          fifo_push(lane, block, 1, t);
        end
      end
      return;
    end
    gather[s][count[s]] = value;
    if (count[s] == 2)
      first_time[s] = t;
    count[s]++;
    if (count[s] < 66)
      return;
    count[s] = 0;
    block = gather[s][65:0];
    lane = marker_lane(block);
    since_marker[s]++;
    if (since_marker[s] == marker_spacing) begin
      if (lane != lane_id[s])
        lose(s, $sformatf("no alignment marker of lane %0d after %0d blocks", lane_id[s], marker_spacing));
      else if ((block[33:26] != parity[s] || block[65:58] != ~parity[s]) && !in_window(CLIENT, $realtime, SIDE_TX))
        fail($sformatf("client %s lane %0d: marker parity %02x and %02x, expected %02x and %02x", CLIENT == 0 ? "a" : "b", lane,
                       block[33:26], block[65:58], parity[s], ~parity[s]));
      since_marker[s] = 0;
      parity[s] = block_parity(block);
      fifo_push(lane_id[s], block, 1, first_time[s]);
      return;
    end
    if (lane >= 0)
      lose(s, $sformatf("alignment marker of lane %0d after %0d blocks", lane, since_marker[s]));
    if (block[1:0] == 2'b00 || block[1:0] == 2'b11)
      lose(s, $sformatf("invalid sync header on lane %0d", lane_id[s]));
    parity[s] = parity[s] ^ block_parity(block);
    blocks_out++;
    fifo_push(lane_id[s], block, 0, first_time[s]);
  endfunction

  // After a transmit reset the egress starts with a marker row, so until then each lane has nothing to
  // send and must give unscrambled idle blocks. The block boundary is not known before the marker, so
  // bit i of a phase mask stays set while every whole block starting i bits from the boundary is idle.
  function automatic void fresh_start(int s);
    fresh[s] = 1;
    fresh_count++;
    fresh_bits[s] = 0;
    idle_whole[s] = '1;
    for (int phase = 0; phase < 66; phase++)
      idle_expect[s][phase] = IDLE[(66 - phase) % 66];
  endfunction

  function automatic void fresh_bit(int s, bit value);
    longint at;
    logic [65:0] whole;
    logic [65:0] wrong;
    int phase;
    if (fresh_bits[s] >= 66) begin
      at = fresh_bits[s] - 66;
      whole = at >= 65 ? '1 : 66'((67'(1) << (at + 1)) - 1);
      wrong = idle_whole[s] & whole & (idle_expect[s] ^ {66{fresh_window[s][0]}});
      for (int p = 0; p < 66; p++)
        if (wrong[p])
          first_wrong[s][p] = (at - longint'(p)) / 66;
      idle_whole[s] &= ~wrong;
      idle_expect[s] = {idle_expect[s][64:0], idle_expect[s][65]};
    end
    fresh_window[s] = {value, fresh_window[s][65:1]};
    fresh_bits[s]++;
    if (fresh_bits[s] < 66 || marker_lane(fresh_window[s]) < 0)
      return;
    fresh[s] = 0;
    fresh_count--;
    phase = int'((fresh_bits[s] - 66) % 66);
    if (fresh_bits[s] - 66 - longint'(phase) >= 66)
      idle_streams++;
    if (!idle_whole[s][phase])
      fail($sformatf("client %s serdes_tx%0d slot %0d: block %0d after the transmit reset is not an unscrambled idle block, and the first alignment marker is %0d blocks later",
                     CLIENT == 0 ? "a" : "b", 4 * CLIENT + s / 5, s % 5, first_wrong[s][phase], (fresh_bits[s] - 66 - longint'(phase)) / 66 - first_wrong[s][phase]));
  endfunction

  // lanes to client stream, dropping the marker rows
  function automatic void ethernet_assemble();
    logic [65:0] block;
    int markers;
    for (int lane = 0; lane < LANES; lane++)
      if (fifo_count[lane] == 0)
        return;
    if (!aligned) begin
      markers = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        while (fifo_count[lane] > 0 && !fifo_marker[lane][fifo_head[lane]])
          fifo_pop(lane);
        if (fifo_count[lane] > 0)
          markers++;
      end
      if (markers < LANES)
        return;
      aligned = 1;
      alignments++;
      settle = 1;
      decoder.reset();
    end
    while (1) begin
      for (int lane = 0; lane < LANES; lane++)
        if (fifo_count[lane] == 0)
          return;
      markers = 0;
      for (int lane = 0; lane < LANES; lane++)
        markers += int'(fifo_marker[lane][fifo_head[lane]]);
      if (markers == LANES) begin
        marker_rows++;
        decoder.marker_row(recent_level_mean(CLIENT, 60, 160));
        row_index[CLIENT] = client_index;
        for (int lane = 0; lane < LANES; lane++)
          fifo_pop(lane);
        continue;
      end
      if (markers != 0) begin
        lose(0, "alignment markers not on all lanes together");
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        block = fifo_block[lane][fifo_head[lane]];
        block[65:2] = unscramble.run(block[65:2]);
        decoder.index = client_index;
        if (settle == 0)
          decoder.push(block, fifo_time[lane][fifo_head[lane]]);
        client_index++;
        fifo_pop(lane);
      end
      if (settle > 0)
        settle--;
    end
  endfunction

  function automatic void next_on_lane(int s);
    next_chunk[s] += LANES;
    if (next_chunk[s] >= 1020) begin
      next_frame[s] = (next_frame[s] + 1) % 65536;
      next_chunk[s] = ((lane_id[s] - next_frame[s]) % LANES + LANES) % LANES;
    end
  endfunction

  // every OTN chunk names its frame and number, so each is checked where it stands
  function automatic void otn_bit(int s, bit value, real t);
    int frame;
    int chunk;
    if (!locked[s]) begin
      window[s] = {value, window[s][127:1]};
      if (window[s][23:0] == chunk_mark && otn_identify(window[s], frame, chunk)) begin
        if (window[s] == otn_chunk(frame, chunk) && otn_first_frame[CLIENT] >= 0 && frame >= otn_first_frame[CLIENT]) begin
          claim(s, (frame + chunk) % LANES);
          next_frame[s] = frame;
          next_chunk[s] = chunk;
          next_on_lane(s);
          count[s] = 0;
          otn_chunks_checked[CLIENT][SIDE_TX]++;
        end
      end
      return;
    end
    if (count[s] == 0)
      chunk_time[s] = t;
    gather[s][count[s]] = value;
    count[s]++;
    if (count[s] < 128)
      return;
    count[s] = 0;
    if (gather[s] != otn_chunk(next_frame[s], next_chunk[s])) begin
      lose(s, $sformatf("chunk %0d of frame %0d wrong on lane %0d", next_chunk[s], next_frame[s], lane_id[s]));
      return;
    end
    otn_chunks_checked[CLIENT][SIDE_TX]++;
    pace_chunk(CLIENT, next_frame[s], next_chunk[s], chunk_time[s], 5.0 * period);
    next_on_lane(s);
  endfunction

  always @(posedge tx_clk) begin
    logic [63:0] word;
    int s;
    int slot;
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;

    // The word launched at the first working edge, the third with tx_rst_n high, is seen at the fourth.
    // One more word is left out, because the bench may release the reset on a clock edge.
    if (!tx_rst_n) begin
      edges_high = 0;
      fresh_count = 0;
      for (int stream = 0; stream < STREAMS; stream++)
        fresh[stream] = 0;
    end else if (edges_high < 5) begin
      edges_high++;
      if (edges_high == 5 && enabled && !otn)
        for (int stream = 0; stream < STREAMS; stream++)
          fresh_start(stream);
    end
    if (enabled && period > 0.0 && fresh_count > 0)
      for (int j = 0; j < 4; j++) begin
        word = serdes[64 * j +: 64];
        slot = int'(serial[j] % 5);
        for (int i = 0; i < 64; i++) begin
          if (fresh[5 * j + slot])
            fresh_bit(5 * j + slot, word[i]);
          slot = slot == 4 ? 0 : slot + 1;
        end
      end

    // OTN words are counted from the transmit reset, so that the bit slots keep their phase, and decoded only
    // once the client has aligned, which roughly halves the time taken to simulate an OTU4 bring-up
    if (enabled && period > 0.0 && !listening)
      for (int j = 0; j < 4; j++)
        serial[j] += 64;
    if (enabled && period > 0.0 && listening) begin
      for (int j = 0; j < 4; j++) begin
        word = serdes[64 * j +: 64];
        slot = int'(serial[j] % 5);
        for (int i = 0; i < 64; i++) begin
          s = 5 * j + slot;
          if (otn)
            otn_bit(s, word[i], $realtime - period + real'(i) * period / 64.0);
          else
            ethernet_bit(s, word[i], $realtime - period + real'(i) * period / 64.0);
          slot = slot == 4 ? 0 : slot + 1;
        end
        serial[j] += 64;
      end
      if (!otn)
        ethernet_assemble();
    end
  end

endmodule
