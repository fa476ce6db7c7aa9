module rx_lock (
  input  logic         clk,
  input  logic         reset,
  input  logic         otn,
  input  logic [14:0]  marker_spacing,
  input  logic         block_valid,
  input  logic         block_emit,
  input  logic [2:0]   block_lane,
  input  logic [6:0]   block_offset,
  input  logic [65:0]  block,
  input  logic         fas_found,
  input  logic [5:0]   fas_offset,
  output logic         offset_write,
  output logic [2:0]   offset_lane,
  output logic [6:0]   offset_value,
  output logic         entry_valid,
  output logic [2:0]   entry_lane,
  output logic [65:0]  entry_block,
  output logic         entry_marker,
  output logic [10:0]  entry_position,
  output logic [4:0]   block_lock,
  output logic [4:0]   lane_locked,
  output logic [24:0]  lane_id
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  localparam logic [39:0] FAS_WIRE = 40'h14146F6F6F;
  localparam logic [14:0] LANE_CYCLE_LAST = 15'd2039;
  localparam logic [11:0] LANE_CYCLE = 12'd2040;

  logic [14:0] spacing_last;

  logic        check_valid;
  logic        check_emit;
  logic [2:0]  check_lane;
  logic [6:0]  check_offset;
  logic [65:0] check_block;
  logic        check_fas_found;
  logic [5:0]  check_fas_offset;
  logic        check_header;
  logic        check_marker;
  logic [4:0]  check_marker_lane;
  logic        check_fas;
  logic [4:0]  check_llm_lane;

  logic [19:0] marker_match;
  logic        marker_inverse;
  logic [4:0]  marker_lane;
  logic [7:0]  llm;
  logic [3:0]  llm_weight;
  logic [2:0]  llm_fifth;

  logic        lock_state [5];
  logic [5:0]  header_count [5];
  logic [4:0]  bad_headers [5];
  logic [1:0]  marker_state [5];
  logic [4:0]  id [5];
  logic [14:0] count [5];
  logic [1:0]  misses [5];

  logic        current_lock;
  logic [5:0]  current_headers;
  logic [4:0]  current_bad;
  logic [1:0]  current_state;
  logic [4:0]  current_id;
  logic [14:0] current_count;
  logic [1:0]  current_misses;

  logic        next_lock;
  logic [5:0]  next_headers;
  logic [4:0]  next_bad;
  logic [1:0]  next_state;
  logic [4:0]  next_id;
  logic [14:0] next_count;
  logic [1:0]  next_misses;
  logic [6:0]  next_offset;
  logic        expected;
  logic        good;
  logic        slip;
  logic        write;
  logic [11:0] position_sum;

  always_ff @(posedge clk) begin
    spacing_last <= marker_spacing - 15'd1;
  end

  // block checks

  // M0 M1 M2 as they stand in payload bits [23:0]
  function automatic logic [23:0] marker_low(input logic [4:0] lane);
    logic [23:0] m;
    m = marlin_pkg::marker_bytes(lane);
    return {m[7:0], m[15:8], m[23:16]};
  endfunction

  always_comb begin
    for (int l = 0; l < marlin_pkg::LANES; l++) begin
      marker_match[l] = (block[25:2] == marker_low(5'(l)));
    end
  end

  always_comb begin
    marker_lane = '0;
    for (int l = 0; l < 20; l++) begin
      if (marker_match[l]) begin
        marker_lane = 5'(l);
      end
    end
  end

  assign marker_inverse = (block[57:34] == ~block[25:2]);

  // LLM mod 20 is 4 ((LLM div 4) mod 5) + LLM mod 4, with 2^k mod 5 = 1, 2, 4, 3, 1, 2
  assign llm = {block[40], block[41], block[42], block[43], block[44], block[45], block[46], block[47]};
  assign llm_weight = 4'(llm[2]) + 4'({llm[3], 1'b0}) + 4'({llm[4], 2'b00}) + 4'({llm[5], llm[5]})
                    + 4'(llm[6]) + 4'({llm[7], 1'b0});
  assign llm_fifth = (llm_weight >= 4'd10) ? 3'(llm_weight - 4'd10)
                   : (llm_weight >= 4'd5) ? 3'(llm_weight - 4'd5)
                   : 3'(llm_weight);

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_emit <= block_emit;
    check_lane <= block_lane;
    check_offset <= block_offset;
    check_block <= block;
    check_fas_found <= fas_found;
    check_fas_offset <= fas_offset;
    check_header <= block[0] ^ block[1];
    check_marker <= (block[1:0] == 2'b01) && marker_inverse && (|marker_match);
    check_marker_lane <= marker_lane;
    check_fas <= (block[39:0] == FAS_WIRE);
    check_llm_lane <= {llm_fifth[2:0], llm[1:0]};
  end

  // lane state, read and written in the same cycle
  // a lane comes back five cycles later, so the engine never sees its own write in flight

  assign current_lock = lock_state[check_lane];
  assign current_headers = header_count[check_lane];
  assign current_bad = bad_headers[check_lane];
  assign current_state = marker_state[check_lane];
  assign current_id = id[check_lane];
  assign current_count = count[check_lane];
  assign current_misses = misses[check_lane];

  always_comb begin
    next_lock = current_lock;
    next_headers = current_headers;
    next_bad = current_bad;
    next_state = current_state;
    next_id = current_id;
    next_count = current_count;
    next_misses = current_misses;
    next_offset = check_offset;
    expected = (current_count == 15'd0);
    good = 1'b0;
    slip = 1'b0;
    write = 1'b0;

    if (otn) begin
      next_count = (current_count == LANE_CYCLE_LAST) ? 15'd0 : current_count + 15'd1;
      good = check_fas && (check_llm_lane == current_id);
      case (current_state)
        CANDIDATE: begin
          if (expected) begin
            if (check_fas) begin
              next_state = LOCKED;
              next_id = check_llm_lane;
              next_misses = '0;
            end else begin
              next_state = SEARCH;
            end
          end
        end
        LOCKED: begin
          if (expected) begin
            if (good) begin
              next_misses = '0;
            end else if (current_misses == 2'd3) begin
              next_state = SEARCH;
            end else begin
              next_misses = current_misses + 2'd1;
            end
          end
        end
        default: begin
          if (check_fas_found) begin
            next_state = CANDIDATE;
            next_count = 15'd1;
            next_offset = 7'(check_fas_offset);
          end
        end
      endcase
      next_lock = (next_state == LOCKED);
      write = (next_state == LOCKED);
    end else if (check_emit) begin
      // block lock, IEEE 802.3 Clause 82.2.18
      if (!current_lock) begin
        if (!check_header) begin
          slip = 1'b1;
          next_headers = '0;
          next_bad = '0;
        end else if (current_headers == 6'd63) begin
          next_lock = 1'b1;
          next_headers = '0;
          next_bad = '0;
        end else begin
          next_headers = current_headers + 6'd1;
        end
      end else begin
        if (!check_header && (current_bad == 5'd15)) begin
          next_lock = 1'b0;
          slip = 1'b1;
          next_headers = '0;
          next_bad = '0;
        end else if (current_headers == 6'd63) begin
          next_headers = '0;
          next_bad = '0;
        end else begin
          next_headers = current_headers + 6'd1;
          next_bad = current_bad + 5'(!check_header);
        end
      end

      // marker lock
      next_count = (current_count == spacing_last) ? 15'd0 : current_count + 15'd1;
      good = check_marker && (check_marker_lane == current_id);
      case (current_state)
        CANDIDATE: begin
          if (expected) begin
            if (good) begin
              next_state = LOCKED;
              next_misses = '0;
            end else if (check_marker) begin
              next_id = check_marker_lane;
            end else begin
              next_state = SEARCH;
            end
          end
        end
        LOCKED: begin
          if (expected) begin
            if (good) begin
              next_misses = '0;
            end else if (current_misses == 2'd3) begin
              next_state = SEARCH;
            end else begin
              next_misses = current_misses + 2'd1;
            end
          end
        end
        default: begin
          if (check_marker) begin
            next_state = CANDIDATE;
            next_id = check_marker_lane;
            next_count = 15'd1;
          end
        end
      endcase
      if (!current_lock || !next_lock) begin
        next_state = SEARCH;
      end

      // a slip takes 65 bits instead of 66, so the search walks back one bit per bad header
      next_offset = slip ? check_offset + 7'd1 : check_offset + 7'd2;
      write = current_lock;
    end else begin
      next_offset = check_offset - 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 5; l++) begin
        lock_state[l] <= 1'b0;
        header_count[l] <= '0;
        bad_headers[l] <= '0;
        marker_state[l] <= SEARCH;
        id[l] <= '0;
        count[l] <= '0;
        misses[l] <= '0;
      end
    end else if (check_valid) begin
      lock_state[check_lane] <= next_lock;
      header_count[check_lane] <= next_headers;
      bad_headers[check_lane] <= next_bad;
      marker_state[check_lane] <= next_state;
      id[check_lane] <= next_id;
      count[check_lane] <= next_count;
      misses[check_lane] <= next_misses;
    end
  end

  assign offset_write = check_valid;
  assign offset_lane = check_lane;
  assign offset_value = next_offset;

  // entry for the elastic buffer
  assign position_sum = 12'(current_count) + 12'(next_id) * 12'd102;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= check_valid && write;
    end
  end

  always_ff @(posedge clk) begin
    entry_lane <= check_lane;
    if (otn) begin
      entry_block <= {check_block[63:0], 2'b00};
      entry_marker <= expected && check_fas;
      entry_position <= (position_sum >= LANE_CYCLE) ? 11'(position_sum - LANE_CYCLE) : 11'(position_sum);
    end else begin
      entry_block <= check_block;
      entry_marker <= check_marker;
      entry_position <= '0;
    end
  end

  // status
  // lane_locked follows the lane number by one cycle, so a core-side sample never pairs a new
  // lock with an old number
  always_comb begin
    for (int l = 0; l < 5; l++) begin
      block_lock[l] = lock_state[l];
      lane_id[5*l +: 5] = id[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_locked <= '0;
    end else begin
      for (int l = 0; l < 5; l++) begin
        lane_locked[l] <= (marker_state[l] == LOCKED);
      end
    end
  end

endmodule
