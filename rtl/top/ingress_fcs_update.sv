module ingress_fcs_update (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear_a,
  input  logic         clear_b,
  input  logic         in_valid,
  input  logic         in_client,
  input  logic         in_otn,
  input  logic         in_frame,
  input  logic [263:0] in_data,
  input  logic [31:0]  in_state,
  input  logic [4:0]   in_shift,
  input  logic         in_fcs_here,
  input  logic         in_fcs_enable,
  input  logic [3:0]   in_lead_block,
  input  logic [3:0]   in_term_block,
  input  logic [2:0]   in_term_bytes,
  output logic         out_valid,
  output logic         out_client,
  output logic         out_otn,
  output logic         out_frame,
  output logic [263:0] out_data
);

  logic [1:0] client_clear;

  assign client_clear = {clear_b, clear_a};

  // t4 to t6: advance the state to the first FCS byte, 8 to 128 bits at a time

  logic [31:0] advance_8;
  logic [31:0] advance_16;
  logic [31:0] advance_32;
  logic [31:0] advance_64;
  logic [31:0] advance_128;
  logic [31:0] after_8;
  logic [31:0] after_16;
  logic [31:0] after_32;
  logic [31:0] after_64;
  logic [31:0] after_128;

  logic         fourth_valid;
  logic         fourth_client;
  logic         fourth_otn;
  logic         fourth_frame;
  logic [263:0] fourth_data;
  logic [31:0]  fourth_state;
  logic [2:0]   fourth_shift;
  logic         fourth_fcs_here;
  logic         fourth_fcs_enable;
  logic [3:0]   fourth_lead_block;
  logic [3:0]   fourth_term_block;
  logic [2:0]   fourth_term_bytes;

  logic         fifth_valid;
  logic         fifth_client;
  logic         fifth_otn;
  logic         fifth_frame;
  logic [263:0] fifth_data;
  logic [31:0]  fifth_state;
  logic         fifth_shift;
  logic         fifth_fcs_here;
  logic         fifth_fcs_enable;
  logic [3:0]   fifth_lead_block;
  logic [3:0]   fifth_term_block;
  logic [2:0]   fifth_term_bytes;

  logic         sixth_valid;
  logic         sixth_client;
  logic         sixth_otn;
  logic         sixth_frame;
  logic [263:0] sixth_data;
  logic [31:0]  sixth_correction;
  logic         sixth_fcs_here;
  logic         sixth_fcs_enable;
  logic [3:0]   sixth_lead_block;
  logic [3:0]   sixth_term_block;
  logic [2:0]   sixth_term_bytes;

  ingress_crc_shift #(.BITS(8)) u_advance_8 (
    .state   (in_state),
    .shifted (advance_8)
  );

  assign after_8 = in_shift[0] ? advance_8 : in_state;

  ingress_crc_shift #(.BITS(16)) u_advance_16 (
    .state   (after_8),
    .shifted (advance_16)
  );

  assign after_16 = in_shift[1] ? advance_16 : after_8;

  always_ff @(posedge clk) begin
    if (reset) begin
      fourth_valid <= 1'b0;
    end else begin
      fourth_valid <= in_valid & ~client_clear[in_client];
    end
  end

  always_ff @(posedge clk) begin
    fourth_client <= in_client;
    fourth_otn <= in_otn;
    fourth_frame <= in_frame;
    fourth_data <= in_data;
    fourth_state <= after_16;
    fourth_shift <= in_shift[4:2];
    fourth_fcs_here <= in_fcs_here;
    fourth_fcs_enable <= in_fcs_enable;
    fourth_lead_block <= in_lead_block;
    fourth_term_block <= in_term_block;
    fourth_term_bytes <= in_term_bytes;
  end

  ingress_crc_shift #(.BITS(32)) u_advance_32 (
    .state   (fourth_state),
    .shifted (advance_32)
  );

  assign after_32 = fourth_shift[0] ? advance_32 : fourth_state;

  ingress_crc_shift #(.BITS(64)) u_advance_64 (
    .state   (after_32),
    .shifted (advance_64)
  );

  assign after_64 = fourth_shift[1] ? advance_64 : after_32;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifth_valid <= 1'b0;
    end else begin
      fifth_valid <= fourth_valid & ~client_clear[fourth_client];
    end
  end

  always_ff @(posedge clk) begin
    fifth_client <= fourth_client;
    fifth_otn <= fourth_otn;
    fifth_frame <= fourth_frame;
    fifth_data <= fourth_data;
    fifth_state <= after_64;
    fifth_shift <= fourth_shift[2];
    fifth_fcs_here <= fourth_fcs_here;
    fifth_fcs_enable <= fourth_fcs_enable;
    fifth_lead_block <= fourth_lead_block;
    fifth_term_block <= fourth_term_block;
    fifth_term_bytes <= fourth_term_bytes;
  end

  ingress_crc_shift #(.BITS(128)) u_advance_128 (
    .state   (fifth_state),
    .shifted (advance_128)
  );

  assign after_128 = fifth_shift ? advance_128 : fifth_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      sixth_valid <= 1'b0;
    end else begin
      sixth_valid <= fifth_valid & ~client_clear[fifth_client];
    end
  end

  always_ff @(posedge clk) begin
    sixth_client <= fifth_client;
    sixth_otn <= fifth_otn;
    sixth_frame <= fifth_frame;
    sixth_data <= fifth_data;
    sixth_correction <= after_128;
    sixth_fcs_here <= fifth_fcs_here;
    sixth_fcs_enable <= fifth_fcs_enable;
    sixth_lead_block <= fifth_lead_block;
    sixth_term_block <= fifth_term_block;
    sixth_term_bytes <= fifth_term_bytes;
  end

  // FCS patch; the tail of a split FCS uses the correction kept from the group before

  logic [31:0]  correction_held [2];
  logic [31:0]  correction;
  logic [95:0]  placed;
  logic [63:0]  lead_pattern;
  logic [63:0]  term_pattern;

  assign correction = sixth_fcs_here ? sixth_correction : correction_held[sixth_client];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_clear[c]) begin
        correction_held[c] <= '0;
      end else if (sixth_valid & sixth_fcs_here & (sixth_client == c[0])) begin
        correction_held[c] <= sixth_correction;
      end
    end
  end

  // FCS byte i lands in byte (term_bytes + 1 + i) of a window made of the data block and the terminate block less 4 bytes
  assign placed = {64'd0, correction} << (8 * ({5'd0, sixth_term_bytes} + 8'd1));
  assign lead_pattern = {placed[39:0], 24'd0};
  assign term_pattern = {placed[95:40], 8'd0};

  always_comb begin
    out_data = sixth_data;
    for (int i = 0; i < 4; i++) begin
      if (sixth_fcs_enable & sixth_lead_block[i]) begin
        out_data[66*i + 2 +: 64] = sixth_data[66*i + 2 +: 64] ^ lead_pattern;
      end
      if (sixth_fcs_enable & sixth_term_block[i]) begin
        out_data[66*i + 2 +: 64] = sixth_data[66*i + 2 +: 64] ^ term_pattern;
      end
    end
  end

  assign out_valid = sixth_valid & ~client_clear[sixth_client];
  assign out_client = sixth_client;
  assign out_otn = sixth_otn;
  assign out_frame = sixth_frame;

endmodule
