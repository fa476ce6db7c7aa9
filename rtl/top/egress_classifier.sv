module egress_classifier (
  input  logic         clk,
  input  logic         reset,
  input  logic         cfg_ptp_a,
  input  logic         cfg_ptp_b,
  input  logic [7:0]   usable,
  input  logic         decode_valid,
  input  logic [1:0]   decode_kind,
  input  logic         decode_client,
  input  logic [2:0]   decode_client_copy,
  input  logic         decode_otn,
  input  logic [4:0]   decode_lane,
  input  logic         decode_read,
  input  logic [5:0]   decode_address,
  input  logic [255:0] decode_view,
  input  logic [3:0]   decode_control,
  input  logic [31:0]  decode_type,
  input  logic [3:0]   decode_end,
  input  logic [11:0]  decode_end_bytes,
  input  logic [51:0]  decode_check,
  input  logic         decode_continued,
  input  logic [3:0]   decode_member,
  input  logic [3:0]   decode_new,
  input  logic [15:0]  decode_word,
  input  logic         decode_open,
  input  logic         decode_end_frame,
  input  logic         decode_started,
  input  logic [1:0]   decode_last_start,
  input  logic         decode_flag,
  output logic         class_valid,
  output logic [1:0]   class_kind,
  output logic         class_client,
  output logic         class_otn,
  output logic [4:0]   class_lane,
  output logic         class_read,
  output logic         class_commit,
  output logic [5:0]   class_address,
  output logic [255:0] class_view,
  output logic [3:0]   class_control,
  output logic [31:0]  class_type,
  output logic [3:0]   class_member,
  output logic [3:0]   class_new,
  output logic [15:0]  class_word,
  output logic         class_open,
  output logic         class_end_frame,
  output logic         class_finish,
  output logic [4:0]   class_finish_position,
  output logic         class_accept,
  output logic [1:0]   class_variant,
  output logic [15:0]  class_checksum,
  output logic [63:0]  class_correction,
  output logic [31:0]  class_reserved,
  output logic [31:0]  class_power_base,
  output logic [4:0]   class_power_bytes,
  output logic         class_stamp_valid,
  output logic [1:0]   class_stamp_position
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd3;
  localparam logic [31:0] POWER_ONE = 32'h8000_0000;

  // variants 0 and 1 are layer 2 untagged and tagged, 2 and 3 UDP untagged and tagged
  function automatic int check_variant(input int index);
    case (index)
      0, 1:          check_variant = 0;
      2, 3:          check_variant = 1;
      4, 5, 6, 7:    check_variant = 2;
      default:       check_variant = 3;
    endcase
  endfunction

  function automatic logic [3:0] check_word(input int index);
    case (index)
      0, 2, 4, 8: check_word = 4'd1;
      1, 3, 5, 9: check_word = 4'd2;
      10:         check_word = 4'd3;
      6:          check_word = 4'd4;
      7, 11:      check_word = 4'd5;
      default:    check_word = 4'd6;
    endcase
  endfunction

  // PTP header offset from the destination address
  function automatic int header_offset(input int variant);
    case (variant)
      0:       header_offset = 14;
      1:       header_offset = 18;
      2:       header_offset = 42;
      default: header_offset = 46;
    endcase
  endfunction

  // field bytes 0 and 1 are the checksum, 2 to 9 correctionField and 10 to 13 the reserved field
  function automatic int field_offset(input int variant, input int j);
    field_offset = header_offset(variant) + ((j < 2) ? j - 2 : j + 6);
  endfunction

  // columns of the advance over one 257-bit block, where register bit i stands for x^(31-i)
  function automatic logic [32*32-1:0] block_advance();
    logic [31:0] value;
    value = 32'h8000_0000;
    for (int n = 0; n < 256; n++) begin
      value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
    end
    for (int i = 31; i >= 0; i--) begin
      block_advance[32*i +: 32] = value;
      value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
    end
  endfunction

  localparam logic [32*32-1:0] BLOCK_ADVANCE = block_advance();

  logic [3:0]   state_ok [2];
  logic [3:0]   state_long [2];
  logic [15:0]  state_checksum [2];
  logic [63:0]  state_correction [2];
  logic [31:0]  state_reserved [2];
  logic         state_stamp_pending [2];
  logic [31:0]  state_power [2];
  logic         state_ptp [2];

  logic         client;
  logic         client_ok;
  logic         client_state;
  logic         client_power;
  logic         ptp [2];
  logic         commit;
  logic [3:0]   member;
  logic [3:0]   is_new;
  logic [15:0]  word;
  logic         started;
  logic         cont_finish;
  logic [4:0]   finish_position;

  logic [3:0]   fail [2];
  logic [3:0]   ok [2];
  logic [3:0]   reach [2];
  logic [3:0]   long_enough [2];
  logic [15:0]  checksum [2];
  logic [63:0]  correction [2];
  logic [31:0]  reserved [2];
  logic [3:0]   accepted [2];
  logic         region_end_seen [2];
  logic [4:0]   region_end_position [2];

  logic [31:0]  advanced;
  logic [5:0]   next_power_bytes;
  logic [31:0]  next_power_value;
  logic [31:0]  power_base;
  logic [4:0]   power_bytes;
  logic         stamp_valid;
  logic [1:0]   stamp_position;

  assign client = decode_client;
  assign client_ok = decode_client_copy[0];
  assign client_state = decode_client_copy[1];
  assign client_power = decode_client_copy[2];
  assign commit = decode_valid && (decode_kind == KIND_DATA) && !decode_otn;
  assign member = decode_member;
  assign is_new = decode_new;
  assign word = decode_word;
  assign started = decode_started;

  // a frame keeps the enable of its start block
  assign ptp[0] = state_ptp[client];
  assign ptp[1] = client ? cfg_ptp_b : cfg_ptp_a;

  always_comb begin
    cont_finish = 1'b0;
    finish_position = '0;
    for (int i = 3; i >= 0; i--) begin
      if (decode_end[i] && member[i] && !is_new[i]) begin
        cont_finish = 1'b1;
        finish_position = 5'(8 * i) + {2'b00, decode_end_bytes[3*i +: 3]};
      end
    end
  end

  // records of the frame open at the block start and of a frame started in the block
  for (genvar f = 0; f < 2; f++) begin : records
    always_comb begin
      fail[f] = '0;
      for (int i = 0; i < 4; i++) begin
        for (int index = 0; index < 13; index++) begin
          if (member[i] && (is_new[i] == 1'(f)) && (word[4*i +: 4] == check_word(index))
              && !decode_check[13*i+index]) begin
            fail[f][check_variant(index)] = 1'b1;
          end
        end
      end
      ok[f] = (f == 1 ? 4'hF : state_ok[client_ok]) & ~fail[f];
    end

    // the frame must reach four bytes past the reserved field to hold every field before its FCS
    always_comb begin
      reach[f] = '0;
      for (int v = 0; v < 4; v++) begin
        int last;
        last = header_offset(v) + 23;
        for (int i = 0; i < 4; i++) begin
          if (member[i] && (is_new[i] == 1'(f))) begin
            if (word[4*i +: 4] > 4'(last / 8)) begin
              reach[f][v] = 1'b1;
            end
            if ((word[4*i +: 4] == 4'(last / 8))
                && (!decode_control[i] || (decode_end_bytes[3*i +: 3] > 3'(last % 8)))) begin
              reach[f][v] = 1'b1;
            end
          end
        end
      end
      long_enough[f] = (f == 1 ? 4'h0 : state_long[client_state]) | reach[f];
    end

    // field capture, as a sum of one-hot terms so that the late ok bits pass only the last gates
    always_comb begin
      logic [7:0]  found [4][14];
      logic [13:0] seen [4];
      logic [7:0]  taken [14];
      logic [13:0] hit;
      for (int v = 0; v < 4; v++) begin
        for (int j = 0; j < 14; j++) begin
          found[v][j] = '0;
          seen[v][j] = 1'b0;
          for (int i = 0; i < 4; i++) begin
            if ((j >= 2 || v >= 2) && member[i] && (is_new[i] == 1'(f))
                && (word[4*i +: 4] == 4'(field_offset(v, j) / 8))) begin
              found[v][j] = found[v][j] | decode_view[64*i+8*(field_offset(v, j)%8) +: 8];
              seen[v][j] = 1'b1;
            end
          end
        end
      end
      for (int j = 0; j < 14; j++) begin
        taken[j] = '0;
        hit[j] = 1'b0;
        for (int v = 0; v < 4; v++) begin
          taken[j] = taken[j] | (ok[f][v] ? found[v][j] : 8'h00);
          hit[j] = hit[j] | (ok[f][v] && seen[v][j]);
        end
      end
      checksum[f] = (f == 1) ? '0 : state_checksum[client_state];
      correction[f] = (f == 1) ? '0 : state_correction[client_state];
      reserved[f] = (f == 1) ? '0 : state_reserved[client_state];
      for (int j = 0; j < 14; j++) begin
        if (hit[j] && j < 2) begin
          checksum[f][15-8*j -: 8] = taken[j];
        end else if (hit[j] && j < 10) begin
          correction[f][63-8*(j-2) -: 8] = taken[j];
        end else if (hit[j]) begin
          reserved[f][31-8*(j-10) -: 8] = taken[j];
        end
      end
    end

    // position of the first byte after the reserved field
    always_comb begin
      region_end_seen[f] = 1'b0;
      region_end_position[f] = '0;
      for (int v = 0; v < 4; v++) begin
        int region_end;
        region_end = header_offset(v) + 20;
        for (int i = 0; i < 4; i++) begin
          if (ok[f][v] && member[i] && (is_new[i] == 1'(f)) && (word[4*i +: 4] == 4'(region_end / 8))) begin
            region_end_seen[f] = 1'b1;
            region_end_position[f] = 5'(8 * i + region_end % 8);
          end
        end
      end
    end

    assign accepted[f] = ok[f] & long_enough[f] & {4{ptp[f] && !decode_otn}};
  end

  // CRC power of the distance from the region end to the frame end
  always_comb begin
    advanced = '0;
    for (int i = 0; i < 32; i++) begin
      advanced = advanced ^ (state_power[client_power][i] ? BLOCK_ADVANCE[32*i +: 32] : 32'h0);
    end
  end

  always_comb begin
    if (region_end_seen[0]) begin
      power_base = POWER_ONE;
      power_bytes = finish_position - region_end_position[0];
    end else begin
      power_base = state_power[client_power];
      power_bytes = finish_position;
    end
  end

  assign next_power_bytes = 6'd32 - {1'b0, started ? region_end_position[1] : region_end_position[0]};

  egress_crc_power region_power (
    .bytes (next_power_bytes),
    .power (next_power_value)
  );

  // timestamp point
  always_comb begin
    stamp_valid = 1'b0;
    stamp_position = '0;
    if (started && decode_last_start != 2'd3) begin
      stamp_valid = 1'b1;
      stamp_position = decode_last_start + 2'd1;
    end else if (!started && state_stamp_pending[client] && member[0] && !decode_control[0]) begin
      stamp_valid = 1'b1;
    end
  end

  // only blocks that leave for the lanes advance the parser, look-ahead reads do not
  always_ff @(posedge clk) begin
    if (reset) begin
      state_stamp_pending[0] <= 1'b0;
      state_stamp_pending[1] <= 1'b0;
      state_ptp[0] <= 1'b0;
      state_ptp[1] <= 1'b0;
    end else if (commit) begin
      state_stamp_pending[client] <= started && (decode_last_start == 2'd3);
      state_ptp[client] <= started ? ptp[1] : ptp[0];
    end else if (decode_valid && decode_kind == KIND_ERROR) begin
      state_stamp_pending[client] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      state_ok[client_ok] <= started ? ok[1] : ok[0];
      state_long[client_state] <= started ? long_enough[1] : long_enough[0];
      state_checksum[client_state] <= started ? checksum[1] : checksum[0];
      state_correction[client_state] <= started ? correction[1] : correction[0];
      state_reserved[client_state] <= started ? reserved[1] : reserved[0];
      if (started ? region_end_seen[1] : region_end_seen[0]) begin
        state_power[client_power] <= next_power_value;
      end else begin
        state_power[client_power] <= advanced;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
      class_read <= 1'b0;
      class_commit <= 1'b0;
    end else begin
      class_valid <= decode_valid;
      class_read <= decode_read;
      class_commit <= commit;
    end
  end

  // After a transmit reset the client sends idles, or zero blocks for OTN, until the first block
  // with a frame start or frame flag. Blocks read before it are blanked, and so are the 66-bit
  // blocks before the start in the block that holds it. OTN fill is blanked here as well.
  logic [1:0]   present;
  logic         waiting [2];
  logic         resumed;
  logic [3:0]   blank;

  assign present[0] = &usable[3:0];
  assign present[1] = &usable[7:4];
  assign resumed = decode_valid && (decode_kind == KIND_DATA) && (decode_otn ? decode_flag : decode_started);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset || !present[c]) begin
        waiting[c] <= 1'b1;
      end else if (resumed && (client == 1'(c))) begin
        waiting[c] <= 1'b0;
      end
    end
  end

  always_comb begin
    logic before_start;
    before_start = waiting[client];
    for (int i = 0; i < 4; i++) begin
      if (decode_control[i] && (decode_type[8*i +: 8] == 8'h78)) begin
        before_start = 1'b0;
      end
      if (decode_otn) begin
        blank[i] = (decode_kind == KIND_IDLE) || (waiting[client] && !decode_flag);
      end else begin
        blank[i] = before_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    class_kind <= decode_kind;
    class_client <= client;
    class_otn <= decode_otn;
    class_lane <= decode_lane;
    class_address <= decode_address;
    for (int i = 0; i < 4; i++) begin
      class_view[64*i +: 64] <= blank[i] ? 64'h0 : decode_view[64*i +: 64];
      class_control[i] <= decode_control[i] || (blank[i] && !decode_otn);
      class_type[8*i +: 8] <= (blank[i] && !decode_otn) ? 8'h1E : decode_type[8*i +: 8];
    end
    class_member <= member;
    class_new <= is_new;
    class_word <= word;
    class_open <= decode_open;
    class_end_frame <= decode_end_frame;
    class_finish <= cont_finish;
    class_finish_position <= finish_position;
    class_accept <= decode_continued && (accepted[0] != 4'd0);
    class_variant <= accepted[0][1] ? 2'd1 : (accepted[0][2] ? 2'd2 : (accepted[0][3] ? 2'd3 : 2'd0));
    class_checksum <= checksum[0];
    class_correction <= correction[0];
    class_reserved <= reserved[0];
    class_power_base <= power_base;
    class_power_bytes <= power_bytes;
    class_stamp_valid <= stamp_valid && commit;
    class_stamp_position <= stamp_position;
  end

endmodule
