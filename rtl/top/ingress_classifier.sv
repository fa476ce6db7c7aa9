module ingress_classifier (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_a,
  input  logic        clear_b,
  input  logic        in_valid,
  input  logic        in_client,
  input  logic        in_candidate,
  input  logic [7:0]  in_kind,
  input  logic [11:0] in_term_bytes,
  input  logic [83:0] in_facts,
  output logic [3:0]  stamp_select,
  output logic [7:0]  ann_reserved,
  output logic [7:0]  ann_checksum,
  output logic [3:0]  ann_confirm,
  output logic [3:0]  ann_term,
  output logic [3:0]  ann_end,
  output logic [11:0] ann_term_bytes,
  output logic [11:0] ann_block_index,
  output logic        group_push,
  output logic        group_pop,
  output logic        group_positive,
  output logic        group_inside,
  output logic [1:0]  group_layout
);

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_TERM = 2'd3;

  localparam logic [2:0] LAYOUT_NONE = 3'd0;
  localparam logic [2:0] LAYOUT_VLAN = 3'd1;
  localparam logic [2:0] LAYOUT_L2 = 3'd2;
  localparam logic [2:0] LAYOUT_L2_VLAN = 3'd3;
  localparam logic [2:0] LAYOUT_IP = 3'd4;
  localparam logic [2:0] LAYOUT_IP_VLAN = 3'd5;

  localparam logic [1:0] FIELD_NONE = 2'd0;
  localparam logic [1:0] FIELD_WHOLE = 2'd1;
  localparam logic [1:0] FIELD_FIRST = 2'd2;
  localparam logic [1:0] FIELD_SECOND = 2'd3;

  localparam logic [1:0] CHECKSUM_AT_0 = 2'd1;
  localparam logic [1:0] CHECKSUM_AT_4 = 2'd2;

  function automatic logic [4:0] header_check(input logic [2:0] layout, input logic [3:0] index, input logic [20:0] f);
    logic       pass;
    logic       decide;
    logic [2:0] following;
    pass = 1'b1;
    decide = 1'b0;
    following = layout;
    case (index)
      4'd1: begin
        if (f[0]) begin
          following = LAYOUT_VLAN;
        end else if (f[1]) begin
          following = LAYOUT_L2;
          pass = f[5] & f[6];
        end else if (f[2]) begin
          following = LAYOUT_IP;
          pass = f[11];
        end else begin
          pass = 1'b0;
        end
      end
      4'd2: begin
        if (layout == LAYOUT_L2) begin
          pass = f[9];
          decide = 1'b1;
        end else if (layout == LAYOUT_VLAN) begin
          if (f[3]) begin
            following = LAYOUT_L2_VLAN;
            pass = f[7] & f[8] & f[10];
            decide = 1'b1;
          end else if (f[4]) begin
            following = LAYOUT_IP_VLAN;
            pass = f[12] & f[14];
          end else begin
            pass = 1'b0;
          end
        end else if (layout == LAYOUT_IP) begin
          pass = f[13] & f[15] & f[17];
        end
      end
      4'd3: begin
        if (layout == LAYOUT_IP_VLAN) begin
          pass = f[16] & f[18];
        end
      end
      4'd4: begin
        if (layout == LAYOUT_IP) begin
          pass = f[19];
        end
      end
      4'd5: begin
        if (layout == LAYOUT_IP) begin
          pass = f[7] & f[8] & f[10];
          decide = 1'b1;
        end else if (layout == LAYOUT_IP_VLAN) begin
          pass = f[20] & f[5] & f[6];
        end
      end
      4'd6: begin
        if (layout == LAYOUT_IP_VLAN) begin
          pass = f[9];
          decide = 1'b1;
        end
      end
      default: begin
        pass = 1'b1;
      end
    endcase
    return {pass, decide, following};
  endfunction

  // stage b: frame block index and header layout of every block. The layout depends only on
  // the frame's own bytes, so it is followed here and stage c checks every block in parallel.

  logic [1:0] client_a_clear;
  logic       position_in_frame [2];
  logic [3:0] position_index [2];
  logic       position_beyond [2];
  logic       position_after_start [2];
  logic [2:0] position_layout [2];

  logic       walk_in_frame;
  logic [3:0] walk_index;
  logic       walk_beyond;
  logic       walk_after_start;
  logic [2:0] walk_header;
  logic [4:0] walk_check;
  logic [3:0] walk_at;
  logic [11:0] block_layout;
  logic [19:0] block_check;
  logic [3:0] block_in_frame;
  logic [15:0] block_index;
  logic [3:0] block_beyond;

  assign client_a_clear = {clear_b, clear_a};

  always_comb begin
    walk_in_frame = position_in_frame[in_client];
    walk_index = position_index[in_client];
    walk_beyond = position_beyond[in_client];
    walk_after_start = position_after_start[in_client];
    walk_header = position_layout[in_client];
    walk_check = '0;
    block_check = '0;
    walk_at = '0;
    block_layout = '0;
    stamp_select = '0;
    block_in_frame = '0;
    block_index = '0;
    block_beyond = '0;
    for (int i = 0; i < 4; i++) begin
      block_index[4*i +: 4] = walk_index;
      block_beyond[i] = walk_beyond;
      block_layout[3*i +: 3] = walk_header;
      walk_at = walk_beyond ? 4'd15 : walk_index;
      walk_check = header_check(walk_header, walk_at, in_facts[21*i +: 21]);
      block_check[5*i +: 5] = walk_check;
      case (in_kind[2*i +: 2])
        KIND_START: begin
          walk_in_frame = 1'b1;
          walk_index = 4'd0;
          walk_beyond = 1'b0;
          walk_header = LAYOUT_NONE;
        end
        KIND_DATA: begin
          block_in_frame[i] = walk_in_frame;
          if (walk_in_frame) begin
            walk_header = walk_check[2:0];
            if (walk_after_start) begin
              stamp_select = 4'd1 << i;
            end
            walk_index = walk_index + 4'd1;
            walk_beyond = walk_beyond | (walk_index == 4'd0);
          end
        end
        KIND_TERM: begin
          block_in_frame[i] = walk_in_frame;
          walk_in_frame = 1'b0;
        end
        default: begin
          block_in_frame[i] = walk_in_frame;
          walk_in_frame = 1'b0;
        end
      endcase
      walk_after_start = (in_kind[2*i +: 2] == KIND_START);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_a_clear[c]) begin
        position_in_frame[c] <= 1'b0;
        position_index[c] <= '0;
        position_beyond[c] <= 1'b0;
        position_after_start[c] <= 1'b0;
        position_layout[c] <= LAYOUT_NONE;
      end else if (in_valid & (in_client == c[0])) begin
        position_in_frame[c] <= walk_in_frame;
        position_index[c] <= walk_index;
        position_beyond[c] <= walk_beyond;
        position_after_start[c] <= walk_after_start;
        position_layout[c] <= walk_header;
      end
    end
  end

  logic        stage_valid;
  logic        stage_client;
  logic        stage_candidate;
  logic [7:0]  stage_kind;
  logic [11:0] stage_term_bytes;
  logic [3:0]  stage_in_frame;
  logic [15:0] stage_index;
  logic [3:0]  stage_beyond;
  logic [11:0] stage_layout;
  logic [19:0] stage_check;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid & ~client_a_clear[in_client];
    end
  end

  always_ff @(posedge clk) begin
    stage_client <= in_client;
    stage_candidate <= in_candidate;
    stage_kind <= in_kind;
    stage_term_bytes <= in_term_bytes;
    stage_in_frame <= block_in_frame;
    stage_index <= block_index;
    stage_beyond <= block_beyond;
    stage_layout <= block_layout;
    stage_check <= block_check;
  end

  // stage c: header checks and fifo events in block order

  logic       frame_candidate [2];
  logic       frame_pending [2];
  logic       frame_positive [2];

  logic       walk_candidate;
  logic [2:0] walk_layout;
  logic       walk_pending;
  logic       walk_positive;
  logic       check_pass;
  logic       check_decide;
  logic [2:0] check_layout;
  logic [3:0] at;
  logic [2:0]  bytes;
  logic        pop_event;
  logic        pop_positive;

  logic [7:0]  next_reserved;
  logic [7:0]  next_checksum;
  logic [3:0]  next_confirm;
  logic [3:0]  next_term;
  logic [3:0]  next_end;
  logic        next_push;
  logic        next_pop;
  logic        next_positive;
  logic        next_inside;
  logic [1:0]  next_layout;

  always_comb begin
    walk_candidate = frame_candidate[stage_client];
    walk_layout = LAYOUT_NONE;
    walk_pending = frame_pending[stage_client];
    walk_positive = frame_positive[stage_client];
    next_reserved = '0;
    next_checksum = '0;
    next_confirm = '0;
    next_term = '0;
    next_end = '0;
    next_push = 1'b0;
    next_pop = 1'b0;
    next_positive = 1'b0;
    next_inside = 1'b0;
    next_layout = 2'd0;
    check_pass = 1'b1;
    check_decide = 1'b0;
    check_layout = LAYOUT_NONE;
    for (int i = 0; i < 4; i++) begin
      at = stage_beyond[i] ? 4'd15 : stage_index[4*i +: 4];
      walk_layout = stage_layout[3*i +: 3];
      bytes = stage_term_bytes[3*i +: 3];
      pop_event = 1'b0;
      pop_positive = 1'b0;

      if (stage_kind[2*i +: 2] == KIND_START) begin
        pop_event = walk_pending;
        walk_candidate = stage_candidate;
        walk_pending = 1'b0;
        walk_positive = 1'b0;
      end else if (stage_in_frame[i] & (stage_kind[2*i +: 2] == KIND_DATA)) begin
        if ((at == 4'd0) & walk_candidate) begin
          next_push = 1'b1;
          walk_pending = 1'b1;
        end
        {check_pass, check_decide, check_layout} = stage_check[5*i +: 5];
        if (walk_candidate) begin
          walk_layout = check_layout;
          if (~check_pass) begin
            walk_candidate = 1'b0;
            pop_event = walk_pending;
            walk_pending = 1'b0;
          end else if (check_decide) begin
            walk_positive = 1'b1;
            pop_event = walk_pending;
            pop_positive = 1'b1;
            walk_pending = 1'b0;
          end
        end
        if (walk_candidate) begin
          case ({walk_layout, at})
            {LAYOUT_L2, 4'd3}: next_reserved[2*i +: 2] = FIELD_FIRST;
            {LAYOUT_L2, 4'd4}: next_reserved[2*i +: 2] = FIELD_SECOND;
            {LAYOUT_L2_VLAN, 4'd4}: next_reserved[2*i +: 2] = FIELD_WHOLE;
            {LAYOUT_IP, 4'd7}: next_reserved[2*i +: 2] = FIELD_WHOLE;
            {LAYOUT_IP_VLAN, 4'd7}: next_reserved[2*i +: 2] = FIELD_FIRST;
            {LAYOUT_IP_VLAN, 4'd8}: next_reserved[2*i +: 2] = FIELD_SECOND;
            {LAYOUT_IP, 4'd5}: next_checksum[2*i +: 2] = CHECKSUM_AT_0;
            {LAYOUT_IP_VLAN, 4'd5}: next_checksum[2*i +: 2] = CHECKSUM_AT_4;
            default: next_reserved[2*i +: 2] = FIELD_NONE;
          endcase
          case ({walk_layout, at})
            {LAYOUT_L2, 4'd4}, {LAYOUT_L2_VLAN, 4'd5}, {LAYOUT_IP, 4'd8}, {LAYOUT_IP_VLAN, 4'd8}: next_confirm[i] = walk_positive;
            default: next_confirm[i] = 1'b0;
          endcase
          if ((next_reserved[2*i +: 2] != FIELD_NONE) | (next_checksum[2*i +: 2] != 2'd0) | next_confirm[i]) begin
            next_layout = walk_layout[1:0] - 2'd2;
          end
        end
      end else if (stage_in_frame[i] & (stage_kind[2*i +: 2] == KIND_TERM)) begin
        next_term[i] = 1'b1;
        next_end[i] = 1'b1;
        // the terminate block carries its data bytes one position up, after the type byte
        if (walk_candidate & walk_positive) begin
          case ({walk_layout, at})
            {LAYOUT_L2, 4'd4}: begin
              next_reserved[2*i +: 2] = (bytes >= 3'd2) ? FIELD_SECOND : FIELD_NONE;
              next_confirm[i] = (bytes >= 3'd6);
            end
            {LAYOUT_IP_VLAN, 4'd8}: begin
              next_reserved[2*i +: 2] = (bytes >= 3'd2) ? FIELD_SECOND : FIELD_NONE;
              next_confirm[i] = (bytes >= 3'd6);
            end
            {LAYOUT_L2_VLAN, 4'd5}, {LAYOUT_IP, 4'd8}: begin
              next_confirm[i] = (bytes >= 3'd2);
            end
            default: next_confirm[i] = 1'b0;
          endcase
          if ((next_reserved[2*i +: 2] != FIELD_NONE) | next_confirm[i]) begin
            next_layout = walk_layout[1:0] - 2'd2;
          end
        end
        pop_event = walk_pending;
        walk_pending = 1'b0;
        walk_candidate = 1'b0;
      end else if (stage_in_frame[i]) begin
        next_end[i] = 1'b1;
        pop_event = walk_pending;
        walk_pending = 1'b0;
        walk_candidate = 1'b0;
      end

      // a frame pushed and popped inside one group never reaches the fifo
      if (pop_event) begin
        if (next_push) begin
          next_push = 1'b0;
          next_inside = pop_positive;
        end else begin
          next_pop = 1'b1;
        end
        next_positive = next_positive | pop_positive;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_a_clear[c]) begin
        frame_candidate[c] <= 1'b0;
        frame_pending[c] <= 1'b0;
        frame_positive[c] <= 1'b0;
      end else if (stage_valid & (stage_client == c[0])) begin
        frame_candidate[c] <= walk_candidate;
        frame_pending[c] <= walk_pending;
        frame_positive[c] <= walk_positive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_push <= 1'b0;
      group_pop <= 1'b0;
    end else begin
      group_push <= stage_valid & ~client_a_clear[stage_client] & next_push;
      group_pop <= stage_valid & ~client_a_clear[stage_client] & next_pop;
    end
  end

  always_ff @(posedge clk) begin
    ann_reserved <= next_reserved;
    ann_checksum <= next_checksum;
    ann_confirm <= next_confirm;
    ann_term <= next_term;
    ann_end <= next_end;
    ann_term_bytes <= stage_term_bytes;
    for (int i = 0; i < 4; i++) begin
      ann_block_index[3*i +: 3] <= stage_index[4*i +: 3];
    end
    group_positive <= next_positive;
    group_inside <= next_inside;
    group_layout <= next_layout;
  end

endmodule
