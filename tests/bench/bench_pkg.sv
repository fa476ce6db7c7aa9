`timescale 1ns/1ps
package bench_pkg;

  localparam int CLIENTS = 2;
  localparam int LANES = 20;
  localparam int SIDE_MAP = 0;
  localparam int SIDE_TX = 1;
  localparam real STAMP_LIMIT_NS = 2.6;
  localparam int MAX_ERRORS = 10;
  localparam real LOW_LEVEL = 4.0;

  class frame_item;
    int id;
    int client;
    int gap;
    byte unsigned data[$];
    int kind;
    int reserved_at;
    int correction_at;
    int checksum_at;
    bit fcs_good;
    int error_at;
    bit align;
    real start_time;
    real rx_time;
    bit rx_timed;
    real tx_time;
    real map_time;
    bit map_seen;
    bit tx_seen;
    longint start_block;
  endclass

  int errors;
  int notes_left = 40;
  int otn_mode[CLIENTS];
  int marker_spacing = 64;
  real core_period_ns = 1.0;

  frame_item sent_a[$];
  frame_item sent_b[$];
  int next_index[CLIENTS][2];
  int frames_checked[CLIENTS][2];
  int frames_dropped[CLIENTS][2];
  int stamps_checked[CLIENTS];
  int residences_checked[CLIENTS];
  real worst_residence_error;
  real longest_ingress;
  real longest_egress;
  int second_crossings;
  int otn_chunks_checked[CLIENTS][2];

  // marker rows at serdes_tx between the UDP checksum and the end of the reserved field of a UDP message
  int udp_header_markers[CLIENTS];
  int udp_header_markers_low[CLIENTS];
  real lowest_header_level[CLIENTS] = '{99.0, 99.0};

  // Client blocks at serdes_tx run a constant distance behind the source's count, and the egress puts a marker
  // row before every (spacing - 1) * 20 of them, so the source can start a UDP message where a row will split
  // its header.
  longint stream_offset[CLIENTS];
  bit offset_known[CLIENTS];
  longint row_index[CLIENTS] = '{-1, -1};

  // egress buffer level of the last 512 core cycles
  int level_ring[CLIENTS][512];
  longint level_cycle;

  // mean level over a span of past cycles, which holds the read of a block now at serdes_tx
  function automatic real recent_level_mean(int client, int from, int to);
    real sum;
    int count;
    sum = 0.0;
    count = 0;
    for (int back = from; back <= to && back < 512 && back <= level_cycle; back++) begin
      sum += real'(level_ring[client][int'((level_cycle - back) % 512)]);
      count++;
    end
    return count == 0 ? 99.0 : sum / real'(count);
  endfunction

  // first OTN frame seen whole at the framer after alignment
  // The egress takes each frame's rotation from its own LLM, so the partial frame before it has no defined
  // lanes at serdes_tx.
  int otn_first_frame[CLIENTS] = '{-1, -1};

  // OTN transmit pacing, seen as the wait of each chunk between the partition port and serdes_tx once the
  // demap side stops. The reads after the last write are told apart by the falls of the demap level, and the
  // last of them took the last block that the framer gave.
  localparam int PACE_RING = 256;
  localparam int PACE_BLOCKS = 20;
  bit pace_measure;
  longint pace_reads[CLIENTS];
  real pace_port_time[CLIENTS][PACE_RING];
  real pace_last_write[CLIENTS];
  int pace_last_frame[CLIENTS];
  int pace_last_block[CLIENTS];
  int pace_record_client[$];
  int pace_record_frame[$];
  int pace_record_chunk[$];
  real pace_record_time[$];
  real pace_record_word[$];

  function automatic void pace_read(int client, real port_time);
    pace_port_time[client][int'(pace_reads[client] % PACE_RING)] = port_time;
    pace_reads[client]++;
  endfunction

  function automatic void pace_chunk(int client, int frame, int chunk, real first_bit, real word_time);
    if (!pace_measure)
      return;
    pace_record_client.push_back(client);
    pace_record_frame.push_back(frame);
    pace_record_chunk.push_back(chunk);
    pace_record_time.push_back(first_bit);
    pace_record_word.push_back(word_time);
  endfunction

  // the most words of its own lane that a chunk of the last blocks waited behind
  function automatic int pace_words(int client, output int chunks, output real mean);
    longint back;
    longint read;
    int words;
    int most;
    most = -1;
    chunks = 0;
    mean = 0.0;
    for (int i = 0; i < pace_record_client.size(); i++) begin
      if (pace_record_client[i] != client)
        continue;
      back = longint'((pace_last_frame[client] - pace_record_frame[i] + 65536) % 65536) * 510 + pace_last_block[client] - pace_record_chunk[i] / 2;
      if (back < 0 || back >= PACE_BLOCKS)
        continue;
      read = pace_reads[client] - 1 - back;
      if (read < 0 || pace_port_time[client][int'(read % PACE_RING)] < pace_last_write[client] + 9.0 * core_period_ns)
        continue;
      words = int'($floor((pace_record_time[i] - pace_port_time[client][int'(read % PACE_RING)]) / pace_record_word[i]));
      mean += (pace_record_time[i] - pace_port_time[client][int'(read % PACE_RING)]) / pace_record_word[i];
      chunks++;
      if (words > most)
        most = words;
    end
    if (chunks > 0)
      mean /= real'(chunks);
    return most;
  endfunction

  // one flat list of windows, because arrays of queues lose entries in the Verilator release in use
  int window_client[$];
  real window_low[$];
  real window_high[$];
  int window_sides[$];

  // time of day model, one epoch per SET or core reset
  real tod_reference;
  longint tod_base_sec;
  real tod_base_ns;
  real tod_rate = 1.0;
  int tod_latency_cycles;
  real tod_valid_from;
  real tod_error_low;
  real tod_error_high;
  int tod_samples;
  bit tod_defined;

  // A run with keep_going set reports the errors of every phase and is not stopped early. Each phase prints
  // its own first errors, so a fault in one phase never hides the outcome of the next.
  localparam int PHASE_PRINTS = 4;
  bit keep_going;
  string phase_name[$];
  int phase_errors[$];

  function automatic void begin_phase(string name);
    phase_name.push_back(name);
    phase_errors.push_back(0);
    $display("phase %s at %0.0f ns", name, $realtime);
  endfunction

  function automatic void fail(string message);
    int phase;
    errors++;
    phase = phase_errors.size() - 1;
    if (phase >= 0)
      phase_errors[phase]++;
    if (errors <= MAX_ERRORS || (keep_going && phase >= 0 && phase_errors[phase] <= PHASE_PRINTS))
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void phase_report();
    for (int i = 0; i < phase_name.size(); i++)
      $display("phase %-28s %s, %0d errors", phase_name[i], phase_errors[i] == 0 ? "pass" : "FAIL", phase_errors[i]);
  endfunction

  function automatic void note(string message);
    if (notes_left > 0) begin
      notes_left--;
      $display("note %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int sent_count(int client);
    return client == 0 ? sent_a.size() : sent_b.size();
  endfunction

  function automatic frame_item sent_at(int client, int index);
    return client == 0 ? sent_a[index] : sent_b[index];
  endfunction

  function automatic void record_sent(frame_item item);
    if (item.client == 0)
      sent_a.push_back(item);
    else
      sent_b.push_back(item);
  endfunction

  function automatic void open_window(int client, real low, real high, int sides);
    window_client.push_back(client);
    window_low.push_back(low);
    window_high.push_back(high);
    window_sides.push_back(sides);
  endfunction

  function automatic void close_window(int client, real high);
    for (int i = window_client.size() - 1; i >= 0; i--)
      if (window_client[i] == client) begin
        window_high[i] = high;
        return;
      end
  endfunction

  function automatic bit in_window(int client, real t, int side);
    for (int i = 0; i < window_client.size(); i++)
      if (window_client[i] == client && t >= window_low[i] && t <= window_high[i] && window_sides[i][side])
        return 1;
    return 0;
  endfunction

  // alignment markers, M0 M1 M2 per logical lane
  function automatic logic [23:0] marker_bytes(int lane);
    case (lane)
      0: return 24'hC16821;
      1: return 24'h9D718E;
      2: return 24'h594BE8;
      3: return 24'h4D957B;
      4: return 24'hF50709;
      5: return 24'hDD14C2;
      6: return 24'h9A4A26;
      7: return 24'h7B4566;
      8: return 24'hA02476;
      9: return 24'h68C9FB;
      10: return 24'hFD6C99;
      11: return 24'hB99155;
      12: return 24'h5CB9B2;
      13: return 24'h1AF8BD;
      14: return 24'h83C7CA;
      15: return 24'h3536CD;
      16: return 24'hC4314C;
      17: return 24'hADD6B7;
      18: return 24'h5F662A;
      default: return 24'hC0F0E5;
    endcase
  endfunction

  function automatic logic [65:0] marker_block(int lane, logic [7:0] bip);
    logic [23:0] m;
    logic [63:0] payload;
    m = marker_bytes(lane);
    payload[7:0] = m[23:16];
    payload[15:8] = m[15:8];
    payload[23:16] = m[7:0];
    payload[31:24] = bip;
    payload[39:32] = ~m[23:16];
    payload[47:40] = ~m[15:8];
    payload[55:48] = ~m[7:0];
    payload[63:56] = ~bip;
    return {payload, 2'b01};
  endfunction

  // lane number of an alignment marker, -1 if the block is none
  function automatic int marker_lane(logic [65:0] block);
    logic [63:0] p;
    logic [23:0] m;
    if (block[1:0] != 2'b01)
      return -1;
    p = block[65:2];
    m = {p[7:0], p[15:8], p[23:16]};
    if ({p[39:32], p[47:40], p[55:48]} != ~m)
      return -1;
    for (int lane = 0; lane < LANES; lane++)
      if (marker_bytes(lane) == m)
        return lane;
    return -1;
  endfunction

  // IEEE 802.3 Clause 82.2.8 bit interleaved parity
  function automatic logic [7:0] block_parity(logic [65:0] block);
    logic [7:0] parity;
    parity = {3'b000, block[1:0], 3'b000};
    for (int b = 0; b < 8; b++)
      parity = parity ^ block[2 + 8 * b +: 8];
    return parity;
  endfunction

  function automatic logic [65:0] control_block(logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic logic [7:0] terminate_type(int bytes);
    case (bytes)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int terminate_bytes(logic [7:0] block_type);
    case (block_type)
      8'h87: return 0;
      8'h99: return 1;
      8'hAA: return 2;
      8'hB4: return 3;
      8'hCC: return 4;
      8'hD2: return 5;
      8'hE1: return 6;
      8'hFF: return 7;
      default: return -1;
    endcase
  endfunction

  // 256b/257b control type from its high nibble, IEEE 802.3 Clause 91.5.2.5
  function automatic logic [7:0] type_from_nibble(logic [3:0] nibble);
    case (nibble)
      4'h1: return 8'h1E;
      4'h2: return 8'h2D;
      4'h3: return 8'h33;
      4'h4: return 8'h4B;
      4'h5: return 8'h55;
      4'h6: return 8'h66;
      4'h7: return 8'h78;
      4'h8: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'hB: return 8'hB4;
      4'hC: return 8'hCC;
      4'hD: return 8'hD2;
      4'hE: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic void transcode_decode(logic [256:0] block, output logic [65:0] blocks [4]);
    int position;
    bit first_control;
    logic [63:0] payload;
    if (block[0]) begin
      for (int i = 0; i < 4; i++)
        blocks[i] = data_block(block[64 * i + 1 +: 64]);
      return;
    end
    position = 5;
    first_control = 1;
    for (int i = 0; i < 4; i++) begin
      if (block[1 + i]) begin
        blocks[i] = data_block(block[position +: 64]);
        position += 64;
      end else if (first_control) begin
        payload[63:4] = block[position +: 60];
        payload[3:0] = 4'h0;
        payload[7:0] = type_from_nibble(payload[7:4]);
        blocks[i] = control_block(payload);
        position += 60;
        first_control = 0;
      end else begin
        blocks[i] = control_block(block[position +: 64]);
        position += 64;
      end
    end
  endfunction

  // Ethernet FCS
  function automatic logic [31:0] crc32(const ref byte unsigned data[$], input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i <= last; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit fcs_valid(const ref byte unsigned data[$]);
    logic [31:0] crc;
    int n;
    n = data.size();
    if (n < 5)
      return 0;
    crc = crc32(data, 0, n - 5);
    return data[n - 4] == crc[7:0] && data[n - 3] == crc[15:8] && data[n - 2] == crc[23:16] && data[n - 1] == crc[31:24];
  endfunction

  // FCS error pattern, zero for a good frame and kept by a differential update
  function automatic logic [31:0] fcs_syndrome(const ref byte unsigned data[$]);
    logic [31:0] crc;
    int n;
    n = data.size();
    if (n < 5)
      return 32'hFFFF_FFFF;
    crc = crc32(data, 0, n - 5);
    return crc ^ {data[n - 1], data[n - 2], data[n - 3], data[n - 4]};
  endfunction

  function automatic void fcs_append(ref byte unsigned data[$]);
    logic [31:0] crc;
    crc = crc32(data, 0, data.size() - 1);
    data.push_back(crc[7:0]);
    data.push_back(crc[15:8]);
    data.push_back(crc[23:16]);
    data.push_back(crc[31:24]);
  endfunction

  function automatic longint get_field(const ref byte unsigned data[$], input int at, input int bytes);
    longint value;
    value = 0;
    for (int i = 0; i < bytes; i++)
      value = (value << 8) | longint'(data[at + i]);
    return value;
  endfunction

  // UDP checksum over the pseudo-header, checksum field at the given offset
  function automatic bit udp_valid(const ref byte unsigned data[$], input int checksum_at);
    int udp;
    int ip;
    int length;
    longint sum;
    udp = checksum_at - 6;
    ip = udp - 20;
    if (ip < 14 || udp + 8 > data.size())
      return 0;
    length = int'(get_field(data, udp + 4, 2));
    if (udp + length > data.size() - 4)
      return 0;
    if (get_field(data, checksum_at, 2) == 0)
      return 1;
    sum = 17 + length;
    for (int i = 0; i < 8; i += 2)
      sum += get_field(data, ip + 12 + i, 2);
    for (int i = 0; i < length; i += 2)
      if (i + 1 < length)
        sum += get_field(data, udp + i, 2);
      else
        sum += longint'(data[udp + i]) << 8;
    while (sum >> 16 != 0)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    return sum == 16'hFFFF;
  endfunction

  // OTN test pattern, in which every 16-byte chunk names its frame and chunk
  function automatic logic [7:0] otn_byte(int frame, int chunk, int index);
    int mix;
    if (chunk == 0) begin
      case (index)
        0, 1, 2: return 8'hF6;
        3, 4: return 8'h28;
        5: return 8'(frame % 240);
        6: return 8'(frame % 256);
        default: ;
      endcase
    end else begin
      case (index)
        0: return 8'h3C;
        1: return 8'hA5;
        2: return 8'h96;
        3: return 8'(frame >> 8);
        4: return 8'(frame);
        5: return 8'(chunk >> 8);
        6: return 8'(chunk);
        default: ;
      endcase
    end
    mix = (frame * 1031 + chunk) * 16 + index;
    mix = mix * 1103515245 + 12345;
    return 8'(mix >> 16);
  endfunction

  function automatic logic [127:0] otn_chunk(int frame, int chunk);
    logic [127:0] bits;
    logic [7:0] value;
    for (int j = 0; j < 16; j++) begin
      value = otn_byte(frame, chunk, j);
      for (int t = 0; t < 8; t++)
        bits[8 * j + t] = value[7 - t];
    end
    return bits;
  endfunction

  // chunk bits in transmission order, decoded back to frame and chunk number
  function automatic bit otn_identify(logic [127:0] bits, output int frame, output int chunk);
    logic [7:0] b [16];
    for (int j = 0; j < 16; j++)
      for (int t = 0; t < 8; t++)
        b[j][7 - t] = bits[8 * j + t];
    if (b[0] == 8'h3C && b[1] == 8'hA5 && b[2] == 8'h96) begin
      frame = {b[3], b[4]};
      chunk = {b[5], b[6]};
      return chunk >= 1 && chunk < 1020;
    end
    return 0;
  endfunction

  // time of day model
  function automatic void tod_epoch(real reference, longint sec, real ns, int latency_cycles, real valid_from);
    tod_close();
    tod_reference = reference;
    tod_base_sec = sec;
    tod_base_ns = ns;
    tod_latency_cycles = latency_cycles;
    tod_valid_from = valid_from;
    tod_error_low = 1.0e9;
    tod_error_high = -1.0e9;
    tod_samples = 0;
    tod_defined = 1;
  endfunction

  function automatic void tod_adjust(real offset_ns);
    tod_base_ns += offset_ns;
  endfunction

  function automatic real tod_ns_at(real t);
    real ns;
    ns = tod_base_ns + (t - tod_reference) * tod_rate;
    ns = ns - 1.0e9 * $floor(ns / 1.0e9);
    return ns;
  endfunction

  function automatic real wrap_ns(real difference);
    while (difference > 5.0e8)
      difference -= 1.0e9;
    while (difference < -5.0e8)
      difference += 1.0e9;
    return difference;
  endfunction

  // one stamp against the model, with the SET latency fitted once per epoch
  function automatic void tod_sample(real t, real stamp_ns, string what);
    real e;
    if (!tod_defined || t < tod_valid_from)
      return;
    e = wrap_ns(stamp_ns - tod_ns_at(t));
    tod_samples++;
    if (e < tod_error_low)
      tod_error_low = e;
    if (e > tod_error_high)
      tod_error_high = e;
    if (tod_error_high - tod_error_low > 2.0 * STAMP_LIMIT_NS)
      fail($sformatf("%s: time of day spread %0.3f ns exceeds twice the stamp limit (error %0.3f ns)", what, tod_error_high - tod_error_low, e));
  endfunction

  function automatic void tod_close();
    real latency_low;
    real latency_high;
    if (!tod_defined || tod_samples == 0)
      return;
    latency_low = (-STAMP_LIMIT_NS - tod_error_low) / core_period_ns;
    latency_high = (STAMP_LIMIT_NS - tod_error_high) / core_period_ns;
    if (latency_high < 0.0 || latency_low > real'(tod_latency_cycles) || latency_low > latency_high)
      fail($sformatf("time of day: %0d stamps span %0.3f to %0.3f ns, no command latency within 0 to %0d cycles puts them within %0.1f ns", tod_samples, tod_error_low, tod_error_high, tod_latency_cycles, STAMP_LIMIT_NS));
    else
      $display("time of day: %0d stamps, error %0.3f to %0.3f ns before the command latency", tod_samples, tod_error_low, tod_error_high);
    tod_samples = 0;
  endfunction

  // frame comparison at the framer interface (side 0) and at the SerDes transmit pins (side 1)
  function automatic bit same_outside(frame_item item, const ref byte unsigned got[$]);
    int n;
    n = item.data.size();
    if (got.size() != n)
      return 0;
    for (int i = 0; i < n; i++) begin
      if (item.kind == 1) begin
        if (i >= n - 4)
          continue;
        if (i >= item.reserved_at && i < item.reserved_at + 4)
          continue;
        if (i >= item.correction_at && i < item.correction_at + 8)
          continue;
        if (item.checksum_at >= 0 && i >= item.checksum_at && i < item.checksum_at + 2)
          continue;
      end
      if (got[i] != item.data[i])
        return 0;
    end
    return 1;
  endfunction

  function automatic void check_patched(frame_item item, int side, const ref byte unsigned got[$], input real t, input int marker_at, input real marker_level);
    longint reserved;
    longint correction_in;
    longint correction_out;
    real residence;
    real delta;
    string name;
    name = $sformatf("client %s frame %0d %s", item.client == 0 ? "a" : "b", item.id, side == SIDE_MAP ? "at the framer" : "at serdes_tx");
    if (fcs_valid(got) != item.fcs_good)
      fail($sformatf("%s: FCS %s, sent %s", name, fcs_valid(got) ? "good" : "bad", item.fcs_good ? "good" : "bad"));
    else if (fcs_syndrome(got) != fcs_syndrome(item.data))
      fail($sformatf("%s: FCS error pattern %08x, sent %08x", name, fcs_syndrome(got), fcs_syndrome(item.data)));
    if (item.checksum_at >= 0 && !udp_valid(got, item.checksum_at))
      fail($sformatf("%s: UDP checksum %04x wrong", name, get_field(got, item.checksum_at, 2)));
    if (item.checksum_at >= 0 && get_field(got, item.checksum_at, 2) == 0)
      fail($sformatf("%s: UDP checksum became zero", name));
    if (item.kind != 1)
      return;
    reserved = get_field(got, item.reserved_at, 4);
    if (side == SIDE_MAP) begin
      if (get_field(got, item.correction_at, 8) != get_field(item.data, item.correction_at, 8))
        fail($sformatf("%s: correctionField changed at ingress", name));
      if (item.rx_timed) begin
        tod_sample(item.rx_time, real'(reserved) / 4.0, name);
        stamps_checked[item.client]++;
      end else
        fail($sformatf("%s: no pin time recorded for the timestamp point", name));
    end else begin
      if (reserved != 0)
        fail($sformatf("%s: reserved field %08x not cleared", name, reserved));
      if (item.checksum_at >= 0 && marker_at >= item.checksum_at + 2 && marker_at < item.reserved_at + 4) begin
        udp_header_markers[item.client]++;
        $display("%s: marker row after byte %0d, egress buffer %0.1f blocks on average", name, marker_at, marker_level);
        if (marker_level <= LOW_LEVEL)
          udp_header_markers_low[item.client]++;
        if (marker_level < lowest_header_level[item.client])
          lowest_header_level[item.client] = marker_level;
      end
      item.tx_time = t;
      if (tod_defined && tod_ns_at(t) < tod_ns_at(item.rx_time))
        second_crossings++;
      correction_in = get_field(item.data, item.correction_at, 8);
      correction_out = get_field(got, item.correction_at, 8);
      delta = real'(correction_out - correction_in) / 65536.0;
      residence = (t - item.rx_time) * tod_rate;
      if (!item.rx_timed)
        fail($sformatf("%s: no pin time recorded for the timestamp point", name));
      else if (delta - residence > STAMP_LIMIT_NS || residence - delta > STAMP_LIMIT_NS)
        fail($sformatf("%s: correction %0.3f ns against residence %0.3f ns", name, delta, residence));
      else begin
        residences_checked[item.client]++;
        if (delta - residence > worst_residence_error)
          worst_residence_error = delta - residence;
        if (residence - delta > worst_residence_error)
          worst_residence_error = residence - delta;
      end
    end
  endfunction

  function automatic void check_frame(int side, int client, const ref byte unsigned got[$], input bit aborted, input real t,
                                      input longint start_index, input int marker_at, input real marker_level);
    frame_item item;
    int index;
    int found;
    int limit;
    string where;
    where = side == SIDE_MAP ? "framer interface" : "serdes_tx";
    index = next_index[client][side];
    if (aborted) begin
      while (index < sent_count(client)) begin
        item = sent_at(client, index);
        if (item.error_at >= 0) begin
          next_index[client][side] = index + 1;
          frames_checked[client][side]++;
          return;
        end
        if (in_window(client, $realtime, side) || in_window(client, item.start_time, side))
          return;
        fail($sformatf("client %s: aborted frame of %0d bytes at the %s, expected frame %0d", client == 0 ? "a" : "b", got.size(), where, item.id));
        return;
      end
      if (!in_window(client, $realtime, side))
        fail($sformatf("client %s: unexpected aborted frame of %0d bytes at the %s", client == 0 ? "a" : "b", got.size(), where));
      return;
    end
    found = -1;
    limit = -1;
    while (index < sent_count(client)) begin
      item = sent_at(client, index);
      if (item.error_at < 0 && same_outside(item, got)) begin
        found = index;
        break;
      end
      if (!in_window(client, item.start_time, side) && item.error_at < 0) begin
        limit = index;
        break;
      end
      index++;
    end

    // a later frame that matches means the ones before it were lost, otherwise the frame arrived corrupted
    if (found < 0 && limit >= 0)
      for (int i = limit + 1; i < sent_count(client) && i <= limit + 16; i++) begin
        item = sent_at(client, i);
        if (item.error_at < 0 && same_outside(item, got)) begin
          fail($sformatf("client %s: frames %0d to %0d lost at the %s", client == 0 ? "a" : "b", sent_at(client, limit).id, sent_at(client, i - 1).id, where));
          found = i;
          break;
        end
      end

    if (found >= 0) begin
      for (int i = next_index[client][side]; i < found; i++)
        frames_dropped[client][side]++;
      item = sent_at(client, found);
      next_index[client][side] = found + 1;
      frames_checked[client][side]++;
      if (side == SIDE_MAP) begin
        item.map_seen = 1;
        item.map_time = $realtime;
        if ($realtime - item.start_time > longest_ingress)
          longest_ingress = $realtime - item.start_time;
      end else begin
        item.tx_seen = 1;
        stream_offset[client] = start_index - item.start_block;
        offset_known[client] = 1;
        if ($realtime - item.map_time > longest_egress)
          longest_egress = $realtime - item.map_time;
      end
      check_patched(item, side, got, t, marker_at, marker_level);
      return;
    end
    if (limit >= 0) begin
      item = sent_at(client, limit);
      fail($sformatf("client %s: frame of %0d bytes at the %s matches none sent, frame %0d (%0d bytes) expected", client == 0 ? "a" : "b", got.size(), where, item.id, item.data.size()));
      return;
    end
    if (!in_window(client, $realtime, side))
      fail($sformatf("client %s: unexpected frame of %0d bytes at the %s", client == 0 ? "a" : "b", got.size(), where));
  endfunction

  // 66-bit client blocks to frames, handing each to check_frame
  class frame_decoder;
    int side;
    int client;
    bit in_frame;
    bit want_time;
    real frame_time;
    byte unsigned bytes[$];
    int frames;
    int aborts;
    int local_faults;
    int marker_at;
    real marker_level;
    longint index;
    longint start_index;
    int error_run;
    bit run_in_frame;
    int fill_cuts;
    int idle_cuts;

    function new(int side_index, int client_index);
      side = side_index;
      client = client_index;
      marker_at = -1;
    endfunction

    function void reset();
      in_frame = 0;
      want_time = 0;
      marker_at = -1;
      error_run = 0;
      bytes.delete();
    endfunction

    function void marker_row(real level);
      if (in_frame && marker_at < 0) begin
        marker_at = bytes.size();
        marker_level = level;
      end
    endfunction

    function void finish(bit aborted);
      if (aborted)
        aborts++;
      else
        frames++;
      check_frame(side, client, bytes, aborted, frame_time, start_index, marker_at, marker_level);
      in_frame = 0;
      marker_at = -1;
      bytes.delete();
    endfunction

    function void push(logic [65:0] block, real t);
      logic [63:0] p;
      logic [7:0] block_type;
      int count;
      p = block[65:2];

      // A fill inside a frame closes it, so the next fill is idle. One fill of four error blocks and
      // the source's own error block are the longest run that may pass.
      if (block[1:0] == 2'b01 && p[7:0] == 8'h1E && p[63:8] != '0) begin
        error_run++;
        if (error_run == 1)
          run_in_frame = in_frame;
        if (error_run == 4 && run_in_frame)
          fill_cuts++;
        if (error_run == 6 && side == SIDE_TX)
          fail($sformatf("client %s at serdes_tx: more than five error blocks in a row", client == 0 ? "a" : "b"));
      end else
        error_run = 0;

      // The source sends no idle inside a frame, and a fill inside one is error blocks, so outside a
      // disruption no idle cuts a frame.
      if (block[1:0] == 2'b01 && p == 64'h1E && in_frame && side == SIDE_TX) begin
        idle_cuts++;
        if (!in_window(client, $realtime, SIDE_TX))
          fail($sformatf("client %s at serdes_tx: idle block inside a frame", client == 0 ? "a" : "b"));
      end

      if (block[1:0] == 2'b10) begin
        if (in_frame) begin
          if (want_time) begin
            frame_time = t;
            want_time = 0;
          end
          for (int j = 0; j < 8; j++)
            bytes.push_back(p[8 * j +: 8]);
        end
        return;
      end
      if (block[1:0] != 2'b01) begin
        if (in_frame)
          finish(1);
        return;
      end
      block_type = p[7:0];
      if (block_type == 8'h78) begin
        if (in_frame)
          finish(1);
        in_frame = 1;
        want_time = 1;
        marker_at = -1;
        start_index = index;
        bytes.delete();
        return;
      end
      count = terminate_bytes(block_type);
      if (count >= 0) begin
        if (in_frame) begin
          for (int j = 1; j <= count; j++)
            bytes.push_back(p[8 * j +: 8]);
          finish(0);
        end
        return;
      end
      if (block_type == 8'h4B)
        local_faults++;
      if (in_frame)
        finish(1);
    endfunction
  endclass

  // x^58 + x^39 + 1, self-synchronising
  class descrambler;
    logic [57:0] history;

    function logic [63:0] run(logic [63:0] scrambled);
      logic [63:0] clear;
      for (int i = 0; i < 64; i++) begin
        clear[i] = scrambled[i] ^ history[38] ^ history[57];
        history = {history[56:0], scrambled[i]};
      end
      return clear;
    endfunction
  endclass

endpackage
