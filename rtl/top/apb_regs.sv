module apb_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [1:0]  protocol,
  output logic [1:0]  ptp_enable,
  output logic [14:0] marker_spacing,
  output logic [47:0] set_sec,
  output logic [29:0] set_ns,
  output logic [31:0] adjust_ns,
  output logic [31:0] inc_frac,
  output logic [3:0]  inc_ns,
  input  logic [47:0] snapshot_sec,
  input  logic [29:0] snapshot_ns,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_index,
  output logic [2:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_0001;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] MARKER_SPACING = 12'h008;
  localparam logic [11:0] STATUS_A = 12'h010;
  localparam logic [11:0] STATUS_B = 12'h014;
  localparam logic [11:0] TOD_INC_FRAC = 12'h020;
  localparam logic [11:0] TOD_INC_NS = 12'h024;
  localparam logic [11:0] TOD_SEC_HI = 12'h028;
  localparam logic [11:0] TOD_SEC_LO = 12'h02C;
  localparam logic [11:0] TOD_NS = 12'h030;
  localparam logic [11:0] TOD_ADJUST = 12'h034;
  localparam logic [11:0] TOD_COMMAND = 12'h038;
  localparam logic [11:0] FIRST_COUNTER = 12'h040;
  localparam logic [11:0] LAST_COUNTER = 12'h084;

  // decode
  logic mapped;
  logic core_read;
  logic core_write;
  logic core_side;
  logic counter_address;

  assign counter_address = (paddr >= FIRST_COUNTER) & (paddr <= LAST_COUNTER) & (paddr[1:0] == 2'b00);

  always_comb begin
    mapped = 1'b0;
    core_read = 1'b0;
    core_write = 1'b0;
    core_side = 1'b0;
    case (paddr)
      ID, CONTROL, MARKER_SPACING, TOD_INC_FRAC, TOD_INC_NS, TOD_SEC_HI, TOD_SEC_LO, TOD_NS, TOD_ADJUST: begin
        mapped = 1'b1;
      end
      STATUS_A, STATUS_B: begin
        mapped = 1'b1;
        core_read = 1'b1;
      end
      TOD_COMMAND: begin
        mapped = 1'b1;
        core_write = 1'b1;
        core_side = 1'b1;
      end
      default: begin
        if (counter_address) begin
          mapped = 1'b1;
          core_read = 1'b1;
          core_side = 1'b1;
        end
      end
    endcase
  end

  // the snapshot is copied here when its command completes, so the core reset does not clear it
  logic [47:0] snapshot_sec_held;
  logic [29:0] snapshot_ns_held;
  logic [31:0] local_value;

  always_comb begin
    case (paddr)
      ID:             local_value = ID_VALUE;
      CONTROL:        local_value = {26'd0, ptp_enable, 2'b00, protocol};
      MARKER_SPACING: local_value = {17'd0, marker_spacing};
      TOD_INC_FRAC:   local_value = inc_frac;
      TOD_INC_NS:     local_value = {28'd0, inc_ns};
      TOD_SEC_HI:     local_value = {16'd0, snapshot_sec_held[47:32]};
      TOD_SEC_LO:     local_value = snapshot_sec_held[31:0];
      TOD_NS:         local_value = {2'd0, snapshot_ns_held};
      TOD_ADJUST:     local_value = adjust_ns;
      default:        local_value = 32'd0;
    endcase
  end

  // acknowledge from core_clk, read_data stable while it is raised
  logic acknowledge_sync;

  sync_cell u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // transfer states
  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    WAIT_ACKNOWLEDGE,
    COMPLETE
  } state_t;

  state_t state;
  logic   setup;
  logic   to_core;
  logic   snapshot_taken;

  assign setup = psel & ~penable;
  assign to_core = pwrite ? core_write : core_read;
  assign snapshot_taken = request_write & request_data[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (!mapped || (core_side && core_reset)) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
              state <= COMPLETE;
            end else if (to_core && !core_reset) begin
              request_write <= pwrite;
              request_index <= paddr[7:2];
              request_data <= pwdata[2:0];
              state <= WAIT_IDLE;
            end else begin
              pready <= 1'b1;
              prdata <= pwrite ? 32'd0 : local_value;
              state <= COMPLETE;
            end
          end
        end
        // The previous request must have been released on both sides. A core reset ends the wait
        // with an error, because the core side drops its acknowledge and may never act.
        WAIT_IDLE: begin
          if (core_reset) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= COMPLETE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (core_reset) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= COMPLETE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            prdata <= request_write ? 32'd0 : read_data;
            state <= COMPLETE;
          end
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // registers of this domain, written as the transfer completes
  logic write_now;

  assign write_now = psel & penable & pready & pwrite & ~pslverr;

  always_ff @(posedge clk) begin
    if (reset) begin
      protocol <= 2'b00;
      ptp_enable <= 2'b11;
      marker_spacing <= 15'd16384;
      set_sec <= '0;
      set_ns <= '0;
      adjust_ns <= '0;
      inc_frac <= '0;
      inc_ns <= 4'd1;
    end else if (write_now) begin
      case (paddr)
        CONTROL: begin
          protocol <= pwdata[1:0];
          ptp_enable <= pwdata[5:4];
        end
        MARKER_SPACING: begin
          marker_spacing <= (pwdata[14:0] < 15'd64) ? 15'd64 : pwdata[14:0];
        end
        TOD_INC_FRAC: begin
          inc_frac <= pwdata;
        end
        TOD_INC_NS: begin
          inc_ns <= pwdata[3:0];
        end
        TOD_SEC_HI: begin
          set_sec[47:32] <= pwdata[15:0];
        end
        TOD_SEC_LO: begin
          set_sec[31:0] <= pwdata;
        end
        TOD_NS: begin
          set_ns <= pwdata[29:0];
        end
        TOD_ADJUST: begin
          adjust_ns <= pwdata;
        end
        default: begin
        end
      endcase
    end
  end

  // the core holds its snapshot from before the acknowledge until the next command
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_sec_held <= '0;
      snapshot_ns_held <= '0;
    end else if (state == WAIT_ACKNOWLEDGE && acknowledge_sync && !core_reset && snapshot_taken) begin
      snapshot_sec_held <= snapshot_sec;
      snapshot_ns_held <= snapshot_ns;
    end
  end

endmodule
