module egress_scrambler (
  input  logic         clk,
  input  logic         reset,
  input  logic         fcs_valid,
  input  logic [1:0]   fcs_kind,
  input  logic         fcs_client,
  input  logic         fcs_otn,
  input  logic [4:0]   fcs_lane,
  input  logic [255:0] fcs_view,
  input  logic [3:0]   fcs_control,
  input  logic [31:0]  fcs_type,
  input  logic [127:0] fcs_select,
  input  logic [31:0]  fcs_change,
  output logic         line_valid,
  output logic [1:0]   line_kind,
  output logic         line_client,
  output logic         line_otn,
  output logic [4:0]   line_lane,
  output logic [263:0] line_block
);

  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // scrambler x^58 + x^39 + 1 in transmission order, history bit j being the output j+1 bits back.
  // Each output bit is written out as the sum of the data and history bits that it depends on, so
  // that it synthesizes as one balanced tree and not as a chain through earlier output bits.
  function automatic logic [128*186-1:0] scramble_masks();
    logic [185:0] mask;
    for (int k = 0; k < 128; k++) begin
      mask = '0;
      mask[k] = 1'b1;
      if (k >= 39) begin
        mask = mask ^ scramble_masks[186*(k-39) +: 186];
      end else begin
        mask[128+38-k] = mask[128+38-k] ^ 1'b1;
      end
      if (k >= 58) begin
        mask = mask ^ scramble_masks[186*(k-58) +: 186];
      end else begin
        mask[128+57-k] = mask[128+57-k] ^ 1'b1;
      end
      scramble_masks[186*k +: 186] = mask;
    end
  endfunction

  localparam logic [128*186-1:0] SCRAMBLE_MASKS = scramble_masks();

  function automatic logic [185:0] scramble(input logic [127:0] data, input logic [57:0] history);
    logic [185:0] source;
    logic [127:0] result;
    source = {history, data};
    for (int k = 0; k < 128; k++) begin
      result[k] = ^(source & SCRAMBLE_MASKS[186*k +: 186]);
    end
    for (int j = 0; j < 58; j++) begin
      scramble[128+j] = result[127-j];
    end
    scramble[127:0] = result;
  endfunction

  logic [255:0] view;
  logic [255:0] payload;
  logic         fill;
  logic         scrambled;
  logic [57:0]  history [2];
  logic [185:0] first_half;

  // FCS bytes take the residue of the field change
  always_comb begin
    view = fcs_view;
    for (int v = 0; v < 32; v++) begin
      for (int m = 0; m < 4; m++) begin
        if (fcs_select[4*v+m]) begin
          view[8*v +: 8] = view[8*v +: 8] ^ fcs_change[8*m +: 8];
        end
      end
    end
  end

  // fill slots carry whatever their look-ahead read brought, which is replaced here
  assign fill = !fcs_otn && ((fcs_kind == KIND_IDLE) || (fcs_kind == KIND_ERROR));

  // control blocks get their type byte back in front
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (fill && fcs_kind == KIND_ERROR) begin
        payload[64*i +: 64] = {{8{7'h1E}}, 8'h1E};
      end else if (fill) begin
        payload[64*i +: 64] = {56'h0, 8'h1E};
      end else if (fcs_control[i] && !fcs_otn) begin
        payload[64*i +: 64] = {view[64*i +: 56], fcs_type[8*i +: 8]};
      end else begin
        payload[64*i +: 64] = view[64*i +: 64];
      end
    end
  end

  assign scrambled = fcs_valid && !fcs_otn && (fcs_kind != KIND_MARKER);

  // the halves are scrambled in consecutive cycles, and the client's next block comes two cycles
  // later, after the second half has updated the history
  assign first_half = scramble(payload[127:0], history[fcs_client]);

  logic         half_valid;
  logic [1:0]   half_kind;
  logic         half_client;
  logic         half_otn;
  logic [4:0]   half_lane;
  logic [3:0]   half_control;
  logic         half_scrambled;
  logic [127:0] half_done;
  logic [57:0]  half_history;
  logic [127:0] half_rest;
  logic [185:0] second_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      half_scrambled <= 1'b0;
    end else begin
      half_valid <= fcs_valid;
      half_scrambled <= scrambled;
    end
  end

  always_ff @(posedge clk) begin
    half_kind <= fcs_kind;
    half_client <= fcs_client;
    half_otn <= fcs_otn;
    half_lane <= fcs_lane;
    half_control <= fill ? 4'hF : fcs_control;
    half_done <= scrambled ? first_half[127:0] : payload[127:0];
    half_history <= first_half[185:128];
    half_rest <= payload[255:128];
  end

  assign second_half = scramble(half_rest, half_history);

  always_ff @(posedge clk) begin
    if (reset) begin
      history[0] <= '0;
      history[1] <= '0;
    end else if (half_scrambled) begin
      history[half_client] <= second_half[185:128];
    end
  end

  // 66-bit blocks with their sync headers, OTN words with zero headers
  always_comb begin
    logic [255:0] bits;
    bits = {half_scrambled ? second_half[127:0] : half_rest, half_done};
    for (int i = 0; i < 4; i++) begin
      line_block[66*i +: 66] = {bits[64*i +: 64], half_otn ? 2'b00 : (half_control[i] ? 2'b01 : 2'b10)};
    end
  end

  assign line_valid = half_valid;
  assign line_kind = half_kind;
  assign line_client = half_client;
  assign line_otn = half_otn;
  assign line_lane = half_lane;

endmodule
