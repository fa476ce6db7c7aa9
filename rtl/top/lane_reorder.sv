module lane_reorder #(
  parameter logic CLIENT_SLOT = 1'b0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          slot,
  input  logic          cfg_otn,
  input  logic [19:0]   head_valid,
  input  logic [19:0]   head_more,
  input  logic [1319:0] head_data,
  input  logic [19:0]   head_marker,
  input  logic [359:0]  head_stamp,
  input  logic [219:0]  head_position,
  input  logic [19:0]   lane_locked,
  input  logic [99:0]   lane_id,
  output logic [19:0]   pop,
  output logic          group_valid,
  output logic [263:0]  group_data,
  output logic          group_frame,
  output logic [71:0]   group_stamp,
  input  logic          group_take,
  output logic          aligned,
  output logic          align_lost
);

  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_ALIGN = 2'd1;
  localparam logic [1:0] STATE_LOCATE = 2'd2;
  localparam logic [1:0] STATE_RUN = 2'd3;

  localparam logic [10:0] LANE_CYCLE_LAST = 11'd2039;
  localparam logic [10:0] FRAME_WORDS = 11'd102;

  // A lane waits at its marker for at most the lane skew (180 ns) plus refill time. Past that,
  // some lanes had already passed this marker row when alignment began, so the row is dropped.
  localparam logic [7:0] MARKER_WAIT = 8'd240;

  // a is ahead of b on the 2,040-word lane cycle by less than half a cycle. The wrapped case
  // (a - b + 2040 from 1 to 1019) is tested as a range of the plain difference, below -1020
  // (4096 - 1020 = 3076 in twelve bits), so that only one subtraction lies in the path.
  function automatic logic circular_ahead(input logic [10:0] a, input logic [10:0] b);
    logic [11:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[11]) begin
      return difference < 12'd3076;
    end
    return (difference != 12'd0) && (difference < 12'd1020);
  endfunction

  // local copies of the protocol and the lane numbers, which stay fixed while any lane is
  // locked, keep the wires from the control unit and the partitions out of the read plan
  logic        otn;
  logic [99:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // The read plan takes its protocol from a copy of its own, the lane judgement (ready and pop
  // of the twenty lanes) from another, so that each copy is placed among its own loads. keep on
  // each copy's own process stops synthesis from merging the equal copies.
  (* keep *)
  always_ff @(posedge clk) begin
    otn <= cfg_otn;
  end

  logic otn_judge;

  (* keep *)
  always_ff @(posedge clk) begin
    otn_judge <= cfg_otn;
  end

  // the group's stamp and frame tag take the protocol from a copy of their own
  logic otn_stamp;

  (* keep *)
  always_ff @(posedge clk) begin
    otn_stamp <= cfg_otn;
  end

  // The output register's 264 data bits are written by protocol, so the mode fans out to every
  // one of them. One copy of the mode register for each eighth of the output keeps that net
  // short.
  logic [7:0] otn_output;

  for (genvar q = 0; q < 8; q++) begin : g_otn_output
    (* keep *)
    always_ff @(posedge clk) begin
      otn_output[q] <= cfg_otn;
    end
  end

  logic [1:0]  state;
  logic        own_slot;
  logic        all_locked;
  logic        lost;
  logic        run_entry;

  // a register of the complement of slot equals slot, because slot toggles every cycle from reset
  logic slot_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_now <= 1'b0;
    end else begin
      slot_now <= ~slot;
    end
  end

  assign own_slot = (slot_now == CLIENT_SLOT);
  assign all_locked = &lane_locked;
  assign aligned = (state == STATE_RUN);

  // alignment: each head is judged in one cycle and the judgement registered, and the pop
  // follows in the next cycle. A lane therefore waits two cycles after each of its pops, and the
  // head that was judged is still the one popped.

  logic [19:0] pop_next;
  logic [19:0] pop_previous;
  logic [19:0] ready_held;
  logic [19:0] pop_following;
  logic [19:0] ready_following;
  logic [19:0] judged_valid;
  logic [19:0] judged_marker;
  logic [19:0] behind;
  logic [19:0] level;
  logic [10:0] target;
  logic        target_valid;
  logic        target_moved;
  logic        target_moved_previous;
  logic        target_settled;
  logic [4:0]  scan_index;
  logic [10:0] scan_position;
  logic        scan_valid;
  logic        all_ready;
  logic [7:0]  marker_wait;
  logic        marker_timeout;
  logic        release_even;
  logic        release_odd;

  for (genvar p = 0; p < 20; p++) begin : g_lane
    always_ff @(posedge clk) begin
      behind[p] <= target_valid & circular_ahead(target, head_position[11*p +: 11]);
      level[p] <= target_valid & (head_position[11*p +: 11] == target);
    end
  end

  always_ff @(posedge clk) begin
    judged_valid <= head_valid;
    judged_marker <= head_marker;
  end

  always_comb begin
    case (state)
      STATE_WAIT: pop_following = judged_valid & ~pop & ~pop_previous;
      STATE_ALIGN: pop_following = judged_valid & ~pop & ~pop_previous & (otn_judge ? behind : (~judged_marker | {20{marker_timeout}}));
      default: pop_following = '0;
    endcase
    ready_following = judged_valid & ~pop & ~pop_previous & (otn_judge ? level : judged_marker);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_previous <= '0;
    end else begin
      pop_previous <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (state == STATE_RUN)) begin
      ready_held <= '0;
    end else begin
      ready_held <= ready_following;
    end
  end

  assign all_ready = (state == STATE_ALIGN) & all_locked & (&ready_held);
  assign marker_timeout = (marker_wait == MARKER_WAIT);

  always_ff @(posedge clk) begin
    if (reset | (state != STATE_ALIGN) | otn | ~(|ready_held) | marker_timeout) begin
      marker_wait <= '0;
    end else begin
      marker_wait <= marker_wait + 8'd1;
    end
  end
  assign target_settled = ~target_moved & ~target_moved_previous;
  assign release_even = all_ready & (~otn | (target_valid & target_settled & ~target[0]));
  assign release_odd = all_ready & otn & target_valid & target_settled & target[0];

  // the target is the most advanced head position; lanes behind it are popped forward
  always_ff @(posedge clk) begin
    if (reset | (state != STATE_ALIGN)) begin
      scan_index <= '0;
      scan_valid <= 1'b0;
      target_valid <= 1'b0;
      target_moved <= 1'b0;
      target_moved_previous <= 1'b0;
    end else begin
      target_moved_previous <= target_moved;
      scan_index <= (scan_index == 5'd19) ? 5'd0 : scan_index + 5'd1;
      scan_valid <= otn & head_valid[scan_index];
      if (scan_valid & (~target_valid | circular_ahead(scan_position, target))) begin
        target_valid <= 1'b1;
        target_moved <= 1'b1;
      end else if (release_odd) begin
        target_moved <= 1'b1;
      end else begin
        target_moved <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_position <= head_position[11*scan_index +: 11];
    if (scan_valid & (~target_valid | circular_ahead(scan_position, target))) begin
      target <= scan_position;
    end else if (release_odd) begin
      target <= (target == LANE_CYCLE_LAST) ? 11'd0 : target + 11'd1;
    end
  end

  // locate: frame of the lane cycle and chunk row within the frame of the common position

  logic [10:0] remainder;
  logic [4:0]  frame_count;

  always_ff @(posedge clk) begin
    if (state == STATE_ALIGN) begin
      remainder <= target;
      frame_count <= '0;
    end else if ((state == STATE_LOCATE) & (remainder >= FRAME_WORDS)) begin
      remainder <= remainder - FRAME_WORDS;
      frame_count <= frame_count + 5'd1;
    end
  end

  assign run_entry = ((state == STATE_ALIGN) & release_even & ~otn) | ((state == STATE_LOCATE) & (remainder < FRAME_WORDS));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (all_locked) begin
            state <= STATE_ALIGN;
          end
        end
        STATE_ALIGN: begin
          if (~all_locked) begin
            state <= STATE_WAIT;
          end else if (release_even) begin
            state <= otn ? STATE_LOCATE : STATE_RUN;
          end
        end
        STATE_LOCATE: begin
          if (~all_locked) begin
            state <= STATE_WAIT;
          end else if (run_entry) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (lost) begin
            state <= STATE_WAIT;
          end
        end
      endcase
    end
  end

  // read plan: two lanes per pop, the first pair of a group in own slots and the second in the other slots

  logic [4:0]  lane_first;
  logic        kind;
  logic        tag;
  logic [3:0]  pair;
  logic [3:0]  group_in_row;
  logic [5:0]  row;
  logic [4:0]  rotation;
  logic        primed;
  logic [19:0] select_first;
  logic [19:0] select_second;

  logic [4:0]  following_first;
  logic [4:0]  following_second;
  logic        following_kind;
  logic        following_tag;
  logic [3:0]  following_pair;
  logic [3:0]  following_group;
  logic [5:0]  following_row;
  logic [4:0]  following_rotation;
  logic [4:0]  plan_first;
  logic [4:0]  plan_second;
  logic [19:0] match_first;
  logic [19:0] match_second;
  logic [19:0] available;
  logic        phase_ok;
  logic        go;

  function automatic logic [4:0] lane_add(input logic [4:0] lane, input logic [4:0] step);
    logic [5:0] sum;
    sum = {1'b0, lane} + {1'b0, step};
    return (sum >= 6'd20) ? 5'(sum - 6'd20) : sum[4:0];
  endfunction

  always_comb begin
    following_pair = pair;
    following_group = group_in_row;
    following_row = row;
    following_rotation = rotation;
    following_first = lane_first;
    following_kind = ~kind;
    if (~otn) begin
      following_pair = (pair == 4'd9) ? 4'd0 : pair + 4'd1;
      following_first = {following_pair, 1'b0};
      following_tag = (following_pair == 4'd0);
    end else begin
      // chunk c of a frame is on logical lane (r + c) mod 20, and r advances by one each frame
      if (kind) begin
        if (group_in_row != 4'd9) begin
          following_group = group_in_row + 4'd1;
          following_first = lane_add(lane_first, 5'd2);
        end else if (row != 6'd50) begin
          following_group = 4'd0;
          following_row = row + 6'd1;
          following_first = lane_add(lane_first, 5'd2);
        end else begin
          following_group = 4'd0;
          following_row = 6'd0;
          following_rotation = lane_add(rotation, 5'd1);
          following_first = lane_add(rotation, 5'd1);
        end
      end
      following_tag = (following_row == 6'd0) & (following_group == 4'd0);
    end
    following_second = lane_add(following_first, 5'd1);
  end

  assign plan_first = primed ? following_first : lane_first;
  assign plan_second = primed ? following_second : lane_add(lane_first, 5'd1);

  for (genvar p = 0; p < 20; p++) begin : g_match
    assign match_first[p] = (lane_number[5*p +: 5] == plan_first);
    assign match_second[p] = (lane_number[5*p +: 5] == plan_second);
  end

  // pop register
  // The heads seen here are one cycle old when the registered pop reaches the partition, so a
  // lane with a pop in flight is taken again only when it shows a second entry (head_more).
  // The decision is made one cycle ahead, so the first pair of a group still pops in own slots.
  // An alignment pop decided in the cycle of the release is dropped, because it would take a
  // head that the read plan expects.
  assign available = head_valid & (head_more | ~pop);
  assign phase_ok = kind ? own_slot : ~own_slot;
  assign go = (state == STATE_RUN) & primed & phase_ok & (|(select_first & available)) & (|(select_second & available));
  assign pop_next = (state == STATE_RUN) ? ((select_first | select_second) & {20{go}}) : (pop_following & ~{20{run_entry}});

  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= '0;
    end else begin
      pop <= pop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run_entry) begin
      primed <= 1'b0;
      kind <= 1'b0;
      pair <= '0;
      group_in_row <= '0;
      if (otn) begin
        lane_first <= frame_count;
        rotation <= frame_count;
        row <= remainder[6:1];
        tag <= (remainder[6:1] == 6'd0);
      end else begin
        lane_first <= '0;
        rotation <= '0;
        row <= '0;
        tag <= 1'b1;
      end
    end else if ((state == STATE_RUN) & ~primed) begin
      primed <= 1'b1;
      select_first <= match_first;
      select_second <= match_second;
    end else if (go) begin
      select_first <= match_first;
      select_second <= match_second;
      lane_first <= following_first;
      kind <= following_kind;
      tag <= following_tag;
      pair <= following_pair;
      group_in_row <= following_group;
      row <= following_row;
      rotation <= following_rotation;
    end
  end

  // selection: lane fields are data [65:0], stamp [83:66], marker [84]

  logic [1699:0] lane_fields;
  logic [84:0]   selected_first;
  logic [84:0]   selected_second;
  logic [19:0]   popped_first;
  logic [19:0]   popped_second;
  logic          issue_valid;
  logic          issue_kind;
  logic          issue_tag;
  logic          first_valid;
  logic          first_kind;
  logic          first_tag;
  logic          second_valid;
  logic          second_kind;
  logic          second_tag;

  for (genvar p = 0; p < 20; p++) begin : g_fields
    assign lane_fields[85*p +: 85] = {head_marker[p], head_stamp[18*p +: 18], head_data[66*p +: 66]};
  end

  // the heads show the popped entries in the cycle of the registered pop
  always_ff @(posedge clk) begin
    popped_first <= select_first;
    popped_second <= select_second;
  end

  reorder_select #(.WIDTH(85)) u_select_first (
    .clk      (clk),
    .advance  (first_valid),
    .select   (popped_first),
    .heads    (lane_fields),
    .selected (selected_first)
  );

  reorder_select #(.WIDTH(85)) u_select_second (
    .clk      (clk),
    .advance  (first_valid),
    .select   (popped_second),
    .heads    (lane_fields),
    .selected (selected_second)
  );

  always_ff @(posedge clk) begin
    if (reset | lost | (state != STATE_RUN)) begin
      issue_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      issue_valid <= go;
      first_valid <= issue_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      issue_kind <= kind;
      issue_tag <= tag;
    end
    if (issue_valid) begin
      first_kind <= issue_kind;
      first_tag <= issue_tag;
    end
    if (first_valid) begin
      second_kind <= first_kind;
      second_tag <= first_tag;
    end
  end

  // output: an Ethernet marker row must be markers on all 20 lanes and is dropped

  logic row_marker;
  logic marker_now;
  logic marker_mismatch;
  logic write_group;

  assign marker_now = second_tag ? selected_first[84] : row_marker;
  assign marker_mismatch = ~otn & second_valid & ((selected_first[84] != marker_now) | (selected_second[84] != marker_now));
  assign write_group = second_valid & (otn | ~marker_now);

  always_ff @(posedge clk) begin
    if (second_valid) begin
      row_marker <= marker_now;
    end
  end

  assign lost = (state == STATE_RUN) & (~all_locked | marker_mismatch | (primed & ((select_first == 20'd0) | (select_second == 20'd0))));

  always_ff @(posedge clk) begin
    if (reset) begin
      align_lost <= 1'b0;
    end else begin
      align_lost <= lost;
    end
  end

  // The take from the ingress is registered before it clears the group, so the round trip to
  // the centre of the die ends in a flip-flop. Because the ingress takes only in every other
  // cycle, the late clear never lets a group be taken twice. A take in the cycle that writes the
  // next group must not clear that group.
  logic take_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_seen <= 1'b0;
    end else begin
      take_seen <= group_take & ~(write_group & second_kind);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | lost | (state != STATE_RUN)) begin
      group_valid <= 1'b0;
    end else if (write_group & second_kind) begin
      group_valid <= 1'b1;
    end else if (take_seen) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_group) begin
      if (otn_stamp) begin
        if (second_kind) begin
          group_frame <= second_tag;
        end
      end else begin
        if (second_kind) begin
          group_stamp[71:36] <= {selected_second[83:66], selected_first[83:66]};
        end else begin
          group_stamp[35:0] <= {selected_second[83:66], selected_first[83:66]};
        end
      end
    end
  end

  // Each eighth of the output register takes its protocol from its own copy of the mode.
  // OTN: the 64 data bits of the first and second lane go to the lower 64 bits of each 128-bit
  // half for the first group of a pair and to the upper 64 bits for the second. Ethernet: the two
  // 66-bit blocks go to the lower 132 bits for the first group and to the upper 132 for the second.
  logic [263:0] otn_group;
  logic [263:0] ethernet_group;
  logic [263:0] otn_write;
  logic [263:0] ethernet_write;

  always_comb begin
    otn_group = '0;
    ethernet_group = '0;
    otn_write = '0;
    ethernet_write = '0;
    if (second_kind) begin
      otn_group[127:64] = selected_first[65:2];
      otn_group[255:192] = selected_second[65:2];
      otn_write[127:64] = '1;
      otn_write[255:192] = '1;
      ethernet_group[263:132] = {selected_second[65:0], selected_first[65:0]};
      ethernet_write[263:132] = '1;
    end else begin
      otn_group[63:0] = selected_first[65:2];
      otn_group[191:128] = selected_second[65:2];
      otn_write[63:0] = '1;
      otn_write[191:128] = '1;
      ethernet_group[131:0] = {selected_second[65:0], selected_first[65:0]};
      ethernet_write[131:0] = '1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 264; b++) begin
      if (write_group & (otn_output[b / 33] ? otn_write[b] : ethernet_write[b])) begin
        group_data[b] <= otn_output[b / 33] ? otn_group[b] : ethernet_group[b];
      end
    end
  end

endmodule
