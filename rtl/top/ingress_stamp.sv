module ingress_stamp (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_a,
  input  logic         clear_b,
  input  logic         fire,
  input  logic         client,
  input  logic         g_otn,
  input  logic         g_frame,
  input  logic [263:0] g_data,
  input  logic [7:0]   g_reserved,
  input  logic [7:0]   g_checksum,
  input  logic [3:0]   g_confirm,
  input  logic [3:0]   g_term,
  input  logic [3:0]   g_end,
  input  logic [11:0]  g_term_bytes,
  input  logic [11:0]  g_block_index,
  input  logic         g_pop,
  input  logic         g_positive,
  input  logic         g_inside,
  input  logic [1:0]   g_layout,
  input  logic [31:0]  g_arrival,
  input  logic [263:0] h_data,
  input  logic [7:0]   h_reserved,
  input  logic [3:0]   h_confirm,
  input  logic [3:0]   h_term,
  input  logic [2:0]   h_term_bytes,
  input  logic [2:0]   h_block_index,
  input  logic         h_positive,
  input  logic         h_inside,
  input  logic [31:0]  head_a,
  input  logic [31:0]  head_b,
  output logic         pop_a,
  output logic         pop_b,
  output logic         stamped_a,
  output logic         stamped_b,
  output logic         out_valid,
  output logic         out_client,
  output logic         out_otn,
  output logic         out_frame,
  output logic [263:0] out_data,
  output logic [31:0]  out_state,
  output logic [4:0]   out_shift,
  output logic         out_fcs_here,
  output logic         out_fcs_enable,
  output logic [3:0]   out_lead_block,
  output logic [3:0]   out_term_block,
  output logic [2:0]   out_term_bytes
);

  localparam logic [1:0] FIELD_WHOLE = 2'd1;
  localparam logic [1:0] FIELD_FIRST = 2'd2;
  localparam logic [1:0] FIELD_SECOND = 2'd3;

  localparam logic [1:0] CHECKSUM_AT_0 = 2'd1;
  localparam logic [1:0] CHECKSUM_AT_4 = 2'd2;

  logic [1:0]  client_clear;
  logic [31:0] arrival_held [2];
  logic [31:0] reserved_delta_held [2];
  logic [15:0] checksum_delta_held [2];
  logic [31:0] crc_state [2];
  logic        crc_active [2];
  logic        crc_parity [2];
  logic [1:0]  crc_layout [2];
  logic        fcs_tail [2];

  assign client_clear = {clear_b, clear_a};

  // t1: field plan, reserved field, first half of the checksum sum

  logic         group_ends;
  logic         write_fields;
  logic         inject;
  logic         checksum_here;
  logic [31:0]  head;
  logic [31:0]  arrival_now;
  logic [31:0]  old_reserved;
  logic [15:0]  old_checksum;
  logic [31:0]  reserved_delta;
  logic [31:0]  reserved_delta_use;
  logic [263:0] patched;
  logic [15:0]  window_reserved;
  logic [527:0] window_data;
  logic [7:0]   window_term;
  logic [31:0]  level_one;
  logic [31:0]  level_two;
  logic [31:0]  level_three;

  assign group_ends = |g_end;
  assign head = client ? head_b : head_a;
  assign write_fields = ~g_otn & (|g_confirm | (|h_confirm & ~group_ends));

  // a positive decision inside the group carries its own arrival time; one taken from the fifo now or in the next group is at the head
  always_comb begin
    if (g_inside) begin
      arrival_now = g_arrival;
    end else if (g_positive | (h_positive & ~h_inside & ~group_ends)) begin
      arrival_now = head;
    end else begin
      arrival_now = arrival_held[client];
    end
  end

  // the next group only belongs to this frame when no frame ends here
  assign window_reserved = {h_reserved & {8{~group_ends}}, g_reserved};
  assign window_data = {h_data, g_data};
  assign window_term = {h_term, g_term};

  always_comb begin
    old_reserved = '0;
    old_checksum = '0;
    inject = 1'b0;
    for (int i = 0; i < 8; i++) begin
      case (window_reserved[2*i +: 2])
        FIELD_WHOLE: begin
          old_reserved = old_reserved | {window_data[66*i + 18 +: 8], window_data[66*i + 26 +: 8], window_data[66*i + 34 +: 8], window_data[66*i + 42 +: 8]};
        end
        FIELD_FIRST: begin
          old_reserved[31:16] = old_reserved[31:16] | {window_data[66*i + 50 +: 8], window_data[66*i + 58 +: 8]};
        end
        FIELD_SECOND: begin
          if (window_term[i]) begin
            old_reserved[15:0] = old_reserved[15:0] | {window_data[66*i + 10 +: 8], window_data[66*i + 18 +: 8]};
          end else begin
            old_reserved[15:0] = old_reserved[15:0] | {window_data[66*i + 2 +: 8], window_data[66*i + 10 +: 8]};
          end
        end
        default: begin
          old_reserved = old_reserved;
        end
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      if ((g_reserved[2*i +: 2] == FIELD_WHOLE) | (g_reserved[2*i +: 2] == FIELD_FIRST)) begin
        inject = write_fields;
      end
      if (g_checksum[2*i +: 2] == CHECKSUM_AT_0) begin
        old_checksum = old_checksum | {g_data[66*i + 2 +: 8], g_data[66*i + 10 +: 8]};
      end
      if (g_checksum[2*i +: 2] == CHECKSUM_AT_4) begin
        old_checksum = old_checksum | {g_data[66*i + 34 +: 8], g_data[66*i + 42 +: 8]};
      end
    end
  end

  assign checksum_here = write_fields & (|g_checksum);
  assign reserved_delta = old_reserved ^ arrival_now;
  assign reserved_delta_use = inject ? reserved_delta : reserved_delta_held[client];

  always_comb begin
    patched = g_data;
    for (int i = 0; i < 4; i++) begin
      if (write_fields) begin
        case (g_reserved[2*i +: 2])
          FIELD_WHOLE: begin
            patched[66*i + 18 +: 32] = g_data[66*i + 18 +: 32] ^ {reserved_delta_use[7:0], reserved_delta_use[15:8], reserved_delta_use[23:16], reserved_delta_use[31:24]};
          end
          FIELD_FIRST: begin
            patched[66*i + 50 +: 16] = g_data[66*i + 50 +: 16] ^ {reserved_delta_use[23:16], reserved_delta_use[31:24]};
          end
          FIELD_SECOND: begin
            if (g_term[i]) begin
              patched[66*i + 10 +: 16] = g_data[66*i + 10 +: 16] ^ {reserved_delta_use[7:0], reserved_delta_use[15:8]};
            end else begin
              patched[66*i + 2 +: 16] = g_data[66*i + 2 +: 16] ^ {reserved_delta_use[7:0], reserved_delta_use[15:8]};
            end
          end
          default: begin
            patched[66*i +: 66] = g_data[66*i +: 66];
          end
        endcase
      end
    end
  end

  // RFC 1624: the new checksum is the complement of ~HC + ~m + m' over both 16-bit words of the field.
  // The five terms are reduced to two without carry propagation; a carry out of bit 15 re-enters at bit 0.
  function automatic logic [31:0] ones_compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], a ^ b ^ c};
  endfunction

  assign level_one = ones_compress(~old_checksum, ~old_reserved[31:16], ~old_reserved[15:0]);
  assign level_two = ones_compress(level_one[15:0], level_one[31:16], arrival_now[31:16]);
  assign level_three = ones_compress(level_two[15:0], level_two[31:16], arrival_now[15:0]);

  // t1: position of the FCS and progress of the CRC state

  logic        tail_here;
  logic        stamping;
  logic        term_in_group;
  logic [1:0]  term_position;
  logic [2:0]  term_bytes;
  logic [2:0]  term_index;
  logic        next_term_short;
  logic        fcs_here;
  logic        step;
  logic [1:0]  layout_now;
  logic [5:0]  field_offset;
  logic [5:0]  distance;
  logic [3:0]  lead_block;
  logic [3:0]  term_block;

  always_comb begin
    term_in_group = 1'b0;
    term_position = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (g_term[i]) begin
        term_in_group = 1'b1;
        term_position = i[1:0];
      end
    end
  end

  assign tail_here = fcs_tail[client] & g_term[0];
  assign stamping = crc_active[client] | inject;
  assign next_term_short = h_term[0] & ~group_ends & (h_term_bytes < 3'd4);
  assign term_bytes = term_in_group ? g_term_bytes[3*term_position +: 3] : h_term_bytes;
  assign term_index = term_in_group ? g_block_index[3*term_position +: 3] : h_block_index;

  // the FCS starts here unless it began at the end of the previous group
  assign fcs_here = stamping & ~tail_here & (term_in_group ? ((term_bytes >= 3'd4) | (term_position != 2'd0)) : next_term_short);
  assign layout_now = inject ? g_layout : crc_layout[client];

  always_comb begin
    case (layout_now)
      2'd0: field_offset = 6'd30;
      2'd1: field_offset = 6'd34;
      2'd2: field_offset = 6'd58;
      default: field_offset = 6'd62;
    endcase
  end

  // bytes from the reserved field to the FCS, modulo 64; the state moves 32 bytes per group
  assign distance = {term_index, 3'b000} + {3'd0, term_bytes} - 6'd4 - field_offset;
  assign step = crc_active[client] & ~inject & (~fcs_here | (distance[5] ^ crc_parity[client]));

  always_comb begin
    lead_block = '0;
    term_block = '0;
    if (fcs_here & term_in_group) begin
      term_block = 4'd1 << term_position;
      if ((term_bytes < 3'd4) & (term_position != 2'd0)) begin
        lead_block = 4'd1 << (term_position - 2'd1);
      end
    end else if (fcs_here) begin
      lead_block = 4'b1000;
    end else if (tail_here) begin
      term_block = 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_clear[c]) begin
        crc_active[c] <= 1'b0;
        crc_parity[c] <= 1'b0;
        crc_layout[c] <= '0;
        fcs_tail[c] <= 1'b0;
        arrival_held[c] <= '0;
        reserved_delta_held[c] <= '0;
      end else if (fire & (client == c[0])) begin
        crc_active[c] <= stamping & ~fcs_here & ~group_ends;
        crc_parity[c] <= ~inject & (crc_parity[c] ^ step);
        if (inject) begin
          crc_layout[c] <= g_layout;
          reserved_delta_held[c] <= reserved_delta;
        end
        fcs_tail[c] <= fcs_here & ~term_in_group;
        if (g_positive) begin
          arrival_held[c] <= g_inside ? g_arrival : head;
        end
      end
    end
  end

  assign pop_a = fire & ~client & g_pop;
  assign pop_b = fire & client & g_pop;
  assign stamped_a = fire & ~client & ~g_otn & (|g_confirm);
  assign stamped_b = fire & client & ~g_otn & (|g_confirm);

  logic         first_valid;
  logic         first_client;
  logic         first_otn;
  logic         first_frame;
  logic [263:0] first_data;
  logic [31:0]  first_sum;
  logic [15:0]  first_checksum;
  logic         first_checksum_here;
  logic [7:0]   first_checksum_position;
  logic         first_inject;
  logic         first_step;
  logic         first_udp;
  logic         first_fcs_here;
  logic         first_fcs_enable;
  logic [3:0]   first_lead_block;
  logic [3:0]   first_term_block;
  logic [2:0]   first_term_bytes;
  logic [4:0]   first_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= fire & ~client_clear[client];
    end
  end

  always_ff @(posedge clk) begin
    first_client <= client;
    first_otn <= g_otn;
    first_frame <= g_frame;
    first_data <= patched;
    first_sum <= level_three;
    first_checksum <= old_checksum;
    first_checksum_here <= checksum_here;
    first_checksum_position <= g_checksum;
    first_inject <= inject;
    first_step <= step;
    first_udp <= layout_now[1];
    first_fcs_here <= fcs_here;
    first_fcs_enable <= fcs_here | tail_here;
    first_lead_block <= lead_block;
    first_term_block <= term_block;
    first_term_bytes <= term_bytes;
    first_shift <= distance[4:0];
  end

  // t2: add the two halves with end-around carry

  logic [16:0] pair_sum;
  logic [15:0] folded;
  logic [15:0] checksum_new;
  logic [15:0] checksum_delta;

  // the sum plus one is formed beside the sum, and the carry out picks one of them
  logic [15:0] pair_sum_plus;

  assign pair_sum = {1'b0, first_sum[15:0]} + {1'b0, first_sum[31:16]};
  assign pair_sum_plus = first_sum[15:0] + first_sum[31:16] + 16'd1;
  assign folded = pair_sum[16] ? pair_sum_plus : pair_sum[15:0];

  // both zeros of the sum give all ones, which is how UDP sends a computed zero; a zero checksum means none was sent
  assign checksum_new = (folded == 16'hFFFF) ? 16'hFFFF : ~folded;
  assign checksum_delta = (first_checksum == 16'd0) ? 16'd0 : (first_checksum ^ checksum_new);

  logic         second_valid;
  logic         second_client;
  logic         second_otn;
  logic         second_frame;
  logic [263:0] second_data;
  logic [15:0]  second_checksum_delta;
  logic         second_checksum_here;
  logic [7:0]   second_checksum_position;
  logic         second_inject;
  logic         second_step;
  logic         second_udp;
  logic         second_fcs_here;
  logic         second_fcs_enable;
  logic [3:0]   second_lead_block;
  logic [3:0]   second_term_block;
  logic [2:0]   second_term_bytes;
  logic [4:0]   second_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~client_clear[first_client];
    end
  end

  always_ff @(posedge clk) begin
    second_client <= first_client;
    second_otn <= first_otn;
    second_frame <= first_frame;
    second_data <= first_data;
    second_checksum_delta <= checksum_delta;
    second_checksum_here <= first_checksum_here;
    second_checksum_position <= first_checksum_position;
    second_inject <= first_inject;
    second_step <= first_step;
    second_udp <= first_udp;
    second_fcs_here <= first_fcs_here;
    second_fcs_enable <= first_fcs_enable;
    second_lead_block <= first_lead_block;
    second_term_block <= first_term_block;
    second_term_bytes <= first_term_bytes;
    second_shift <= first_shift;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_clear[c]) begin
        checksum_delta_held[c] <= '0;
      end else if (first_valid & first_checksum_here & (first_client == c[0])) begin
        checksum_delta_held[c] <= checksum_delta;
      end
    end
  end

  // t3: checksum field and the CRC state of the changes

  logic [263:0] checksum_patched;
  logic [15:0]  checksum_delta_now;
  logic [31:0]  reserved_word;
  logic [31:0]  checksum_word;
  logic [31:0]  checksum_advanced;
  logic [31:0]  injected;
  logic [31:0]  state_base;
  logic [31:0]  state_stepped;
  logic [31:0]  state_next;

  always_comb begin
    checksum_patched = second_data;
    for (int i = 0; i < 4; i++) begin
      if (second_checksum_here & (second_checksum_position[2*i +: 2] == CHECKSUM_AT_0)) begin
        checksum_patched[66*i + 2 +: 16] = second_data[66*i + 2 +: 16] ^ {second_checksum_delta[7:0], second_checksum_delta[15:8]};
      end
      if (second_checksum_here & (second_checksum_position[2*i +: 2] == CHECKSUM_AT_4)) begin
        checksum_patched[66*i + 34 +: 16] = second_data[66*i + 34 +: 16] ^ {second_checksum_delta[7:0], second_checksum_delta[15:8]};
      end
    end
  end

  // the checksum lies 18 bytes before the reserved field, so its change enters the state advanced by 144 bits
  always_comb begin
    if (~second_udp) begin
      checksum_delta_now = '0;
    end else if (second_checksum_here) begin
      checksum_delta_now = second_checksum_delta;
    end else begin
      checksum_delta_now = checksum_delta_held[second_client];
    end
  end

  assign reserved_word = {reserved_delta_held[second_client][7:0], reserved_delta_held[second_client][15:8], reserved_delta_held[second_client][23:16], reserved_delta_held[second_client][31:24]};
  assign checksum_word = {16'd0, checksum_delta_now[7:0], checksum_delta_now[15:8]};

  ingress_crc_shift #(.BITS(144)) u_checksum_advance (
    .state   (checksum_word),
    .shifted (checksum_advanced)
  );

  // only the held state passes the 256-bit matrix, because a group that injects never steps
  assign injected = reserved_word ^ checksum_advanced;
  assign state_base = crc_state[second_client];

  ingress_crc_shift #(.BITS(256)) u_group_advance (
    .state   (state_base),
    .shifted (state_stepped)
  );

  always_comb begin
    if (second_inject) begin
      state_next = injected;
    end else if (second_step) begin
      state_next = state_stepped;
    end else begin
      state_next = state_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_clear[c]) begin
        crc_state[c] <= '0;
      end else if (second_valid & (second_inject | second_step) & (second_client == c[0])) begin
        crc_state[c] <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= second_valid & ~client_clear[second_client];
    end
  end

  always_ff @(posedge clk) begin
    out_client <= second_client;
    out_otn <= second_otn;
    out_frame <= second_frame;
    out_data <= checksum_patched;
    out_state <= state_next;
    out_shift <= second_shift;
    out_fcs_here <= second_fcs_here;
    out_fcs_enable <= second_fcs_enable;
    out_lead_block <= second_lead_block;
    out_term_block <= second_term_block;
    out_term_bytes <= second_term_bytes;
  end

endmodule
