module control_access (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic         request_write,
  input  logic [5:0]   request_index,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic [31:0]  inc_frac,
  output logic [3:0]   inc_ns,
  output logic         command_start,
  output logic [2:0]   command,
  input  logic         command_busy,
  input  logic [47:0]  snapshot_sec,
  input  logic [29:0]  snapshot_ns,
  input  logic [19:0]  a_logical_locked,
  input  logic [19:0]  b_logical_locked,
  input  logic         a_aligned,
  input  logic         b_aligned,
  input  logic [447:0] counters,
  output logic [13:0]  counter_clear,
  input  logic [15:0]  a_last_sequence,
  input  logic [31:0]  a_last_egress,
  input  logic [15:0]  b_last_sequence,
  input  logic [31:0]  b_last_egress
);

  // word addresses
  localparam logic [5:0] STATUS_A = 6'h04;
  localparam logic [5:0] STATUS_B = 6'h05;
  localparam logic [5:0] TOD_INC_FRAC = 6'h08;
  localparam logic [5:0] TOD_INC_NS = 6'h09;
  localparam logic [5:0] TOD_SEC_HI = 6'h0A;
  localparam logic [5:0] TOD_SEC_LO = 6'h0B;
  localparam logic [5:0] TOD_NS = 6'h0C;
  localparam logic [5:0] TOD_COMMAND = 6'h0E;
  localparam logic [5:0] PTP_STAMPED_A = 6'h10;
  localparam logic [5:0] LAST_SEQUENCE_A = 6'h14;
  localparam logic [5:0] LAST_EGRESS_A = 6'h15;
  localparam logic [5:0] LAST_SEQUENCE_B = 6'h16;
  localparam logic [5:0] LAST_EGRESS_B = 6'h17;
  localparam logic [5:0] MAP_OVERFLOW_A = 6'h18;
  localparam logic [5:0] ALIGN_LOSS_B = 6'h21;

  // request from apb_clk, its fields stable while it is raised
  logic request_sync;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // counters in address order, 0x040 to 0x04C and 0x060 to 0x084
  logic [4:0] counter_index;
  logic       counter_read;

  always_comb begin
    counter_read = 1'b0;
    counter_index = '0;
    if (request_index >= PTP_STAMPED_A && request_index < LAST_SEQUENCE_A) begin
      counter_read = 1'b1;
      counter_index = 5'(request_index - PTP_STAMPED_A);
    end else if (request_index >= MAP_OVERFLOW_A && request_index <= ALIGN_LOSS_B) begin
      counter_read = 1'b1;
      counter_index = 5'(request_index - MAP_OVERFLOW_A + 6'd4);
    end
  end

  logic [31:0] read_value;
  logic [31:0] sec_high;
  logic [31:0] sec_low;
  logic [31:0] counter_value;

  assign sec_high = {16'd0, snapshot_sec[47:32]};
  assign sec_low = snapshot_sec[31:0];

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < 14; i++) begin
      if (counter_index == 5'(i)) begin
        counter_value = counter_value | counters[32*i +: 32];
      end
    end
  end

  always_comb begin
    case (request_index)
      STATUS_A:        read_value = {a_aligned, 11'd0, a_logical_locked};
      STATUS_B:        read_value = {b_aligned, 11'd0, b_logical_locked};
      TOD_INC_FRAC:    read_value = inc_frac;
      TOD_INC_NS:      read_value = {28'd0, inc_ns};
      TOD_SEC_HI:      read_value = sec_high;
      TOD_SEC_LO:      read_value = sec_low;
      TOD_NS:          read_value = {2'd0, snapshot_ns};
      LAST_SEQUENCE_A: read_value = {16'd0, a_last_sequence};
      LAST_EGRESS_A:   read_value = a_last_egress;
      LAST_SEQUENCE_B: read_value = {16'd0, b_last_sequence};
      LAST_EGRESS_B:   read_value = b_last_egress;
      default:         read_value = counter_read ? counter_value : 32'd0;
    endcase
  end

  // one request at a time: act, acknowledge, and wait for the request to drop
  logic perform;
  logic waiting;

  assign perform = request_sync & ~acknowledge & ~waiting;

  // a counter is cleared in the cycle in which it is read, so no event falls between
  assign counter_clear = (perform && !request_write && counter_read) ? 14'(1) << counter_index : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      read_data <= '0;
      inc_frac <= '0;
      inc_ns <= 4'd1;
      command_start <= 1'b0;
      command <= '0;
    end else begin
      command_start <= 1'b0;
      if (perform) begin
        if (!request_write) begin
          read_data <= read_value;
          acknowledge <= 1'b1;
        end else if (request_index == TOD_COMMAND) begin
          command_start <= 1'b1;
          command <= request_data[2:0];
          waiting <= 1'b1;
        end else begin
          if (request_index == TOD_INC_FRAC) begin
            inc_frac <= request_data;
          end
          if (request_index == TOD_INC_NS) begin
            inc_ns <= request_data[3:0];
          end
          acknowledge <= 1'b1;
        end
      end else if (waiting && !command_start && !command_busy) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
