module egress_departure (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  time_count,
  input  logic [29:0]  tod_ns,
  // the time of day is used to 2^-8 ns and the departure index to six bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  tod_frac,
  input  logic [7:0]   tx_depart_strobe,
  input  logic [23:0]  tx_depart_lane,
  input  logic [127:0] tx_depart_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [143:0] tx_depart_time,
  input  logic [7:0]   usable,
  output logic [1:0]   timed,
  // the client of the issue, one copy for each lane of the group
  input  logic [3:0]   issue_client_copy,
  input  logic [2:0]   issue_group,
  input  logic [23:0]  issue_index,
  input  logic         class_client,
  input  logic         class_stamp_valid,
  input  logic [1:0]   class_stamp_position,
  output logic [63:0]  egress_time
);

  // 12.8 ns Ethernet block time in 2^-8 ns
  function automatic logic [64*18-1:0] block_times();
    for (int n = 0; n < 64; n++) begin
      block_times[18*n +: 18] = 18'((n * 32768 + 5) / 10);
    end
  endfunction

  localparam logic [64*18-1:0] BLOCK_TIMES = block_times();

  // ten unit intervals from a block's first bit to its payload bit 0 (0.388 ns), plus half a
  // quarter nanosecond to round the result, in 2^-8 ns
  localparam logic [23:0] PAYLOAD_OFFSET = 24'd131;
  localparam logic [31:0] SECOND = 32'd4_000_000_000;
  localparam logic [31:0] LESS_SECOND = 32'd294_967_296;

  // 32-bit add split at bit 16 with both upper sums formed at once, to keep the carry chains short
  function automatic logic [32:0] split_add(input logic [31:0] left, input logic [31:0] right);
    logic [16:0] low;
    logic [16:0] high;
    logic [16:0] high_plus_one;
    low = {1'b0, left[15:0]} + {1'b0, right[15:0]};
    high = {1'b0, left[31:16]} + {1'b0, right[31:16]};
    high_plus_one = {1'b0, left[31:16]} + {1'b0, right[31:16]} + 17'd1;
    split_add = {low[16] ? high_plus_one : high, low[15:0]};
  endfunction

  logic [5:0]   pair_index [40];
  logic [17:0]  pair_time [40];
  logic [39:0]  fresh;

  logic [5:0]   distance [4];
  logic [17:0]  latest [4];
  logic [17:0]  offset [4];
  logic [23:0]  base [4];
  logic [23:0]  ahead [4];
  logic [15:0]  count_sample;
  logic [37:0]  day_sample;
  logic [37:0]  day_held;
  logic [23:0]  day_low;
  logic [14:0]  day_high;
  logic [14:0]  day_high_plus;
  logic [14:0]  day_high_minus;
  logic [23:0]  chosen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]  low_sum;
  logic [14:0]  high_sum;
  logic [32:0]  stamp;
  logic [32:0]  stamp_less;
  logic [32:0]  stamp_more;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         stamp_valid;
  logic         stamp_client;
  logic [63:0]  egress;

  // The departure pairs of the eight partitions are registered once in the band before they are
  // sorted to their lanes, since the wire from a partition's edge and the fan-out to the lane
  // registers do not fit in one cycle. usable is registered with them, so that a pair and the
  // usable state of its partition stay in step. A pair is used one cycle later, which leaves the
  // distance from the latest departure below 32 blocks (see below).
  logic [7:0]   depart_strobe;
  logic [23:0]  depart_lane;
  logic [47:0]  depart_index;
  logic [143:0] depart_time;
  logic [7:0]   depart_usable;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      depart_index[6*q +: 6] <= tx_depart_index[16*q +: 6];
    end
    depart_lane <= tx_depart_lane;
    depart_time <= tx_depart_time;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      depart_strobe <= '0;
      depart_usable <= '0;
    end else begin
      depart_strobe <= tx_depart_strobe;
      depart_usable <= usable;
    end
  end

  // latest departure pair of every lane
  for (genvar n = 0; n < 40; n++) begin : lanes
    always_ff @(posedge clk) begin
      if (depart_strobe[n/5] && (depart_lane[3*(n/5) +: 3] == 3'(n % 5))) begin
        pair_index[n] <= depart_index[6*(n/5) +: 6];
        pair_time[n] <= depart_time[18*(n/5) +: 18];
      end
    end
  end

  // a lane is fresh once it has returned a pair since its partition became usable
  for (genvar n = 0; n < 40; n++) begin : freshness
    always_ff @(posedge clk) begin
      if (reset || !depart_usable[n/5]) begin
        fresh[n] <= 1'b0;
      end else if (depart_strobe[n/5] && (depart_lane[3*(n/5) +: 3] == 3'(n % 5))) begin
        fresh[n] <= 1'b1;
      end
    end
  end

  assign timed[0] = &fresh[19:0];
  assign timed[1] = &fresh[39:20];

  // A lane holds at most 16 blocks and returns a pair every 64 cycles, which reach this unit one
  // cycle later, so the distance from its latest departure stays below 32 blocks and six bits of
  // index are enough.
  logic [5:0]   group_pair_index [4];
  logic [17:0]  group_pair_time [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_pair_index[i] = '0;
      group_pair_time[i] = '0;
      for (int g = 0; g < 5; g++) begin
        if (issue_group == 3'(g)) begin
          group_pair_index[i] = issue_client_copy[i] ? pair_index[20+4*g+i] : pair_index[4*g+i];
          group_pair_time[i] = issue_client_copy[i] ? pair_time[20+4*g+i] : pair_time[4*g+i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      distance[i] <= issue_index[6*i +: 6] - group_pair_index[i];
      latest[i] <= group_pair_time[i];
    end
  end

  // the count and the time of day are sampled together and stay paired down the stages
  always_ff @(posedge clk) begin
    count_sample <= time_count;
    day_sample <= {tod_ns, tod_frac[31:24]};
  end

  // predicted departure less the sampled count, mod 2^16 ns
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      offset[i] <= BLOCK_TIMES[18*distance[i] +: 18];
      base[i] <= {latest[i], 6'd0} + PAYLOAD_OFFSET - {count_sample, 8'd0};
    end
    day_held <= day_sample;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      ahead[i] <= base[i] + {6'd0, offset[i]};
    end
    day_low <= day_held[23:0];
    day_high <= {1'b0, day_held[37:24]};
    day_high_plus <= {1'b0, day_held[37:24]} + 15'd1;
    day_high_minus <= {1'b0, day_held[37:24]} - 15'd1;
  end

  // time of day of the timestamp point, in quarter ns, the upper part chosen by the carry
  assign chosen = ahead[class_stamp_position];
  assign low_sum = {1'b0, day_low} + {1'b0, chosen};

  always_comb begin
    if (low_sum[24] == chosen[23]) begin
      high_sum = day_high;
    end else if (low_sum[24]) begin
      high_sum = day_high_plus;
    end else begin
      high_sum = day_high_minus;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= class_stamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    stamp <= {high_sum, low_sum[23:6]};
    stamp_client <= class_client;
  end

  // into the second
  assign stamp_less = split_add(stamp[31:0], LESS_SECOND);
  assign stamp_more = split_add(stamp[31:0], SECOND);

  always_ff @(posedge clk) begin
    if (reset) begin
      egress <= '0;
    end else if (stamp_valid) begin
      if (stamp[32]) begin
        egress[32*stamp_client +: 32] <= stamp_more[31:0];
      end else if (stamp_less[32]) begin
        egress[32*stamp_client +: 32] <= stamp_less[31:0];
      end else begin
        egress[32*stamp_client +: 32] <= stamp[31:0];
      end
    end
  end

  assign egress_time = egress;

endmodule
