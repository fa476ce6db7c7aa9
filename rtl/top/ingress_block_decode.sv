module ingress_block_decode (
  input  logic [65:0] block,
  output logic [1:0]  kind,
  output logic [2:0]  term_bytes,
  output logic [20:0] facts
);

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_TERM = 2'd3;

  logic [7:0]  byte_value [8];
  logic [15:0] word_0;
  logic [15:0] word_4;
  logic        data;
  logic        control;

  for (genvar j = 0; j < 8; j++) begin : g_byte
    assign byte_value[j] = block[2 + 8*j +: 8];
  end

  // fields are big-endian, so the earlier byte is the high half
  assign word_0 = {byte_value[0], byte_value[1]};
  assign word_4 = {byte_value[4], byte_value[5]};

  // sync header 01 on the wire is data, 10 control
  assign data = (block[1:0] == 2'b10);
  assign control = (block[1:0] == 2'b01);

  always_comb begin
    kind = KIND_OTHER;
    term_bytes = 3'd0;
    if (data) begin
      kind = KIND_DATA;
    end else if (control) begin
      case (byte_value[0])
        8'h78: kind = KIND_START;
        8'h87: begin
          kind = KIND_TERM;
          term_bytes = 3'd0;
        end
        8'h99: begin
          kind = KIND_TERM;
          term_bytes = 3'd1;
        end
        8'hAA: begin
          kind = KIND_TERM;
          term_bytes = 3'd2;
        end
        8'hB4: begin
          kind = KIND_TERM;
          term_bytes = 3'd3;
        end
        8'hCC: begin
          kind = KIND_TERM;
          term_bytes = 3'd4;
        end
        8'hD2: begin
          kind = KIND_TERM;
          term_bytes = 3'd5;
        end
        8'hE1: begin
          kind = KIND_TERM;
          term_bytes = 3'd6;
        end
        8'hFF: begin
          kind = KIND_TERM;
          term_bytes = 3'd7;
        end
        default: kind = KIND_OTHER;
      endcase
    end
  end

  // header tests at the two byte alignments a field can take within a block
  assign facts[0] = (word_4 == 16'h8100);
  assign facts[1] = (word_4 == 16'h88F7);
  assign facts[2] = (word_4 == 16'h0800);
  assign facts[3] = (word_0 == 16'h88F7);
  assign facts[4] = (word_0 == 16'h0800);
  assign facts[5] = (byte_value[6][3:1] == 3'd0);
  assign facts[6] = (byte_value[7][3:0] == 4'd2);
  assign facts[7] = (byte_value[2][3:1] == 3'd0);
  assign facts[8] = (byte_value[3][3:0] == 4'd2);
  assign facts[9] = (word_0 >= 16'd44);
  assign facts[10] = (word_4 >= 16'd44);
  assign facts[11] = (byte_value[6] == 8'h45);
  assign facts[12] = (byte_value[2] == 8'h45);
  assign facts[13] = (word_0 >= 16'd72);
  assign facts[14] = (word_4 >= 16'd72);
  assign facts[15] = (word_4[13:0] == 14'd0);
  assign facts[16] = (word_0[13:0] == 14'd0);
  assign facts[17] = (byte_value[7] == 8'd17);
  assign facts[18] = (byte_value[3] == 8'd17);
  assign facts[19] = (word_4 == 16'd319);
  assign facts[20] = (word_0 == 16'd319);

endmodule
