module control_lane_status (
  input  logic         clk,
  input  logic         reset,
  input  logic [19:0]  lane_locked,
  input  logic [99:0]  lane_id,
  output logic [19:0]  logical_locked
);

  // one physical lane is visited per cycle and its lock entered under its logical number. Each
  // sweep of 20 lanes replaces the previous result, so a lane that loses lock or changes number
  // leaves no stale bit.
  logic [4:0]  index;
  logic [19:0] gather;
  logic [19:0] entry;
  logic [4:0]  number;

  assign number = lane_id[5*index +: 5];

  always_comb begin
    entry = gather;
    if (lane_locked[index] && number < 5'd20) begin
      entry[number] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index <= '0;
      gather <= '0;
      logical_locked <= '0;
    end else if (index == 5'd19) begin
      index <= '0;
      gather <= '0;
      logical_locked <= entry;
    end else begin
      index <= index + 5'd1;
      gather <= entry;
    end
  end

endmodule
