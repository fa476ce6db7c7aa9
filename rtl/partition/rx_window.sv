module rx_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         otn,
  input  logic         word_valid,
  input  logic [63:0]  lane_word,
  input  logic [2:0]   lane,
  input  logic [15:0]  group_time,
  input  logic         offset_write,
  input  logic [2:0]   offset_lane,
  input  logic [6:0]   offset_value,
  output logic [2:0]   sample_lane,
  output logic [6:0]   sample_offset,
  output logic [15:0]  sample_time,
  output logic         block_valid,
  output logic         block_emit,
  output logic [2:0]   block_lane,
  output logic [6:0]   block_offset,
  output logic [65:0]  block,
  output logic         fas_found,
  output logic [5:0]   fas_offset
);

  // frame alignment signal F6 F6 F6 28 28, most significant bit first on the wire
  localparam logic [7:0] OA1_WIRE = 8'h6F;
  localparam logic [7:0] OA2_WIRE = 8'h14;

  logic [64:0]  previous [5];
  logic [6:0]   offset [5];
  logic [128:0] window;
  logic [65:0]  shifted;
  logic         sample_valid;
  logic [79:0]  oa1_at;
  logic [95:24] oa2_at;
  logic [63:0]  fas_at;
  logic [5:0]   fas_first;

  // per-lane history and offset
  // the window holds the new word above the 65 bits that came before it on the same lane
  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous[lane] <= {lane_word, previous[lane][64]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 5; l++) begin
        offset[l] <= '0;
      end
    end else if (offset_write) begin
      offset[offset_lane] <= offset_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    window <= {lane_word, previous[lane]};
    sample_lane <= lane;
    sample_offset <= offset[lane];
    sample_time <= group_time;
  end

  // block or word at the lane offset
  assign shifted = 66'(window >> sample_offset);

  // frame alignment search over 64 window positions
  always_comb begin
    for (int p = 0; p < 80; p++) begin
      oa1_at[p] = (window[p +: 8] == OA1_WIRE);
    end
    for (int p = 24; p < 96; p++) begin
      oa2_at[p] = (window[p +: 8] == OA2_WIRE);
    end
    for (int p = 0; p < 64; p++) begin
      fas_at[p] = oa1_at[p] & oa1_at[p + 8] & oa1_at[p + 16] & oa2_at[p + 24] & oa2_at[p + 32];
    end
  end

  always_comb begin
    fas_first = '0;
    for (int p = 63; p >= 0; p--) begin
      if (fas_at[p]) begin
        fas_first = 6'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= sample_valid;
    end
  end

  // an ethernet lane gives no block when fewer than 66 bits are waiting
  always_ff @(posedge clk) begin
    block_emit <= otn || (sample_offset < 7'd64);
    block_lane <= sample_lane;
    block_offset <= sample_offset;
    block <= shifted;
    fas_found <= |fas_at;
    fas_offset <= fas_first;
  end

endmodule
