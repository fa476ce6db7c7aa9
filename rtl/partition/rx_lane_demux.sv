module rx_lane_demux (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] serdes_rx_data,
  input  logic [15:0] time_binary,
  output logic        started,
  output logic [63:0] lane_word,
  output logic [2:0]  lane,
  output logic [15:0] group_time
);

  logic [63:0]  word;
  logic [2:0]   word_index;
  logic [255:0] capture;
  logic [319:0] group;
  logic [319:0] lanes;
  logic [319:0] hold;

  // serdes input register
  always_ff @(posedge clk) begin
    word <= serdes_rx_data;
  end

  // group phase
  always_ff @(posedge clk) begin
    if (reset) begin
      word_index <= 3'd0;
    end else begin
      word_index <= (word_index == 3'd4) ? 3'd0 : word_index + 3'd1;
    end
  end

  // bit k of the group goes to lane k mod 5 at position k div 5
  assign group = {word, capture};

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      for (int p = 0; p < 64; p++) begin
        lanes[64 * l + p] = group[5 * p + l];
      end
    end
  end

  // capture words 0 to 3, then hand the five lane words out one per cycle
  always_ff @(posedge clk) begin
    if (word_index == 3'd4) begin
      hold <= lanes;
      group_time <= time_binary;
    end else begin
      capture[64 * word_index +: 64] <= word;
      hold <= {64'd0, hold[319:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      lane <= 3'd0;
    end else if (word_index == 3'd4) begin
      started <= 1'b1;
      lane <= 3'd0;
    end else begin
      lane <= lane + 3'd1;
    end
  end

  assign lane_word = hold[63:0];

endmodule
