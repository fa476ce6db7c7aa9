module reorder_select #(
  parameter int WIDTH = 85
) (
  input  logic                 clk,
  input  logic                 advance,
  input  logic [19:0]          select,
  input  logic [20*WIDTH-1:0]  heads,
  output logic [WIDTH-1:0]     selected
);

  logic [WIDTH-1:0] half_choice [2];
  logic [WIDTH-1:0] half_held [2];
  logic             low_half_held;

  // first stage: one of ten lanes in each half of the client
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_choice[h] = '0;
      for (int l = 0; l < 10; l++) begin
        if (select[10*h + l]) begin
          half_choice[h] = half_choice[h] | heads[(10*h + l)*WIDTH +: WIDTH];
        end
      end
    end
  end

  // loaded every cycle, because the second stage takes it only in the cycle after a pop
  always_ff @(posedge clk) begin
    half_held[0] <= half_choice[0];
    half_held[1] <= half_choice[1];
    low_half_held <= |select[9:0];
  end

  // second stage: one of the two halves
  always_ff @(posedge clk) begin
    if (advance) begin
      selected <= low_half_held ? half_held[0] : half_held[1];
    end
  end

endmodule
