module control_access (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic         request_write,
  input  logic [5:0]   request_index,
  input  logic [2:0]   request_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  output logic         command_start,
  output logic [2:0]   command,
  input  logic         command_busy,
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
  logic [31:0] counter_value;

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
      LAST_SEQUENCE_A: read_value = {16'd0, a_last_sequence};
      LAST_EGRESS_A:   read_value = a_last_egress;
      LAST_SEQUENCE_B: read_value = {16'd0, b_last_sequence};
      LAST_EGRESS_B:   read_value = b_last_egress;
      default:         read_value = counter_read ? counter_value : 32'd0;
    endcase
  end

  // One request at a time: act, acknowledge, and wait for the request to drop. After a core reset
  // the request must be seen low once, because one raised before the reset has already been
  // answered with an error on the apb side.
  logic perform;
  logic waiting;
  logic armed;

  assign perform = request_sync & ~acknowledge & ~waiting & armed;

  // a counter is cleared in the cycle in which it is read, so no event falls between
  assign counter_clear = (perform && !request_write && counter_read) ? 14'(1) << counter_index : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      waiting <= 1'b0;
      armed <= 1'b0;
      read_data <= '0;
      command_start <= 1'b0;
      command <= '0;
    end else begin
      command_start <= 1'b0;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      // the only write that crosses is TOD_COMMAND
      if (perform) begin
        if (request_write) begin
          command_start <= 1'b1;
          command <= request_data;
          waiting <= 1'b1;
        end else begin
          read_data <= read_value;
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
