module egress_fcs_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         value_valid,
  input  logic [1:0]   value_kind,
  input  logic         value_client,
  input  logic         value_otn,
  input  logic [4:0]   value_lane,
  input  logic [255:0] value_view,
  input  logic [3:0]   value_control,
  input  logic [31:0]  value_type,
  input  logic [3:0]   value_patch,
  input  logic [7:0]   value_region_word,
  input  logic [1:0]   value_variant,
  input  logic         value_first,
  input  logic         value_checksum_update,
  input  logic [15:0]  value_checksum,
  input  logic [63:0]  value_correction,
  input  logic [15:0]  value_old_checksum,
  input  logic [63:0]  value_old_correction,
  input  logic [31:0]  value_old_reserved,
  input  logic         value_fcs,
  input  logic [5:0]   value_fcs_position,
  input  logic [31:0]  value_power,
  input  logic         value_fcs_split,
  input  logic [31:0]  next_power,
  output logic         fcs_valid,
  output logic [1:0]   fcs_kind,
  output logic         fcs_client,
  output logic         fcs_otn,
  output logic [4:0]   fcs_lane,
  output logic [255:0] fcs_view,
  output logic [3:0]   fcs_control,
  output logic [31:0]  fcs_type,
  output logic [127:0] fcs_select,
  output logic [31:0]  fcs_change
);

  // The region runs from two bytes before the PTP header to the end of the reserved field, and
  // its bit n is bit n mod 8 of byte n/8. Its share of the CRC register at the region end, times
  // x^-32, is x^(175-n) mod the polynomial. The factor x^-32 is taken back by the power of the
  // distance to the frame end, which counts the four FCS bytes.
  function automatic logic [176*32-1:0] bit_residues();
    logic [31:0] value;
    value = 32'h8000_0000;
    for (int n = 175; n >= 0; n--) begin
      bit_residues[32*n +: 32] = value;
      value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB8_8320 : 32'h0);
    end
  endfunction

  localparam logic [176*32-1:0] BIT_RESIDUES = bit_residues();

  logic [255:0] window;
  logic [31:0]  window_mask;
  logic [2:0]   shift;
  logic [255:0] patched;
  logic [175:0] change;
  logic [31:0]  residue;

  // new field bytes in the 32-byte window
  assign shift = (value_variant == 2'd0 || value_variant == 2'd3) ? 3'd4 : 3'd0;

  always_comb begin
    window = '0;
    window_mask = '0;
    for (int t = 0; t < 22; t++) begin
      if (t < 2) begin
        window[8*(t+32'(shift)) +: 8] = value_checksum[15-8*t -: 8];
        window_mask[t+32'(shift)] = value_checksum_update;
      end else if (t >= 10 && t < 18) begin
        window[8*(t+32'(shift)) +: 8] = value_correction[63-8*(t-10) -: 8];
        window_mask[t+32'(shift)] = 1'b1;
      end else if (t >= 18) begin
        window_mask[t+32'(shift)] = 1'b1;
      end
    end
  end

  always_comb begin
    patched = value_view;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (value_patch[i] && window_mask[8*value_region_word[2*i +: 2]+j]) begin
          patched[64*i+8*j +: 8] = window[64*value_region_word[2*i +: 2]+8*j +: 8];
        end
      end
    end
  end

  // field change and its CRC residue
  always_comb begin
    change = '0;
    for (int t = 0; t < 2; t++) begin
      change[8*t +: 8] = value_checksum_update ? (value_old_checksum[15-8*t -: 8] ^ value_checksum[15-8*t -: 8]) : 8'h00;
    end
    for (int t = 0; t < 8; t++) begin
      change[8*(t+10) +: 8] = value_old_correction[63-8*t -: 8] ^ value_correction[63-8*t -: 8];
    end
    for (int t = 0; t < 4; t++) begin
      change[8*(t+18) +: 8] = value_old_reserved[31-8*t -: 8];
    end
  end

  always_comb begin
    residue = '0;
    for (int n = 0; n < 176; n++) begin
      if (n < 16 || n >= 80) begin
        residue = residue ^ (change[n] ? BIT_RESIDUES[32*n +: 32] : 32'h0);
      end
    end
  end

  logic [31:0]  kept_residue [2];

  always_ff @(posedge clk) begin
    if (value_first) begin
      kept_residue[value_client] <= residue;
    end
  end

  logic         stage_valid;
  logic [1:0]   stage_kind;
  logic         stage_client;
  logic         stage_otn;
  logic [4:0]   stage_lane;
  logic [255:0] stage_view;
  logic [3:0]   stage_control;
  logic [31:0]  stage_type;
  logic         stage_fcs;
  logic [5:0]   stage_fcs_position;
  logic [31:0]  stage_power;
  logic [31:0]  change_at_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_fcs <= 1'b0;
    end else begin
      stage_valid <= value_valid;
      stage_fcs <= value_fcs;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= value_kind;
    stage_client <= value_client;
    stage_otn <= value_otn;
    stage_lane <= value_lane;
    stage_view <= patched;
    stage_control <= value_control;
    stage_type <= value_type;
    stage_fcs_position <= value_fcs_position;
    stage_power <= value_fcs_split ? next_power : value_power;
  end

  // residue carried from the region end to the frame end
  egress_crc_multiply carry_to_end (
    .left    (kept_residue[stage_client]),
    .right   (stage_power),
    .product (change_at_end)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fcs_valid <= 1'b0;
      fcs_select <= '0;
    end else begin
      fcs_valid <= stage_valid;
      for (int v = 0; v < 32; v++) begin
        for (int m = 0; m < 4; m++) begin
          fcs_select[4*v+m] <= stage_fcs && (stage_fcs_position == 6'(v - m));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fcs_kind <= stage_kind;
    fcs_client <= stage_client;
    fcs_otn <= stage_otn;
    fcs_lane <= stage_lane;
    fcs_view <= stage_view;
    fcs_control <= stage_control;
    fcs_type <= stage_type;
    fcs_change <= change_at_end;
  end

endmodule
