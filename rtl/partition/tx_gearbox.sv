module tx_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic         otn,
  input  logic [4:0]   lane_base,
  input  logic [15:0]  time_count,
  input  logic [334:0] read_data,
  input  logic [4:0]   empty,
  input  logic [79:0]  read_count,
  output logic [4:0]   advance,
  output logic         step,
  output logic [319:0] lane_word,
  output logic [4:0]   pair_valid,
  output logic [79:0]  pair_index,
  output logic [89:0]  pair_time
);

  // lane periods in units of 0.1 ps
  localparam int PERIOD_OTN = 22890;
  localparam int PERIOD_ETHERNET = 24826;

  // ten unit intervals in 2^-12 ns, one gearbox step of a block start
  localparam int ETHERNET_STEP = (PERIOD_ETHERNET * 40 + 312) / 625;

  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};
  localparam logic [7:0] IDLE_PARITY = 8'h16;
  localparam logic [7:0] MARKER_PARITY = 8'h08;

  // time from the sample to the block's first bit at the pins, scaled by 64 so that the unit
  // interval stays whole: half a count to centre the sample, three cycles from the sampling edge
  // to the gearbox, 4 - lane cycles to the group launch, and the bit's place in the group
  function automatic int departure_scaled(input int period, input int lane);
    return (5000 + (7 - lane) * period) * 64 + lane * period;
  endfunction

  // otn in quarter ns
  function automatic logic [6:0] otn_offset(input int lane);
    return 7'((departure_scaled(PERIOD_OTN, lane) + 80000) / 160000);
  endfunction

  // ethernet in 2^-12 ns, with the rounding to quarter ns
  function automatic logic [16:0] ethernet_base(input int lane);
    return 17'((departure_scaled(PERIOD_ETHERNET, lane) * 4 + 312) / 625 + 512);
  endfunction

  logic [4:0]  slot;
  logic [4:0]  gear;
  logic [2:0]  fetch_lane;
  logic [66:0] fetch_data;
  logic        fetch_empty;
  logic        need_next;
  logic [65:0] marker_block;
  logic [6:0]  otn_select;
  logic [16:0] ethernet_select;
  logic [6:0]  ethernet_offset;
  logic        need;
  logic        taken;
  logic        is_marker;
  logic [65:0] block;
  logic [6:0]  offset;
  logic [6:0]  ring_count [5];
  logic [63:0] ring_bits [5];
  logic [7:0]  ring_bip [5];
  logic [63:0] word;
  logic [7:0]  block_parity;
  logic [63:0] stored_word [4];
  logic [63:0] start_word;
  logic        starting;
  logic        hold;

  // lane slots
  // reset holds the slot at the step, so the group keeps loading start words and the first
  // word launched after reset is word 0 of a group
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 5'b00001;
    end else begin
      slot <= {slot[3:0], slot[4]};
    end
  end

  assign gear = {slot[0], slot[4:1]};
  assign step = slot[0];

  // the group launched at the first edge after reset is loaded in the cycle after reset, so the
  // lane state and the start words are held for that cycle too
  always_ff @(posedge clk) begin
    starting <= reset;
  end

  assign hold = reset || starting;

  always_comb begin
    fetch_lane = '0;
    fetch_data = '0;
    fetch_empty = 1'b0;
    otn_select = '0;
    ethernet_select = '0;
    for (int s = 0; s < 5; s++) begin
      if (slot[s]) begin
        fetch_lane = 3'(s);
        fetch_data = read_data[s*67 +: 67];
        fetch_empty = empty[s];
        otn_select = otn_offset(s);
        ethernet_select = ethernet_base(s);
      end
    end
  end

  // fetch
  // the lane state rotates with the slots, so ring entry 1 belongs to the lane fetched in this
  // cycle and entry 0 to the lane in the gearbox
  assign need_next = otn || (ring_count[1] != 7'd64);
  assign marker_block = {marlin_pkg::marker_payload(lane_base + 5'(fetch_lane)) | {~ring_bip[1], 24'h0, ring_bip[1], 24'h0}, 2'b01};

  always_ff @(posedge clk) begin
    if (reset) begin
      need <= 1'b0;
      taken <= 1'b0;
    end else begin
      need <= need_next;
      taken <= need_next && !fetch_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_empty) begin
      block <= otn ? '0 : IDLE_BLOCK;
      is_marker <= 1'b0;
    end else if (fetch_data[66] && !otn) begin
      block <= marker_block;
      is_marker <= 1'b1;
    end else begin
      block <= fetch_data[65:0];
      is_marker <= 1'b0;
    end
  end

  assign ethernet_offset = 7'((ethernet_select + 17'(ring_count[1][5:1]) * 17'(ETHERNET_STEP)) >> 10);

  always_ff @(posedge clk) begin
    offset <= otn ? otn_select : ethernet_offset;
  end

  // gearbox
  always_comb begin
    if (!need) begin
      word = ring_bits[0];
    end else if (otn) begin
      word = block[65:2];
    end else begin
      word = ring_bits[0] | (block[63:0] << ring_count[0][5:0]);
    end
  end

  // bip per IEEE 802.3 Clause 82.2.8, Table 82-3
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      block_parity[j] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        block_parity[j] = block_parity[j] ^ block[2+8*b+j];
      end
    end
    block_parity[3] = block_parity[3] ^ block[0];
    block_parity[4] = block_parity[4] ^ block[1];
  end

  // lane state ring
  // A marker restarts the parity with its own contribution, which is the same for every lane.
  // Reset leaves every lane two bits into an idle block whose first 64 bits the first group
  // after reset carries, so each lane sends whole blocks from its first bit.
  always_ff @(posedge clk) begin
    if (hold) begin
      for (int i = 0; i < 5; i++) begin
        ring_count[i] <= 7'd2;
        ring_bits[i] <= '0;
        ring_bip[i] <= IDLE_PARITY;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        ring_count[i] <= ring_count[i+1];
        ring_bits[i] <= ring_bits[i+1];
        ring_bip[i] <= ring_bip[i+1];
      end
      if (!need || otn) begin
        ring_count[4] <= '0;
        ring_bits[4] <= '0;
      end else begin
        ring_count[4] <= ring_count[0] + 7'd2;
        ring_bits[4] <= 64'(block >> (7'd64 - ring_count[0]));
      end
      if (!need) begin
        ring_bip[4] <= ring_bip[0];
      end else if (is_marker) begin
        ring_bip[4] <= MARKER_PARITY;
      end else begin
        ring_bip[4] <= ring_bip[0] ^ block_parity;
      end
    end
  end

  // words of lanes 0 to 3 wait for lane 4, which goes to the group straight from the gearbox
  assign start_word = otn ? '0 : IDLE_BLOCK[63:0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (hold) begin
        stored_word[l] <= start_word;
      end else if (gear[l]) begin
        stored_word[l] <= word;
      end
    end
  end

  assign lane_word = {hold ? start_word : word, stored_word[3], stored_word[2], stored_word[1], stored_word[0]};

  // departure stamps
  assign advance = gear & {5{taken}};

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= pair_valid | advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      if (advance[l]) begin
        pair_index[l*16 +: 16] <= read_count[l*16 +: 16];
        pair_time[l*18 +: 18] <= {time_count, 2'b00} + 18'(offset);
      end
    end
  end

endmodule
