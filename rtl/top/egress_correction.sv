module egress_correction (
  input  logic         clk,
  input  logic         reset,
  input  logic [63:0]  egress_time,
  input  logic         hold_valid,
  input  logic [1:0]   hold_kind,
  input  logic         hold_client,
  input  logic         hold_otn,
  input  logic [4:0]   hold_lane,
  input  logic [255:0] hold_view,
  input  logic [3:0]   hold_control,
  input  logic [31:0]  hold_type,
  input  logic [3:0]   hold_member,
  input  logic [3:0]   hold_new,
  input  logic [15:0]  hold_word,
  input  logic         hold_open,
  input  logic         hold_end_frame,
  input  logic         hold_finish,
  input  logic [4:0]   hold_finish_position,
  input  logic         hold_accept,
  input  logic [1:0]   hold_variant,
  input  logic [15:0]  hold_checksum,
  input  logic [63:0]  hold_correction,
  input  logic [31:0]  hold_reserved,
  input  logic [31:0]  hold_power,
  input  logic         next_client,
  input  logic         next_read,
  input  logic         next_finish,
  input  logic [4:0]   next_finish_position,
  input  logic         next_accept,
  input  logic [1:0]   next_variant,
  input  logic [15:0]  next_checksum,
  input  logic [63:0]  next_correction,
  input  logic [31:0]  next_reserved,
  output logic         value_valid,
  output logic [1:0]   value_kind,
  output logic         value_client,
  output logic         value_otn,
  output logic [4:0]   value_lane,
  output logic [255:0] value_view,
  output logic [3:0]   value_control,
  output logic [31:0]  value_type,
  output logic [3:0]   value_patch,
  output logic [7:0]   value_region_word,
  output logic [1:0]   value_variant,
  output logic         value_first,
  output logic         value_checksum_update,
  output logic [15:0]  value_checksum,
  output logic [63:0]  value_correction,
  output logic [15:0]  value_old_checksum,
  output logic [63:0]  value_old_correction,
  output logic [31:0]  value_old_reserved,
  output logic         value_fcs,
  output logic [5:0]   value_fcs_position,
  output logic [31:0]  value_power,
  output logic         value_fcs_split,
  output logic         a_corrected,
  output logic         b_corrected,
  output logic [15:0]  a_last_sequence,
  output logic [31:0]  a_last_egress,
  output logic [15:0]  b_last_sequence,
  output logic [31:0]  b_last_egress
);

  localparam logic [31:0] SECOND_PLUS_ONE = 32'd4_000_000_001;
  localparam logic [33:0] PLAIN_ONE = 34'd1;

  // first frame word of the 32-byte window that holds the checksum, correctionField and reserved field
  function automatic logic [3:0] region_word(input logic [1:0] variant);
    case (variant)
      2'd0:    region_word = 4'd1;
      2'd1:    region_word = 4'd2;
      default: region_word = 4'd5;
    endcase
  endfunction

  // frame word of the first byte written (correctionField for layer 2, checksum for UDP)
  function automatic logic [3:0] first_word(input logic [1:0] variant);
    case (variant)
      2'd0:    first_word = 4'd2;
      2'd1:    first_word = 4'd3;
      default: first_word = 4'd5;
    endcase
  endfunction

  // frame word and byte of sequenceId
  function automatic logic [3:0] sequence_word(input logic [1:0] variant);
    case (variant)
      2'd0:    sequence_word = 4'd5;
      2'd1:    sequence_word = 4'd6;
      default: sequence_word = 4'd9;
    endcase
  endfunction

  function automatic logic [2:0] sequence_byte(input logic [1:0] variant);
    sequence_byte = (variant == 2'd0 || variant == 2'd3) ? 3'd4 : 3'd0;
  endfunction

  // 32-bit add split at bit 16 with both upper sums formed at once, to keep the carry chains short
  function automatic logic [32:0] split_add(input logic [31:0] left, input logic [31:0] right, input logic carry);
    logic [16:0] low;
    logic [16:0] high;
    logic [16:0] high_plus_one;
    low = {1'b0, left[15:0]} + {1'b0, right[15:0]} + {16'd0, carry};
    high = {1'b0, left[31:16]} + {1'b0, right[31:16]};
    high_plus_one = {1'b0, left[31:16]} + {1'b0, right[31:16]} + 17'd1;
    split_add = {low[16] ? high_plus_one : high, low[15:0]};
  endfunction

  // the same for 34 bits, split at bit 17
  function automatic logic [33:0] wide_add(input logic [33:0] left, input logic [33:0] right);
    logic [17:0] low;
    logic [16:0] high;
    logic [16:0] high_plus_one;
    low = {1'b0, left[16:0]} + {1'b0, right[16:0]};
    high = left[33:17] + right[33:17];
    high_plus_one = left[33:17] + right[33:17] + 17'd1;
    wide_add = {low[17] ? high_plus_one : high, low[16:0]};
  endfunction

  // four operands to two, as carry-save
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c,
                                           input logic [33:0] d);
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;
    first_sum = a ^ b ^ c;
    first_carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    second_sum = first_sum ^ first_carry ^ d;
    second_carry = {(first_sum[32:0] & first_carry[32:0]) | (first_sum[32:0] & d[32:0])
                    | (first_carry[32:0] & d[32:0]), 1'b0};
    compress = {second_sum, second_carry};
  endfunction

  // ones' complement sum of two words, end-around carry by carry select
  function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, left} + {1'b0, right};
    plus_one = left + right + 16'd1;
    ones_add = plain[16] ? plus_one : plain[15:0];
  endfunction

  // three words to two, the carry out of bit 15 wrapping to bit 0
  function automatic logic [31:0] ones_compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    ones_compress = {sum, carry[14:0], carry[15]};
  endfunction

  localparam logic [1:0] KIND_DATA = 2'd0;

  // patch position of each 66-bit block
  logic         data;
  logic         next_usable;
  logic         end_accept;
  logic [3:0]   record_end;
  logic [3:0]   accept_of;
  logic [7:0]   variant_of;
  logic [3:0]   patch;
  logic [7:0]   relative_word;
  logic [3:0]   first_of;
  logic [3:0]   sequence_of;
  logic [3:0]   open_words;
  logic         own_record;
  logic [1:0]   variant;
  logic [15:0]  field_checksum;
  logic [63:0]  field_correction;
  logic [31:0]  field_reserved;
  logic [15:0]  sequence_id;
  logic [31:0]  egress;
  logic [32:0]  difference;
  logic [31:0]  wrapped_sum;
  logic [30:0]  wrapped_carry;
  logic [31:0]  difference_wrapped;
  logic [31:0]  residence;
  logic [15:0]  partial_sum;
  logic [31:0]  partial_pair;
  logic         fcs_own;
  logic         fcs_split;

  // a marker or idle slot may carry a look-ahead read, which is never patched
  assign data = hold_valid && (hold_kind == KIND_DATA) && !hold_otn;
  assign next_usable = next_read && (next_client == hold_client);
  assign end_accept = next_usable && next_accept && hold_end_frame;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] offset;
      record_end[i] = hold_new[i] || hold_open;
      accept_of[i] = record_end[i] ? end_accept : hold_accept;
      variant_of[2*i +: 2] = record_end[i] ? next_variant : hold_variant;
      offset = hold_word[4*i +: 4] - region_word(variant_of[2*i +: 2]);
      patch[i] = data && hold_member[i] && accept_of[i] && (hold_word[4*i +: 4] >= first_word(variant_of[2*i +: 2]))
                 && (offset < 4'd4);
      relative_word[2*i +: 2] = offset[1:0];
      first_of[i] = patch[i] && (hold_word[4*i +: 4] == first_word(variant_of[2*i +: 2]));
      sequence_of[i] = data && hold_member[i] && accept_of[i] && !hold_control[i]
                       && (hold_word[4*i +: 4] == sequence_word(variant_of[2*i +: 2]));
    end
  end

  // One frame at most has fields in a block. A frame that starts after a word of the open frame is
  // too young to have fields here. A start at the first position may follow an open frame whose end
  // was dropped, and then the new frame's record applies.
  assign open_words = hold_member & ~hold_new;
  assign own_record = !hold_open && hold_accept && (open_words != 4'd0);
  assign variant = own_record ? hold_variant : next_variant;
  assign field_checksum = own_record ? hold_checksum : next_checksum;
  assign field_correction = own_record ? hold_correction : next_correction;
  assign field_reserved = own_record ? hold_reserved : next_reserved;

  always_comb begin
    sequence_id = '0;
    for (int i = 0; i < 4; i++) begin
      if (sequence_of[i]) begin
        sequence_id = {hold_view[64*i+8*sequence_byte(variant_of[2*i +: 2]) +: 8],
                       hold_view[64*i+8*sequence_byte(variant_of[2*i +: 2])+8 +: 8]};
      end
    end
  end

  // residence in quarter ns, wrapped into the second, both candidates formed at once
  assign egress = egress_time[32*hold_client +: 32];
  assign difference = split_add(egress, ~field_reserved, 1'b1);
  assign wrapped_sum = egress ^ ~field_reserved ^ SECOND_PLUS_ONE;
  assign wrapped_carry = (egress[30:0] & ~field_reserved[30:0]) | (egress[30:0] & SECOND_PLUS_ONE[30:0])
                         | (~field_reserved[30:0] & SECOND_PLUS_ONE[30:0]);
  assign difference_wrapped = 32'(split_add(wrapped_sum, {wrapped_carry, 1'b0}, 1'b0));
  assign residence = difference[32] ? difference[31:0] : difference_wrapped;

  // Bits 45 to 14 of correctionField plus the residence, formed here beside the residence itself so
  // that the next stage has only the carry into the upper bits left. Both wrap cases are summed and
  // the sign of the difference picks one.
  logic [67:0]  plain_pair;
  logic [67:0]  wrapped_pair;
  logic [32:0]  plain_middle;
  logic [32:0]  wrapped_middle;

  assign plain_pair = compress({2'b00, field_correction[45:14]}, {2'b00, egress}, {2'b11, ~field_reserved}, PLAIN_ONE);
  assign wrapped_pair = compress({2'b00, field_correction[45:14]}, {2'b00, egress}, {2'b11, ~field_reserved},
                                 {2'b00, SECOND_PLUS_ONE});
  assign plain_middle = 33'(wide_add(plain_pair[67:34], plain_pair[33:0]));
  assign wrapped_middle = 33'(wide_add(wrapped_pair[67:34], wrapped_pair[33:0]));

  // old checksum less both old reserved words, as the old correctionField words cancel
  assign partial_pair = ones_compress(~field_checksum, ~field_reserved[31:16], ~field_reserved[15:0]);
  assign partial_sum = ones_add(partial_pair[31:16], partial_pair[15:0]);

  // FCS of a frame ending here, or the head of an FCS that ends early in the next block
  assign fcs_own = data && hold_finish && hold_accept;
  assign fcs_split = data && next_usable && next_finish && (next_finish_position < 5'd4) && next_accept && hold_end_frame;

  logic         stage_valid;
  logic [1:0]   stage_kind;
  logic         stage_client;
  logic         stage_otn;
  logic [4:0]   stage_lane;
  logic [255:0] stage_view;
  logic [3:0]   stage_control;
  logic [31:0]  stage_type;
  logic [3:0]   stage_patch;
  logic [7:0]   stage_region_word;
  logic [1:0]   stage_variant;
  logic         stage_first;
  logic         stage_sequence;
  logic [15:0]  stage_sequence_id;
  logic [15:0]  stage_checksum;
  logic [63:0]  stage_correction;
  logic [31:0]  stage_reserved;
  logic [31:0]  stage_residence;
  logic [32:0]  stage_middle;
  logic [15:0]  stage_partial;
  logic         stage_upper_ones;
  logic         stage_fcs;
  logic         stage_fcs_split;
  logic [5:0]   stage_fcs_position;
  logic [31:0]  stage_power;
  logic [31:0]  stage_egress;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_sequence <= 1'b0;
    end else begin
      stage_valid <= hold_valid;
      stage_first <= first_of != 4'd0;
      stage_sequence <= sequence_of != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= hold_kind;
    stage_client <= hold_client;
    stage_otn <= hold_otn;
    stage_lane <= hold_lane;
    stage_view <= hold_view;
    stage_control <= hold_control;
    stage_type <= hold_type;
    stage_patch <= patch;
    stage_region_word <= relative_word;
    stage_variant <= variant;
    stage_sequence_id <= sequence_id;
    stage_checksum <= field_checksum;
    stage_correction <= field_correction;
    stage_reserved <= field_reserved;
    stage_residence <= residence;
    stage_middle <= difference[32] ? plain_middle : wrapped_middle;
    stage_partial <= partial_sum;
    stage_upper_ones <= &field_correction[63:46];
    stage_fcs <= fcs_own || fcs_split;
    stage_fcs_split <= fcs_split;
    stage_fcs_position <= fcs_split ? 6'd28 + {1'b0, next_finish_position} : {1'b0, hold_finish_position} - 6'd4;
    stage_power <= hold_power;
    stage_egress <= egress_time[32*hold_client +: 32];
  end

  // correctionField gains the residence times 2^14
  logic [17:0]  upper_plus_one;
  logic [32:0]  middle;
  logic         wrap;
  logic [63:0]  new_correction;
  logic [31:0]  sum_pair;
  logic [31:0]  less_pair;
  logic [15:0]  sum;
  logic [15:0]  sum_less_one;
  logic [15:0]  checksum_plain;
  logic [15:0]  checksum_wrapped;
  logic [15:0]  new_checksum;
  logic         checksum_update;

  assign upper_plus_one = stage_correction[63:46] + 18'd1;
  assign middle = stage_middle;
  assign wrap = middle[32] && stage_upper_ones;
  assign new_correction = {middle[32] ? upper_plus_one : stage_correction[63:46], middle[31:0], stage_correction[13:0]};

  // the new correctionField words sum to the old ones plus the added words, less the carry lost
  // out of bit 63, so the checksum does not wait for the 64-bit add
  always_comb begin
    logic [31:0] first_pair;
    first_pair = ones_compress(stage_partial, {stage_residence[1:0], 14'd0}, stage_residence[17:2]);
    sum_pair = ones_compress(first_pair[31:16], first_pair[15:0], {2'b00, stage_residence[31:18]});
    less_pair = ones_compress(sum_pair[31:16], sum_pair[15:0], 16'hFFFE);
  end

  assign sum = ones_add(sum_pair[31:16], sum_pair[15:0]);
  assign sum_less_one = ones_add(less_pair[31:16], less_pair[15:0]);
  // a sum of 0xFFFF gives 0, which UDP sends as 0xFFFF
  assign checksum_plain = (sum == 16'hFFFF) ? 16'hFFFF : ~sum;
  assign checksum_wrapped = (sum_less_one == 16'hFFFF) ? 16'hFFFF : ~sum_less_one;
  assign new_checksum = wrap ? checksum_wrapped : checksum_plain;
  assign checksum_update = stage_variant[1] && (stage_checksum != 16'd0);

  // values kept for the second block of the window
  logic [63:0]  kept_correction [2];
  logic [15:0]  kept_checksum [2];
  logic         kept_update [2];

  always_ff @(posedge clk) begin
    if (stage_first) begin
      kept_correction[stage_client] <= new_correction;
      kept_checksum[stage_client] <= new_checksum;
      kept_update[stage_client] <= checksum_update;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_fcs <= 1'b0;
      value_fcs_split <= 1'b0;
    end else begin
      value_valid <= stage_valid;
      value_first <= stage_first;
      value_fcs <= stage_fcs;
      value_fcs_split <= stage_fcs_split;
    end
  end

  always_ff @(posedge clk) begin
    value_kind <= stage_kind;
    value_client <= stage_client;
    value_otn <= stage_otn;
    value_lane <= stage_lane;
    value_view <= stage_view;
    value_control <= stage_control;
    value_type <= stage_type;
    value_patch <= stage_patch;
    value_region_word <= stage_region_word;
    value_variant <= stage_variant;
    value_checksum_update <= stage_first ? checksum_update : kept_update[stage_client];
    value_checksum <= stage_first ? new_checksum : kept_checksum[stage_client];
    value_correction <= stage_first ? new_correction : kept_correction[stage_client];
    value_old_checksum <= stage_checksum;
    value_old_correction <= stage_correction;
    value_old_reserved <= stage_reserved;
    value_fcs_position <= stage_fcs_position;
    value_power <= stage_power;
  end

  // message events
  always_ff @(posedge clk) begin
    if (reset) begin
      a_corrected <= 1'b0;
      b_corrected <= 1'b0;
      a_last_sequence <= '0;
      b_last_sequence <= '0;
      a_last_egress <= '0;
      b_last_egress <= '0;
    end else begin
      a_corrected <= stage_first && !stage_client;
      b_corrected <= stage_first && stage_client;
      if (stage_first && !stage_client) begin
        a_last_egress <= stage_egress;
      end
      if (stage_first && stage_client) begin
        b_last_egress <= stage_egress;
      end
      if (stage_sequence && !stage_client) begin
        a_last_sequence <= stage_sequence_id;
      end
      if (stage_sequence && stage_client) begin
        b_last_sequence <= stage_sequence_id;
      end
    end
  end

endmodule
