module ingress_pipeline (
  input  logic         clk,
  input  logic         reset,
  input  logic         slot,
  input  logic [15:0]  time_count,
  input  logic [29:0]  tod_ns,
  input  logic [31:29] tod_frac,
  input  logic         cfg_otn_a,
  input  logic         cfg_otn_b,
  input  logic         cfg_ptp_a,
  input  logic         cfg_ptp_b,
  input  logic         a_group_valid,
  input  logic [263:0] a_group_data,
  input  logic         a_group_frame,
  input  logic [71:0]  a_group_stamp,
  output logic         a_group_take,
  input  logic         a_aligned,
  input  logic         b_group_valid,
  input  logic [263:0] b_group_data,
  input  logic         b_group_frame,
  input  logic [71:0]  b_group_stamp,
  output logic         b_group_take,
  input  logic         b_aligned,
  output logic         a_wr_valid,
  output logic [256:0] a_wr_block,
  output logic         b_wr_valid,
  output logic [256:0] b_wr_block,
  output logic         a_stamped,
  output logic         b_stamped
);

  logic       clear_a;
  logic       clear_b;
  logic [1:0] client_clear;

  // A client that is not aligned holds its pipeline state, hold stage and fifo cleared. The
  // aligned flags come from the reorders at the edges of the die and are registered here first.
  // The clear then starts one cycle after an alignment loss, and a block written in that cycle
  // is discarded by the mapper, which follows the write pointer while the client is not aligned.
  logic aligned_a;
  logic aligned_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_a <= 1'b0;
      aligned_b <= 1'b0;
    end else begin
      aligned_a <= a_aligned;
      aligned_b <= b_aligned;
    end
  end

  assign clear_a = ~aligned_a;
  assign clear_b = ~aligned_b;
  assign client_clear = {clear_b, clear_a};

  // take: client a in slot 0 cycles, b in slot 1 cycles. take_client registers the complement of
  // slot, which equals slot in every working cycle because slot toggles every cycle from core
  // reset. It keeps the wire from the control unit out of the take.
  // The group data's 264-bit select takes the client from four copies of the register, one for
  // each 66-bit block, so that no one flip-flop drives the whole select. keep on each copy's own
  // process stops synthesis from merging the equal copies.
  logic       take_client;
  logic [3:0] take_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      take_client <= 1'b0;
    end else begin
      take_client <= ~slot;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_take_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        take_select[i] <= 1'b0;
      end else begin
        take_select[i] <= ~slot;
      end
    end
  end

  // the configuration is registered here, because it is static or waits for a frame start
  logic otn_a;
  logic otn_b;
  logic ptp_a;
  logic ptp_b;

  always_ff @(posedge clk) begin
    otn_a <= cfg_otn_a;
    otn_b <= cfg_otn_b;
    ptp_a <= cfg_ptp_a;
    ptp_b <= cfg_ptp_b;
  end

  logic         take;
  logic         take_otn;
  logic         take_candidate;
  logic [263:0] take_data;
  logic [263:0] take_plain;
  logic [7:0]   take_kind;
  logic [11:0]  take_term_bytes;
  logic [83:0]  take_facts;

  assign a_group_take = ~take_client & a_group_valid & aligned_a;
  assign b_group_take = take_client & b_group_valid & aligned_b;
  assign take = a_group_take | b_group_take;
  assign take_otn = take_client ? otn_b : otn_a;
  assign take_candidate = (take_client ? ptp_b : ptp_a) & ~take_otn;
  for (genvar i = 0; i < 4; i++) begin : g_take_data
    assign take_data[66*i +: 66] = take_select[i] ? b_group_data[66*i +: 66] : a_group_data[66*i +: 66];
  end

  ingress_descrambler u_descrambler (
    .clk       (clk),
    .reset     (reset),
    .valid     (take),
    .client    (take_client),
    .otn       (take_otn),
    .client_clear (client_clear),
    .scrambled (take_data),
    .plain     (take_plain)
  );

  for (genvar i = 0; i < 4; i++) begin : g_decode
    ingress_block_decode u_decode (
      .block      (take_plain[66*i +: 66]),
      .kind       (take_kind[2*i +: 2]),
      .term_bytes (take_term_bytes[3*i +: 3]),
      .facts      (take_facts[21*i +: 21])
    );
  end

  logic         first_valid;
  logic         first_client;
  logic         first_otn;
  logic         first_candidate;
  logic         first_frame;
  logic [263:0] first_data;
  logic [7:0]   first_kind;
  logic [11:0]  first_term_bytes;
  logic [83:0]  first_facts;
  logic [71:0]  first_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    first_client <= take_client;
    first_otn <= take_otn;
    first_candidate <= take_candidate;
    first_frame <= take_client ? b_group_frame : a_group_frame;
    first_data <= take_plain;
    first_kind <= take_kind;
    first_term_bytes <= take_term_bytes;
    first_facts <= take_facts;
    first_stamp <= take_client ? b_group_stamp : a_group_stamp;
  end

  // classify over two cycles, and convert the arrival time of the newest frame start

  logic [3:0]  stamp_select;
  logic [7:0]  ann_reserved;
  logic [7:0]  ann_checksum;
  logic [3:0]  ann_confirm;
  logic [3:0]  ann_term;
  logic [3:0]  ann_end;
  logic [11:0] ann_term_bytes;
  logic [11:0] ann_block_index;
  logic        group_push;
  logic        group_pop;
  logic        group_positive;
  logic        group_inside;
  logic [1:0]  group_layout;
  logic [31:0] arrival;

  ingress_classifier u_classifier (
    .clk             (clk),
    .reset           (reset),
    .clear_a         (clear_a),
    .clear_b         (clear_b),
    .in_valid        (first_valid & ~client_clear[first_client]),
    .in_client       (first_client),
    .in_candidate    (first_candidate),
    .in_kind         (first_kind),
    .in_term_bytes   (first_term_bytes),
    .in_facts        (first_facts),
    .stamp_select    (stamp_select),
    .ann_reserved    (ann_reserved),
    .ann_checksum    (ann_checksum),
    .ann_confirm     (ann_confirm),
    .ann_term        (ann_term),
    .ann_end         (ann_end),
    .ann_term_bytes  (ann_term_bytes),
    .ann_block_index (ann_block_index),
    .group_push      (group_push),
    .group_pop       (group_pop),
    .group_positive  (group_positive),
    .group_inside    (group_inside),
    .group_layout    (group_layout)
  );

  ingress_tod_convert u_tod_convert (
    .clk          (clk),
    .time_count   (time_count),
    .tod_ns       (tod_ns),
    .tod_frac     (tod_frac),
    .stamp_select (stamp_select),
    .stamps       (first_stamp),
    .arrival      (arrival)
  );

  logic         second_valid;
  logic         second_client;
  logic         second_otn;
  logic         second_frame;
  logic [263:0] second_data;
  logic         third_valid;
  logic         third_client;
  logic         third_otn;
  logic         third_frame;
  logic [263:0] third_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~client_clear[first_client];
      third_valid <= second_valid & ~client_clear[second_client];
    end
  end

  always_ff @(posedge clk) begin
    second_client <= first_client;
    second_otn <= first_otn;
    second_frame <= first_frame;
    second_data <= first_data;
    third_client <= second_client;
    third_otn <= second_otn;
    third_frame <= second_frame;
    third_data <= second_data;
  end

  // timestamp fifos: pushed at the classified frame start, popped at the stamp stage

  logic        push_a;
  logic        push_b;
  logic        pop_a;
  logic        pop_b;
  logic        head_valid_a;
  logic        head_valid_b;
  logic [31:0] head_a;
  logic [31:0] head_b;
  logic        stamp_pop_a;
  logic        stamp_pop_b;

  assign push_a = third_valid & ~third_client & group_push & ~clear_a;
  assign push_b = third_valid & third_client & group_push & ~clear_b;
  assign pop_a = stamp_pop_a & head_valid_a;
  assign pop_b = stamp_pop_b & head_valid_b;

  timestamp_fifo u_fifo_a (
    .clk        (clk),
    .reset      (reset | clear_a),
    .push       (push_a),
    .push_data  (arrival),
    .pop        (pop_a),
    .head_valid (head_valid_a),
    .head_data  (head_a)
  );

  timestamp_fifo u_fifo_b (
    .clk        (clk),
    .reset      (reset | clear_b),
    .push       (push_b),
    .push_data  (arrival),
    .pop        (pop_b),
    .head_valid (head_valid_b),
    .head_data  (head_b)
  );

  // hold: a group waits until its client's next group is classified

  logic         hold_valid [2];
  logic         hold_otn [2];
  logic         hold_frame [2];
  logic [263:0] hold_data [2];
  logic [7:0]   hold_reserved [2];
  logic [7:0]   hold_checksum [2];
  logic [3:0]   hold_confirm [2];
  logic [3:0]   hold_term [2];
  logic [3:0]   hold_end [2];
  logic [11:0]  hold_term_bytes [2];
  logic [11:0]  hold_block_index [2];
  logic         hold_pop [2];
  logic         hold_positive [2];
  logic         hold_inside [2];
  logic [1:0]   hold_layout [2];
  logic [31:0]  hold_arrival [2];
  logic         fire;

  assign fire = third_valid & hold_valid[third_client] & ~client_clear[third_client];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset | client_clear[c]) begin
        hold_valid[c] <= 1'b0;
      end else if (third_valid & (third_client == c[0])) begin
        hold_valid[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (third_valid & (third_client == c[0])) begin
        hold_otn[c] <= third_otn;
        hold_frame[c] <= third_frame;
        hold_data[c] <= third_data;
        hold_reserved[c] <= ann_reserved;
        hold_checksum[c] <= ann_checksum;
        hold_confirm[c] <= ann_confirm;
        hold_term[c] <= ann_term;
        hold_end[c] <= ann_end;
        hold_term_bytes[c] <= ann_term_bytes;
        hold_block_index[c] <= ann_block_index;
        hold_pop[c] <= group_pop;
        hold_positive[c] <= group_positive;
        hold_inside[c] <= group_inside;
        hold_layout[c] <= group_layout;
        hold_arrival[c] <= arrival;
      end
    end
  end

  // stamp, FCS update and transcode

  logic         stamp_valid;
  logic         stamp_client;
  logic         stamp_otn;
  logic         stamp_frame;
  logic [263:0] stamp_data;
  logic [31:0]  stamp_state;
  logic [4:0]   stamp_shift;
  logic         stamp_fcs_here;
  logic         stamp_fcs_enable;
  logic [3:0]   stamp_lead_block;
  logic [3:0]   stamp_term_block;
  logic [2:0]   stamp_term_bytes;

  ingress_stamp u_stamp (
    .clk            (clk),
    .reset          (reset),
    .clear_a        (clear_a),
    .clear_b        (clear_b),
    .fire           (fire),
    .client         (third_client),
    .g_otn          (hold_otn[third_client]),
    .g_frame        (hold_frame[third_client]),
    .g_data         (hold_data[third_client]),
    .g_reserved     (hold_reserved[third_client]),
    .g_checksum     (hold_checksum[third_client]),
    .g_confirm      (hold_confirm[third_client]),
    .g_term         (hold_term[third_client]),
    .g_end          (hold_end[third_client]),
    .g_term_bytes   (hold_term_bytes[third_client]),
    .g_block_index  (hold_block_index[third_client]),
    .g_pop          (hold_pop[third_client]),
    .g_positive     (hold_positive[third_client]),
    .g_inside       (hold_inside[third_client]),
    .g_layout       (hold_layout[third_client]),
    .g_arrival      (hold_arrival[third_client]),
    .h_data         (third_data),
    .h_reserved     (ann_reserved),
    .h_confirm      (ann_confirm),
    .h_term         (ann_term),
    .h_term_bytes   (ann_term_bytes[2:0]),
    .h_block_index  (ann_block_index[2:0]),
    .h_positive     (group_positive),
    .h_inside       (group_inside),
    .head_a         (head_a),
    .head_b         (head_b),
    .pop_a          (stamp_pop_a),
    .pop_b          (stamp_pop_b),
    .stamped_a      (a_stamped),
    .stamped_b      (b_stamped),
    .out_valid      (stamp_valid),
    .out_client     (stamp_client),
    .out_otn        (stamp_otn),
    .out_frame      (stamp_frame),
    .out_data       (stamp_data),
    .out_state      (stamp_state),
    .out_shift      (stamp_shift),
    .out_fcs_here   (stamp_fcs_here),
    .out_fcs_enable (stamp_fcs_enable),
    .out_lead_block (stamp_lead_block),
    .out_term_block (stamp_term_block),
    .out_term_bytes (stamp_term_bytes)
  );

  logic         update_valid;
  logic         update_client;
  logic         update_otn;
  logic         update_frame;
  logic [263:0] update_data;
  logic [256:0] coded;

  ingress_fcs_update u_fcs_update (
    .clk            (clk),
    .reset          (reset),
    .clear_a        (clear_a),
    .clear_b        (clear_b),
    .in_valid       (stamp_valid),
    .in_client      (stamp_client),
    .in_otn         (stamp_otn),
    .in_frame       (stamp_frame),
    .in_data        (stamp_data),
    .in_state       (stamp_state),
    .in_shift       (stamp_shift),
    .in_fcs_here    (stamp_fcs_here),
    .in_fcs_enable  (stamp_fcs_enable),
    .in_lead_block  (stamp_lead_block),
    .in_term_block  (stamp_term_block),
    .in_term_bytes  (stamp_term_bytes),
    .out_valid      (update_valid),
    .out_client     (update_client),
    .out_otn        (update_otn),
    .out_frame      (update_frame),
    .out_data       (update_data)
  );

  ingress_transcoder u_transcoder (
    .group (update_data),
    .otn   (update_otn),
    .frame (update_frame),
    .block (coded)
  );

  // output register; its client always matches the slot of the cycle that follows
  logic         out_valid;
  logic         out_client;
  logic [256:0] out_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_client <= update_client;
    out_block <= coded;
  end

  assign a_wr_valid = out_valid & ~out_client & ~clear_a;
  assign b_wr_valid = out_valid & out_client & ~clear_b;
  assign a_wr_block = out_block;
  assign b_wr_block = out_block;

endmodule
