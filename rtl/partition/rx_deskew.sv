module rx_deskew (
  input  logic         clk,
  input  logic         reset,
  input  logic         otn,
  input  logic         entry_valid,
  input  logic [100:0] entry,
  input  logic [4:0]   pop,
  output logic [4:0]   overrun,
  output logic [4:0]   head_valid,
  output logic [4:0]   head_more,
  output logic [329:0] head_data,
  output logic [4:0]   head_marker,
  output logic [89:0]  head_stamp,
  output logic [54:0]  head_position
);

  localparam logic [4:0] LANE_DEPTH = 5'd25;

  // block time in 2^-8 quarter ns: 330 unit intervals of 38.79 ps, 320 of 35.77 ps
  localparam logic [13:0] BLOCK_TIME_ETH = 14'd13108;
  localparam logic [13:0] BLOCK_TIME_OTN = 14'd11720;

  localparam logic [11:0] LANE_CYCLE = 12'd2040;

  function automatic logic [6:0] lane_start(input int lane);
    return 7'(25 * lane);
  endfunction

  // entry fields
  logic        entry_marker;
  logic [19:0] entry_stamp;
  logic [10:0] entry_position;
  logic [2:0]  entry_lane;
  logic [65:0] entry_block;

  assign {entry_marker, entry_stamp, entry_position, entry_lane, entry_block} = entry;

  // lane state
  logic [4:0]  fill [5];
  logic [6:0]  write_address [5];
  logic [6:0]  read_address [5];
  logic [19:0] newest_stamp [5];
  logic [10:0] newest_position [5];
  logic [1:0]  pending [5];
  logic [4:0]  full;
  logic [4:0]  taken;

  // sync headers and marker flags beside the memory
  logic [1:0]  header [125];
  logic        marker [125];

  // write
  // full is kept as a flag per lane, so that the entry's lane does not select a fill count on the
  // way to the fill counters
  logic        store;
  logic [4:0]  store_lane;
  logic [4:0]  drop_lane;
  logic        memory_write;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [1:0]  side_header;
  logic        side_marker;

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      store_lane[l] = entry_valid && (entry_lane == 3'(l)) && !full[l];
      drop_lane[l] = entry_valid && (entry_lane == 3'(l)) && full[l];
    end
  end

  assign store = |store_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_write <= 1'b0;
    end else begin
      memory_write <= store;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_address <= write_address[entry_lane];
    memory_write_data <= entry_block[65:2];
    side_header <= entry_block[1:0];
    side_marker <= entry_marker;
  end

  always_ff @(posedge clk) begin
    if (memory_write) begin
      header[memory_write_address] <= side_header;
      marker[memory_write_address] <= side_marker;
    end
  end

  // refill, offered to the lanes in a fixed rotation
  // one read in five cycles per lane is more than twice the rate of the fastest lane, and a fixed
  // turn keeps the grant out of the paths to the lane state.
  logic [4:0] turn;
  logic [2:0] grant_lane;
  logic [4:0] granted;
  logic       grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 5'b00001;
      grant_lane <= '0;
    end else begin
      turn <= {turn[3:0], turn[4]};
      grant_lane <= (grant_lane == 3'd4) ? 3'd0 : grant_lane + 3'd1;
    end
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      granted[l] = turn[l] && (pending[l] != 2'd2) && (fill[l] != 5'd0);
    end
  end

  assign grant = |granted;

  // lane state update
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 5; l++) begin
        fill[l] <= '0;
        write_address[l] <= lane_start(l);
        read_address[l] <= lane_start(l);
        pending[l] <= '0;
        full[l] <= 1'b0;
        overrun[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 5; l++) begin
        fill[l] <= fill[l] + 5'(store_lane[l]) - 5'(granted[l]);
        full[l] <= !granted[l] && ((fill[l] == LANE_DEPTH) || ((fill[l] == LANE_DEPTH - 5'd1) && store_lane[l]));
        pending[l] <= pending[l] + 2'(granted[l]) - 2'(taken[l]);
        if (store_lane[l]) begin
          write_address[l] <= (write_address[l] == lane_start(l) + 7'd24) ? lane_start(l) : write_address[l] + 7'd1;
        end
        if (granted[l]) begin
          read_address[l] <= (read_address[l] == lane_start(l) + 7'd24) ? lane_start(l) : read_address[l] + 7'd1;
        end
        if (drop_lane[l]) begin
          overrun[l] <= 1'b1;
        end else if ((fill[l] == 5'd0) && (pending[l] == 2'd0)) begin
          overrun[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      if (store_lane[l]) begin
        newest_stamp[l] <= entry_stamp;
        newest_position[l] <= entry_position;
      end
    end
  end

  // refill pipeline
  // the newest block of the lane is fill - 1 entries behind the one read, and the stamp and
  // position of the read entry are counted back from it at the nominal block time.
  logic        read_valid;
  logic [2:0]  read_lane;
  logic [6:0]  read_memory_address;
  logic [4:0]  read_behind;
  logic [19:0] read_stamp;
  logic [10:0] read_position;
  logic [63:0] memory_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= grant_lane;
    read_memory_address <= read_address[grant_lane];
    read_behind <= fill[grant_lane] - 5'd1;
    read_stamp <= newest_stamp[grant_lane];
    read_position <= newest_position[grant_lane];
  end

  two_port_ram memory (
    .wr_clk  (clk),
    .wr_en   (memory_write),
    .wr_addr (memory_write_address),
    .wr_data (memory_write_data),
    .rd_clk  (clk),
    .rd_en   (read_valid),
    .rd_addr (read_memory_address),
    .rd_data (memory_read_data)
  );

  logic        back_valid;
  logic [2:0]  back_lane;
  logic [4:0]  back_blocks;
  logic [18:0] back_time;
  logic [19:0] back_stamp;
  logic [10:0] back_position;
  logic [1:0]  back_header;
  logic        back_marker;
  logic [11:0] position_difference;
  logic [17:0] stamp_rounded;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    back_lane <= read_lane;
    back_blocks <= read_behind;
    back_time <= otn ? 19'(read_behind) * 19'(BLOCK_TIME_OTN) : 19'(read_behind) * 19'(BLOCK_TIME_ETH);
    back_stamp <= read_stamp;
    back_position <= read_position;
    back_header <= header[read_memory_address];
    back_marker <= marker[read_memory_address];
  end

  assign position_difference = {1'b0, back_position} - 12'(back_blocks);
  assign stamp_rounded = 18'(({back_stamp, 6'd0} - 26'(back_time) + 26'd128) >> 8);

  logic [4:0]  refill_lanes;
  logic [95:0] refill;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 5; l++) begin
      refill_lanes[l] <= !reset && back_valid && (back_lane == 3'(l));
    end
  end

  always_ff @(posedge clk) begin
    refill[65:0] <= {memory_read_data, back_header};
    refill[66] <= back_marker;
    refill[84:67] <= stamp_rounded;
    if (!otn) begin
      refill[95:85] <= '0;
    end else if (position_difference[11]) begin
      refill[95:85] <= 11'(position_difference + LANE_CYCLE);
    end else begin
      refill[95:85] <= position_difference[10:0];
    end
  end

  // heads
  for (genvar l = 0; l < 5; l++) begin : lanes
    logic [95:0] head;

    rx_head lane_head (
      .clk          (clk),
      .reset        (reset),
      .pop          (pop[l]),
      .refill_valid (refill_lanes[l]),
      .refill       (refill),
      .taken        (taken[l]),
      .head_valid   (head_valid[l]),
      .head_more    (head_more[l]),
      .head         (head)
    );

    assign head_data[66*l +: 66] = head[65:0];
    assign head_marker[l] = head[66];
    assign head_stamp[18*l +: 18] = head[84:67];
    assign head_position[11*l +: 11] = head[95:85];
  end

endmodule
