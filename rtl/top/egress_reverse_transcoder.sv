module egress_reverse_transcoder (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   usable,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic         issue_client,
  input  logic         issue_otn,
  input  logic [2:0]   issue_group,
  input  logic         issue_read,
  input  logic [5:0]   issue_address,
  input  logic [256:0] a_rd_data,
  input  logic [256:0] b_rd_data,
  output logic         decode_valid,
  output logic [1:0]   decode_kind,
  output logic         decode_client,
  output logic [2:0]   decode_client_copy,
  output logic         decode_otn,
  output logic [4:0]   decode_lane,
  output logic         decode_read,
  output logic [5:0]   decode_address,
  output logic [255:0] decode_view,
  output logic [3:0]   decode_control,
  output logic [31:0]  decode_type,
  output logic [3:0]   decode_end,
  output logic [11:0]  decode_end_bytes,
  output logic [51:0]  decode_check,
  output logic         decode_continued,
  output logic [3:0]   decode_member,
  output logic [3:0]   decode_new,
  output logic [15:0]  decode_word,
  output logic         decode_open,
  output logic         decode_end_frame,
  output logic         decode_started,
  output logic [1:0]   decode_last_start,
  output logic         decode_flag
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // low nibble of a control block type from the nibble that the transcoding keeps
  function automatic logic [3:0] type_low(input logic [3:0] high);
    case (high)
      4'h1:    type_low = 4'hE;
      4'h2:    type_low = 4'hD;
      4'h4:    type_low = 4'hB;
      4'h7:    type_low = 4'h8;
      4'h8:    type_low = 4'h7;
      4'hB:    type_low = 4'h4;
      4'hD:    type_low = 4'h2;
      4'hE:    type_low = 4'h1;
      default: type_low = high;
    endcase
  endfunction

  function automatic logic [256*5-1:0] marker_lanes();
    for (int v = 0; v < 256; v++) begin
      marker_lanes[5*v +: 5] = 5'(v % 20);
    end
  endfunction

  localparam logic [256*5-1:0] MARKER_LANES = marker_lanes();

  logic         valid;
  logic [1:0]   kind;
  logic         client;
  logic         otn;
  logic [2:0]   group;
  logic         read;
  logic [5:0]   address;
  logic [4:0]   lane_next [2];

  logic [256:0] block;
  logic [3:0]   flags;
  logic [2:0]   first_control;
  logic [255:0] payload;
  logic [255:0] view;
  logic         cut;
  logic [3:0]   control;
  logic [31:0]  block_type;
  logic [7:0]   marker;
  logic [4:0]   lane;
  logic [3:0]   start;
  logic [3:0]   finish;
  logic [11:0]  finish_bytes;
  logic [51:0]  check;

  logic         frame_state [2];
  logic [3:0]   word_state [2];
  logic         commit;
  logic [3:0]   member;
  logic [3:0]   fresh;
  logic [15:0]  word;
  logic         frame_open;
  logic         started;
  logic [2:0]   last_start;
  logic [3:0]   final_word;

  logic [1:0]   present;
  logic         stale [2];
  logic         state;
  logic         flagged;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      read <= 1'b0;
    end else begin
      valid <= issue_valid;
      read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    kind <= issue_kind;
    client <= issue_client;
    otn <= issue_otn;
    group <= issue_group;
    address <= issue_address;
  end

  assign block = client ? b_rd_data : a_rd_data;
  assign flags = block[4:1];

  // 257-bit block back to four 66-bit blocks (IEEE 802.3 Clause 91.5.2.5)
  always_comb begin
    if (!flags[0]) begin
      first_control = 3'd0;
    end else if (!flags[1]) begin
      first_control = 3'd1;
    end else if (!flags[2]) begin
      first_control = 3'd2;
    end else if (!flags[3]) begin
      first_control = 3'd3;
    end else begin
      first_control = 3'd4;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (block[0]) begin
        payload[64*i +: 64] = block[1+64*i +: 64];
        control[i] = 1'b0;
      end else if (first_control == 3'd4) begin
        // no control block flagged, so the decoder gives error blocks
        payload[64*i +: 64] = {{8{7'h1E}}, 8'h1E};
        control[i] = 1'b1;
      end else if (3'(i) < first_control) begin
        payload[64*i +: 64] = block[5+64*i +: 64];
        control[i] = 1'b0;
      end else if (3'(i) == first_control) begin
        payload[64*i +: 64] = {block[5+64*i +: 60], type_low(block[5+64*i +: 4])};
        control[i] = 1'b1;
      end else begin
        payload[64*i +: 64] = block[1+64*i +: 64];
        control[i] = !flags[i];
      end
    end
  end

  // control blocks keep their type byte apart and the seven bytes after it at the bottom of the
  // view, so the data bytes of a terminate block line up with the frame bytes before them
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (otn) begin
        view[64*i +: 64] = block[1+64*i +: 64];
        block_type[8*i +: 8] = '0;
      end else if (control[i]) begin
        view[64*i +: 64] = {8'h00, payload[64*i+8 +: 56]};
        block_type[8*i +: 8] = payload[64*i +: 8];
      end else begin
        view[64*i +: 64] = payload[64*i +: 64];
        block_type[8*i +: 8] = '0;
      end
    end
  end

  // block kinds for the frame parser
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      start[i] = 1'b0;
      finish[i] = 1'b0;
      finish_bytes[3*i +: 3] = '0;
      if (!otn && control[i]) begin
        case (block_type[8*i +: 8])
          8'h78: start[i] = 1'b1;
          8'h87: finish[i] = 1'b1;
          8'h99: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd1; end
          8'hAA: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd2; end
          8'hB4: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd3; end
          8'hCC: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd4; end
          8'hD2: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd5; end
          8'hE1: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd6; end
          8'hFF: begin finish[i] = 1'b1; finish_bytes[3*i +: 3] = 3'd7; end
          default: ;
        endcase
      end
    end
  end

  // header tests of each 8-byte word, one per message variant and frame word, in the order the
  // classifier expects
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] d [8];
      logic ptp_at_6;
      logic ptp_at_2;
      for (int j = 0; j < 8; j++) begin
        d[j] = view[64*i+8*j +: 8];
      end
      ptp_at_6 = (d[6][3:1] == 3'd0) && (d[7][3:0] == 4'd2);
      ptp_at_2 = (d[2][3:1] == 3'd0) && (d[3][3:0] == 4'd2);
      // untagged layer 2, words 1 and 2
      check[13*i+0] = (d[4] == 8'h88) && (d[5] == 8'hF7) && ptp_at_6;
      check[13*i+1] = {d[0], d[1]} >= 16'd44;
      // tagged layer 2, words 1 and 2
      check[13*i+2] = (d[4] == 8'h81) && (d[5] == 8'h00);
      check[13*i+3] = (d[0] == 8'h88) && (d[1] == 8'hF7) && ptp_at_2 && ({d[4], d[5]} >= 16'd44);
      // untagged UDP, words 1, 2, 4 and 5
      check[13*i+4] = (d[4] == 8'h08) && (d[5] == 8'h00) && (d[6] == 8'h45);
      check[13*i+5] = ({d[0], d[1]} >= 16'd72) && (d[4][5:0] == 6'd0) && (d[5] == 8'h00) && (d[7] == 8'd17);
      check[13*i+6] = (d[4] == 8'h01) && (d[5] == 8'h3F);
      check[13*i+7] = ptp_at_2 && ({d[4], d[5]} >= 16'd44);
      // tagged UDP, words 1, 2, 3, 5 and 6
      check[13*i+8] = (d[4] == 8'h81) && (d[5] == 8'h00);
      check[13*i+9] = (d[0] == 8'h08) && (d[1] == 8'h00) && (d[2] == 8'h45) && ({d[4], d[5]} >= 16'd72);
      check[13*i+10] = (d[0][5:0] == 6'd0) && (d[1] == 8'h00) && (d[3] == 8'd17);
      check[13*i+11] = (d[0] == 8'h01) && (d[1] == 8'h3F) && ptp_at_6;
      check[13*i+12] = {d[0], d[1]} >= 16'd44;
    end
  end

  // frame membership and frame word of each 66-bit block, from the state left by the client's
  // previous block. Each position looks back to the last control block before it, so the four
  // positions are formed side by side and not one after another.
  logic [4:0]   open_at;
  logic [19:0]  count_at;
  logic [4:0]   opened_at;

  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      logic       found;
      logic [1:0] last;
      found = 1'b0;
      last = 2'd0;
      opened_at[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (k < i && control[k]) begin
          found = 1'b1;
          last = 2'(k);
        end
        if (k < i && control[k] && start[k]) begin
          opened_at[i] = 1'b1;
        end
      end
      if (!found) begin
        open_at[i] = state;
        if (!state || word_state[client] > 4'(15 - i)) begin
          count_at[4*i +: 4] = state ? 4'd15 : word_state[client];
        end else begin
          count_at[4*i +: 4] = word_state[client] + 4'(i);
        end
      end else if (start[last]) begin
        open_at[i] = 1'b1;
        count_at[4*i +: 4] = 4'(i - 1) - {2'b00, last};
      end else begin
        open_at[i] = 1'b0;
        count_at[4*i +: 4] = '0;
      end
    end
  end

  always_comb begin
    last_start = 3'd4;
    for (int i = 0; i < 4; i++) begin
      if (control[i] && start[i]) begin
        last_start = 3'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      fresh[i] = opened_at[i];
      word[4*i +: 4] = count_at[4*i +: 4];
      // a frame wholly inside the block is too short to matter and belongs to neither record
      member[i] = open_at[i] && (!control[i] || finish[i]) && !(opened_at[i] && (3'(i) < last_start));
    end
    frame_open = open_at[4];
    started = opened_at[4];
    final_word = count_at[16 +: 4];
  end

  // A fill slot decodes its look-ahead read like any other, for the hold stage of the block before
  // it, and its own content is replaced at the scrambler. Fill inside a frame becomes an error
  // block that closes the frame. Only blocks that leave for the lanes advance the frame state.
  assign cut = valid && (kind == KIND_IDLE) && !otn && state;
  assign commit = valid && (kind == KIND_DATA) && !otn;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state[0] <= 1'b0;
      frame_state[1] <= 1'b0;
    end else if (commit || cut) begin
      frame_state[client] <= commit && frame_open;
    end
  end

  // A frame open when the transmit side went into reset is forgotten. The flag masks the frame
  // state until the client's next block rewrites it, which keeps the clear off the late path from
  // the memory data.
  assign present[0] = &usable[3:0];
  assign present[1] = &usable[7:4];
  assign state = frame_state[client] && !stale[client];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        stale[c] <= 1'b0;
      end else if (!present[c]) begin
        stale[c] <= 1'b1;
      end else if ((commit || cut) && (client == 1'(c))) begin
        stale[c] <= 1'b0;
      end
    end
  end

  assign flagged = block[0] && (kind == KIND_DATA);

  always_ff @(posedge clk) begin
    if (commit) begin
      word_state[client] <= final_word;
    end
  end

  // the first chunk of an OTN frame goes to lane LLM mod 20, then two lanes follow per block
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      marker[j] = block[48-j];
    end
  end

  assign lane = flagged ? MARKER_LANES[5*marker +: 5] : lane_next[client];

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_next[0] <= '0;
      lane_next[1] <= '0;
    end else if (valid && otn) begin
      lane_next[client] <= (lane >= 5'd18) ? lane - 5'd18 : lane + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_read <= 1'b0;
    end else begin
      decode_valid <= valid;
      decode_read <= read;
    end
  end

  // The classifier's client selects fan out to about a thousand cells, so it takes three more copies
  // of the client, each for one group of its state. keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    decode_client_copy <= {3{client}};
  end

  always_ff @(posedge clk) begin
    decode_kind <= cut ? KIND_ERROR : kind;
    decode_client <= client;
    decode_otn <= otn;
    decode_lane <= otn ? lane : {2'b00, group};
    decode_address <= address;
    decode_view <= view;
    decode_control <= otn ? 4'h0 : control;
    decode_type <= block_type;
    decode_end <= finish;
    decode_end_bytes <= finish_bytes;
    decode_check <= check;
    decode_continued <= state;
    decode_member <= member;
    decode_new <= fresh;
    decode_word <= word;
    decode_open <= frame_open && !started;
    decode_end_frame <= frame_open;
    decode_started <= started;
    decode_last_start <= last_start[1:0];
    decode_flag <= flagged;
  end

endmodule
