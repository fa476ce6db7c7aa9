module egress_distributor (
  input  logic          clk,
  input  logic          reset,
  input  logic [7:0]    usable,
  input  logic          line_valid,
  input  logic [1:0]    line_kind,
  input  logic          line_client,
  input  logic          line_otn,
  input  logic [4:0]    line_lane,
  input  logic [263:0]  line_block,
  output logic [39:0]   tx_valid,
  output logic [39:0]   tx_marker,
  output logic [2639:0] tx_block
);

  localparam logic [1:0] KIND_MARKER = 2'd2;

  // lane n of a client always takes output block n mod 4, so the ports are plain wires from the
  // registers. An OTN block sends two words to each of its two lanes, the second one a cycle later.
  logic [263:0] block [2];
  logic [19:0]  lane_valid [2];
  logic [19:0]  lane_marker [2];
  logic         pending [2];
  logic [4:0]   pending_lane [2];
  logic [131:0] pending_words [2];

  for (genvar c = 0; c < 2; c++) begin : clients
    logic       mine;
    logic [4:0] next_lane;

    assign mine = line_valid && (line_client == 1'(c));
    assign next_lane = (line_lane == 5'd19) ? 5'd0 : line_lane + 5'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        pending[c] <= 1'b0;
      end else begin
        pending[c] <= mine && line_otn;
      end
    end

    always_ff @(posedge clk) begin
      if (mine && line_otn) begin
        pending_lane[c] <= line_lane;
        pending_words[c] <= {line_block[263:198], line_block[131:66]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[c] <= '0;
        lane_marker[c] <= '0;
      end else begin
        for (int n = 0; n < 20; n++) begin
          logic open;
          open = usable[(20*c+n)/5];
          if (mine && !line_otn) begin
            lane_valid[c][n] <= open && (line_lane[2:0] == 3'(n / 4));
            lane_marker[c][n] <= open && (line_lane[2:0] == 3'(n / 4)) && (line_kind == KIND_MARKER);
          end else if (mine) begin
            lane_valid[c][n] <= open && ((line_lane == 5'(n)) || (next_lane == 5'(n)));
            lane_marker[c][n] <= 1'b0;
          end else if (pending[c]) begin
            lane_valid[c][n] <= open && ((pending_lane[c] == 5'(n))
                                         || (((pending_lane[c] == 5'd19) ? 5'd0 : pending_lane[c] + 5'd1) == 5'(n)));
            lane_marker[c][n] <= 1'b0;
          end else begin
            lane_valid[c][n] <= 1'b0;
            lane_marker[c][n] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mine && !line_otn) begin
        block[c] <= line_block;
      end else if (mine) begin
        block[c][66*line_lane[1:0] +: 66] <= line_block[65:0];
        block[c][66*next_lane[1:0] +: 66] <= line_block[197:132];
      end else if (pending[c]) begin
        block[c][66*pending_lane[c][1:0] +: 66] <= pending_words[c][65:0];
        block[c][66*2'(pending_lane[c][1:0]+2'd1) +: 66] <= pending_words[c][131:66];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 20; n++) begin
        tx_valid[20*c+n] = lane_valid[c][n];
        tx_marker[20*c+n] = lane_marker[c][n];
        tx_block[66*(20*c+n) +: 66] = block[c][66*(n%4) +: 66];
      end
    end
  end

endmodule
