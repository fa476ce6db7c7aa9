module rx_stamp (
  input  logic        clk,
  input  logic        otn,
  input  logic [2:0]  sample_lane,
  input  logic [6:0]  sample_offset,
  input  logic [15:0] sample_time,
  output logic [marlin_pkg::STAMP_WIDTH+1:0] stamp
);

  // window bit o of local lane l was at the pins (517 - 5 o - l) unit intervals before the rx_clk
  // edge at which the time count was sampled. 517 covers the two words of history in the window,
  // the input register and the three edges from the sample to the group register.
  localparam logic [9:0] SAMPLE_DISTANCE = 10'd517;

  // unit interval in 2^-14 quarter ns (lane periods 2.289 ns and 2.4826 ns over 64 bits)
  localparam logic [11:0] UNIT_OTN = 12'd2344;
  localparam logic [11:0] UNIT_ETH = 12'd2542;

  logic [9:0]  bit_place;
  logic [9:0]  distance;
  logic [15:0] distance_time;
  logic [21:0] product;
  logic [15:0] product_time;
  logic [9:0]  lead;

  assign bit_place = 10'(sample_offset) * 10'd5 + 10'(sample_lane);

  always_ff @(posedge clk) begin
    distance <= SAMPLE_DISTANCE - bit_place;
    distance_time <= sample_time;
  end

  always_ff @(posedge clk) begin
    product <= 22'(distance) * 22'(otn ? UNIT_OTN : UNIT_ETH);
    product_time <= distance_time;
  end

  // half a count centres the sample, then the distance is taken off. The stamp keeps two bits
  // below the quarter ns until the head has counted it back, so that it is rounded only once.
  assign lead = 10'((product + 22'd2048) >> 12);

  always_ff @(posedge clk) begin
    stamp <= {product_time, 4'b1000} - 20'(lead);
  end

endmodule
