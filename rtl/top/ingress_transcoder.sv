module ingress_transcoder (
  input  logic [263:0] group,
  input  logic         otn,
  input  logic         frame,
  output logic [256:0] block
);

  logic [255:0] stream;
  logic [3:0]   data_flags;
  logic [2:0]   first_control;
  logic         all_data;

  for (genvar i = 0; i < 4; i++) begin : g_block
    assign stream[64*i +: 64] = group[66*i + 2 +: 64];
    assign data_flags[i] = (group[66*i +: 2] == 2'b10);
  end

  assign all_data = &data_flags;

  always_comb begin
    first_control = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (~data_flags[i]) begin
        first_control = i[2:0];
      end
    end
  end

  // IEEE 802.3 Clause 91.5.2.5: payloads after the first control block move down by the 4 dropped type bits
  always_comb begin
    if (otn) begin
      block = {group[255:0], frame};
    end else if (all_data) begin
      block = {stream, 1'b1};
    end else begin
      block[0] = 1'b0;
      block[4:1] = data_flags;
      for (int p = 5; p < 257; p++) begin
        if ((p - 5) < 64 * first_control) begin
          block[p] = stream[p - 5];
        end else begin
          block[p] = stream[p - 1];
        end
      end
    end
  end

endmodule
