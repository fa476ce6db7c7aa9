module control (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic         apb_core_reset,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic [19:0]  a_lane_locked,
  input  logic [99:0]  a_lane_id,
  input  logic [19:0]  b_lane_locked,
  input  logic [99:0]  b_lane_id,
  input  logic         a_aligned,
  input  logic         b_aligned,
  input  logic         a_align_lost,
  input  logic         b_align_lost,
  input  logic         a_stamped,
  input  logic         b_stamped,
  input  logic         a_corrected,
  input  logic         b_corrected,
  input  logic         a_map_overflow,
  input  logic         a_map_underflow,
  input  logic         a_demap_overflow,
  input  logic         a_demap_underflow,
  input  logic         b_map_overflow,
  input  logic         b_map_underflow,
  input  logic         b_demap_overflow,
  input  logic         b_demap_underflow,
  input  logic [15:0]  a_last_sequence,
  input  logic [31:0]  a_last_egress,
  input  logic [15:0]  b_last_sequence,
  input  logic [31:0]  b_last_egress,
  output logic         slot,
  output logic [15:0]  time_count,
  output logic [127:0] time_gray,
  output logic [47:0]  tod_sec,
  output logic [29:0]  tod_ns,
  output logic [31:0]  tod_frac,
  output logic         cfg_otn_a,
  output logic         cfg_otn_b,
  output logic         cfg_ptp_a,
  output logic         cfg_ptp_b,
  output logic [14:0]  cfg_marker_spacing
);

  // apb_clk side
  logic [1:0]  protocol;
  logic [1:0]  ptp_enable;
  logic [14:0] marker_spacing;
  logic [47:0] set_sec;
  logic [29:0] set_ns;
  logic [31:0] adjust_ns;
  logic [31:0] apb_inc_frac;
  logic [3:0]  apb_inc_ns;
  logic        request;
  logic        request_write;
  logic [5:0]  request_index;
  logic [2:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [47:0] snapshot_sec;
  logic [29:0] snapshot_ns;

  apb_regs u_apb_regs (
    .clk            (apb_clk),
    .reset          (apb_reset),
    .core_reset     (apb_core_reset),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .protocol       (protocol),
    .ptp_enable     (ptp_enable),
    .marker_spacing (marker_spacing),
    .set_sec        (set_sec),
    .set_ns         (set_ns),
    .adjust_ns      (adjust_ns),
    .inc_frac       (apb_inc_frac),
    .inc_ns         (apb_inc_ns),
    .snapshot_sec   (snapshot_sec),
    .snapshot_ns    (snapshot_ns),
    .request        (request),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  // static configuration into core_clk
  sync_cell #(
    .WIDTH (19)
  ) u_configuration_sync (
    .clk (core_clk),
    .d   ({ptp_enable[1], ptp_enable[0], protocol[1], protocol[0], marker_spacing}),
    .q   ({cfg_ptp_b, cfg_ptp_a, cfg_otn_b, cfg_otn_a, cfg_marker_spacing})
  );

  // The increment registers are synchronized bit by bit. A write may therefore give a mix of old and
  // new values for a cycle, which the time of day accepts.
  logic [31:0] inc_frac;
  logic [3:0]  inc_ns;

  sync_cell #(
    .WIDTH (36)
  ) u_increment_sync (
    .clk (core_clk),
    .d   ({apb_inc_ns, apb_inc_frac}),
    .q   ({inc_ns, inc_frac})
  );

  // core_clk side
  control_time_base u_time_base (
    .clk        (core_clk),
    .reset      (core_reset),
    .slot       (slot),
    .time_count (time_count),
    .time_gray  (time_gray)
  );

  logic        command_start;
  logic [2:0]  command;
  logic        command_busy;

  time_of_day u_time_of_day (
    .clk           (core_clk),
    .reset         (core_reset),
    .inc_frac      (inc_frac),
    .inc_ns        (inc_ns),
    .command_start (command_start),
    .command       (command),
    .set_sec       (set_sec),
    .set_ns        (set_ns),
    .adjust_ns     (adjust_ns),
    .busy          (command_busy),
    .tod_sec       (tod_sec),
    .tod_ns        (tod_ns),
    .tod_frac      (tod_frac),
    .snapshot_sec  (snapshot_sec),
    .snapshot_ns   (snapshot_ns)
  );

  // event counters in register order
  logic [13:0]  events;
  logic [13:0]  counter_clear;
  logic [447:0] counters;

  // the events come from units across the die and are registered before they are counted
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      events <= '0;
    end else begin
      events <= {b_align_lost, a_align_lost,
                 b_demap_underflow, b_demap_overflow, b_map_underflow, b_map_overflow,
                 a_demap_underflow, a_demap_overflow, a_map_underflow, a_map_overflow,
                 b_corrected, a_corrected, b_stamped, a_stamped};
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_counter
    control_counter u_counter (
      .clk       (core_clk),
      .reset     (core_reset),
      .increment (events[i]),
      .clear     (counter_clear[i]),
      .value     (counters[32*i +: 32])
    );
  end

  logic [19:0] a_logical_locked;
  logic [19:0] b_logical_locked;

  control_lane_status u_status_a (
    .clk            (core_clk),
    .reset          (core_reset),
    .lane_locked    (a_lane_locked),
    .lane_id        (a_lane_id),
    .logical_locked (a_logical_locked)
  );

  control_lane_status u_status_b (
    .clk            (core_clk),
    .reset          (core_reset),
    .lane_locked    (b_lane_locked),
    .lane_id        (b_lane_id),
    .logical_locked (b_logical_locked)
  );

  control_access u_access (
    .clk              (core_clk),
    .reset            (core_reset),
    .request          (request),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .command_start    (command_start),
    .command          (command),
    .command_busy     (command_busy),
    .a_logical_locked (a_logical_locked),
    .b_logical_locked (b_logical_locked),
    .a_aligned        (a_aligned),
    .b_aligned        (b_aligned),
    .counters         (counters),
    .counter_clear    (counter_clear),
    .a_last_sequence  (a_last_sequence),
    .a_last_egress    (a_last_egress),
    .b_last_sequence  (b_last_sequence),
    .b_last_egress    (b_last_egress)
  );

endmodule
