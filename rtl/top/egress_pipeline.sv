// reset: one copy of the core reset for each sub-unit, in the order scheduler, transcoder,
// classifier, departure, correction (with the wait stage), fcs_update, scrambler, distributor
module egress_pipeline (
  input  logic          clk,
  input  logic [7:0]    reset,
  input  logic          slot,
  input  logic [15:0]   time_count,
  input  logic [29:0]   tod_ns,
  input  logic [31:0]   tod_frac,
  input  logic          cfg_otn_a,
  input  logic          cfg_otn_b,
  input  logic          cfg_ptp_a,
  input  logic          cfg_ptp_b,
  input  logic [14:0]   cfg_marker_spacing,
  output logic          a_rd_en,
  output logic [5:0]    a_rd_addr,
  input  logic [256:0]  a_rd_data,
  input  logic [6:0]    a_wr_ptr,
  output logic [6:0]    a_rd_ptr,
  output logic          b_rd_en,
  output logic [5:0]    b_rd_addr,
  input  logic [256:0]  b_rd_data,
  input  logic [6:0]    b_wr_ptr,
  output logic [6:0]    b_rd_ptr,
  output logic [39:0]   tx_valid,
  output logic [39:0]   tx_marker,
  output logic [2639:0] tx_block,
  input  logic [7:0]    tx_ready,
  input  logic [199:0]  tx_fill,
  input  logic [7:0]    tx_depart_strobe,
  input  logic [23:0]   tx_depart_lane,
  input  logic [127:0]  tx_depart_index,
  input  logic [143:0]  tx_depart_time,
  output logic          a_corrected,
  output logic          b_corrected,
  output logic          a_underflow,
  output logic          b_underflow,
  output logic [15:0]   a_last_sequence,
  output logic [31:0]   a_last_egress,
  output logic [15:0]   b_last_sequence,
  output logic [31:0]   b_last_egress
);

  // issue
  logic [1:0]   timed;
  logic         class_client;
  logic         class_read;
  logic         class_commit;
  logic [5:0]   class_address;
  logic         class_end_frame;
  logic [7:0]   usable;
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic         issue_client;
  logic [3:0]   issue_client_copy;
  logic         issue_otn;
  logic [2:0]   issue_group;
  logic [23:0]  issue_index;
  logic         issue_read;
  logic [5:0]   issue_address;

  egress_scheduler scheduler (
    .clk                (clk),
    .reset              (reset[0]),
    .slot               (slot),
    .cfg_otn_a          (cfg_otn_a),
    .cfg_otn_b          (cfg_otn_b),
    .cfg_marker_spacing (cfg_marker_spacing),
    .timed              (timed),
    .class_read         (class_read),
    .class_commit       (class_commit),
    .class_client       (class_client),
    .class_address      (class_address),
    .class_end_frame    (class_end_frame),
    .a_wr_ptr           (a_wr_ptr),
    .b_wr_ptr           (b_wr_ptr),
    .a_rd_en            (a_rd_en),
    .a_rd_addr          (a_rd_addr),
    .a_rd_ptr           (a_rd_ptr),
    .b_rd_en            (b_rd_en),
    .b_rd_addr          (b_rd_addr),
    .b_rd_ptr           (b_rd_ptr),
    .tx_ready           (tx_ready),
    .tx_fill            (tx_fill),
    .usable             (usable),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_client       (issue_client),
    .issue_client_copy  (issue_client_copy),
    .issue_otn          (issue_otn),
    .issue_group        (issue_group),
    .issue_index        (issue_index),
    .issue_read         (issue_read),
    .issue_address      (issue_address),
    .a_underflow        (a_underflow),
    .b_underflow        (b_underflow)
  );

  // reverse transcode
  logic         decode_valid;
  logic [1:0]   decode_kind;
  logic         decode_client;
  logic [2:0]   decode_client_copy;
  logic         decode_otn;
  logic [4:0]   decode_lane;
  logic         decode_read;
  logic [5:0]   decode_address;
  logic [255:0] decode_view;
  logic [3:0]   decode_control;
  logic [31:0]  decode_type;
  logic [3:0]   decode_end;
  logic [11:0]  decode_end_bytes;
  logic [51:0]  decode_check;
  logic         decode_continued;
  logic [3:0]   decode_member;
  logic [3:0]   decode_new;
  logic [15:0]  decode_word;
  logic         decode_open;
  logic         decode_end_frame;
  logic         decode_started;
  logic [1:0]   decode_last_start;
  logic         decode_flag;

  egress_reverse_transcoder transcoder (
    .clk              (clk),
    .reset            (reset[1]),
    .usable           (usable),
    .issue_valid      (issue_valid),
    .issue_kind       (issue_kind),
    .issue_client     (issue_client),
    .issue_otn        (issue_otn),
    .issue_group      (issue_group),
    .issue_read       (issue_read),
    .issue_address    (issue_address),
    .a_rd_data        (a_rd_data),
    .b_rd_data        (b_rd_data),
    .decode_valid     (decode_valid),
    .decode_kind      (decode_kind),
    .decode_client    (decode_client),
    .decode_client_copy (decode_client_copy),
    .decode_otn       (decode_otn),
    .decode_lane      (decode_lane),
    .decode_read      (decode_read),
    .decode_address   (decode_address),
    .decode_view      (decode_view),
    .decode_control   (decode_control),
    .decode_type      (decode_type),
    .decode_end       (decode_end),
    .decode_end_bytes (decode_end_bytes),
    .decode_check      (decode_check),
    .decode_continued  (decode_continued),
    .decode_member     (decode_member),
    .decode_new        (decode_new),
    .decode_word       (decode_word),
    .decode_open       (decode_open),
    .decode_end_frame  (decode_end_frame),
    .decode_started    (decode_started),
    .decode_last_start (decode_last_start),
    .decode_flag       (decode_flag)
  );

  // classify
  logic         class_valid;
  logic [1:0]   class_kind;
  logic         class_otn;
  logic [4:0]   class_lane;
  logic [255:0] class_view;
  logic [3:0]   class_control;
  logic [31:0]  class_type;
  logic [3:0]   class_member;
  logic [3:0]   class_new;
  logic [15:0]  class_word;
  logic         class_open;
  logic         class_finish;
  logic [4:0]   class_finish_position;
  logic         class_accept;
  logic [1:0]   class_variant;
  logic [15:0]  class_checksum;
  logic [63:0]  class_correction;
  logic [31:0]  class_reserved;
  logic [31:0]  class_power_base;
  logic [4:0]   class_power_bytes;
  logic         class_stamp_valid;
  logic [1:0]   class_stamp_position;

  egress_classifier classifier (
    .clk                   (clk),
    .reset                 (reset[2]),
    .cfg_ptp_a             (cfg_ptp_a),
    .cfg_ptp_b             (cfg_ptp_b),
    .usable                (usable),
    .decode_valid          (decode_valid),
    .decode_kind           (decode_kind),
    .decode_client         (decode_client),
    .decode_client_copy    (decode_client_copy),
    .decode_otn            (decode_otn),
    .decode_lane           (decode_lane),
    .decode_read           (decode_read),
    .decode_address        (decode_address),
    .decode_view           (decode_view),
    .decode_control        (decode_control),
    .decode_type           (decode_type),
    .decode_end            (decode_end),
    .decode_end_bytes      (decode_end_bytes),
    .decode_check          (decode_check),
    .decode_continued      (decode_continued),
    .decode_member         (decode_member),
    .decode_new            (decode_new),
    .decode_word           (decode_word),
    .decode_open           (decode_open),
    .decode_end_frame      (decode_end_frame),
    .decode_started        (decode_started),
    .decode_last_start     (decode_last_start),
    .decode_flag           (decode_flag),
    .class_valid           (class_valid),
    .class_kind            (class_kind),
    .class_client          (class_client),
    .class_otn             (class_otn),
    .class_lane            (class_lane),
    .class_read            (class_read),
    .class_commit          (class_commit),
    .class_address         (class_address),
    .class_view            (class_view),
    .class_control         (class_control),
    .class_type            (class_type),
    .class_member          (class_member),
    .class_new             (class_new),
    .class_word            (class_word),
    .class_open            (class_open),
    .class_end_frame       (class_end_frame),
    .class_finish          (class_finish),
    .class_finish_position (class_finish_position),
    .class_accept          (class_accept),
    .class_variant         (class_variant),
    .class_checksum        (class_checksum),
    .class_correction      (class_correction),
    .class_reserved        (class_reserved),
    .class_power_base      (class_power_base),
    .class_power_bytes     (class_power_bytes),
    .class_stamp_valid     (class_stamp_valid),
    .class_stamp_position  (class_stamp_position)
  );

  // departure time of each timestamp point
  logic [63:0]  egress_time;

  egress_departure departure (
    .clk                  (clk),
    .reset                (reset[3]),
    .time_count           (time_count),
    .tod_ns               (tod_ns),
    .tod_frac             (tod_frac),
    .tx_depart_strobe     (tx_depart_strobe),
    .tx_depart_lane       (tx_depart_lane),
    .tx_depart_index      (tx_depart_index),
    .tx_depart_time       (tx_depart_time),
    .usable               (usable),
    .timed                (timed),
    .issue_client_copy    (issue_client_copy),
    .issue_group          (issue_group),
    .issue_index          (issue_index),
    .class_client         (class_client),
    .class_stamp_valid    (class_stamp_valid),
    .class_stamp_position (class_stamp_position),
    .egress_time          (egress_time)
  );

  // hold for the client's next block, with the CRC power to the frame end formed on the way
  logic [31:0]  power_step;
  logic [31:0]  power_step_held;
  logic [31:0]  power_base_held;
  logic [31:0]  power_end;

  egress_crc_power end_power (
    .bytes ({1'b0, class_power_bytes}),
    .power (power_step)
  );

  egress_crc_multiply end_multiply (
    .left    (power_base_held),
    .right   (power_step_held),
    .product (power_end)
  );

  logic         wait_valid [2];
  logic [1:0]   wait_kind [2];
  logic         wait_client [2];
  logic         wait_otn [2];
  logic [4:0]   wait_lane [2];
  logic [255:0] wait_view [2];
  logic [3:0]   wait_control [2];
  logic [31:0]  wait_type [2];
  logic [3:0]   wait_member [2];
  logic [3:0]   wait_new [2];
  logic [15:0]  wait_word [2];
  logic         wait_open [2];
  logic         wait_end_frame [2];
  logic         wait_finish [2];
  logic [4:0]   wait_finish_position [2];
  logic         wait_accept [2];
  logic [1:0]   wait_variant [2];
  logic [15:0]  wait_checksum [2];
  logic [63:0]  wait_correction [2];
  logic [31:0]  wait_reserved [2];
  logic [31:0]  wait_power;

  always_ff @(posedge clk) begin
    if (reset[4]) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= class_valid;
      wait_valid[1] <= wait_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    wait_kind[0] <= class_kind;
    wait_client[0] <= class_client;
    wait_otn[0] <= class_otn;
    wait_lane[0] <= class_lane;
    wait_view[0] <= class_view;
    wait_control[0] <= class_control;
    wait_type[0] <= class_type;
    wait_member[0] <= class_member;
    wait_new[0] <= class_new;
    wait_word[0] <= class_word;
    wait_open[0] <= class_open;
    wait_end_frame[0] <= class_end_frame;
    wait_finish[0] <= class_finish;
    wait_finish_position[0] <= class_finish_position;
    wait_accept[0] <= class_accept;
    wait_variant[0] <= class_variant;
    wait_checksum[0] <= class_checksum;
    wait_correction[0] <= class_correction;
    wait_reserved[0] <= class_reserved;
    power_base_held <= class_power_base;
    power_step_held <= power_step;

    wait_kind[1] <= wait_kind[0];
    wait_client[1] <= wait_client[0];
    wait_otn[1] <= wait_otn[0];
    wait_lane[1] <= wait_lane[0];
    wait_view[1] <= wait_view[0];
    wait_control[1] <= wait_control[0];
    wait_type[1] <= wait_type[0];
    wait_member[1] <= wait_member[0];
    wait_new[1] <= wait_new[0];
    wait_word[1] <= wait_word[0];
    wait_open[1] <= wait_open[0];
    wait_end_frame[1] <= wait_end_frame[0];
    wait_finish[1] <= wait_finish[0];
    wait_finish_position[1] <= wait_finish_position[0];
    wait_accept[1] <= wait_accept[0];
    wait_variant[1] <= wait_variant[0];
    wait_checksum[1] <= wait_checksum[0];
    wait_correction[1] <= wait_correction[0];
    wait_reserved[1] <= wait_reserved[0];
    wait_power <= power_end;
  end

  // correction add and checksum, with the next block's record taken from the classifier
  logic         value_valid;
  logic [1:0]   value_kind;
  logic         value_client;
  logic         value_otn;
  logic [4:0]   value_lane;
  logic [255:0] value_view;
  logic [3:0]   value_control;
  logic [31:0]  value_type;
  logic [3:0]   value_patch;
  logic [7:0]   value_region_word;
  logic [1:0]   value_variant;
  logic         value_first;
  logic         value_checksum_update;
  logic [15:0]  value_checksum;
  logic [63:0]  value_correction;
  logic [15:0]  value_old_checksum;
  logic [63:0]  value_old_correction;
  logic [31:0]  value_old_reserved;
  logic         value_fcs;
  logic [5:0]   value_fcs_position;
  logic [31:0]  value_power;
  logic         value_fcs_split;

  egress_correction correction (
    .clk                   (clk),
    .reset                 (reset[4]),
    .egress_time           (egress_time),
    .hold_valid            (wait_valid[1]),
    .hold_kind             (wait_kind[1]),
    .hold_client           (wait_client[1]),
    .hold_otn              (wait_otn[1]),
    .hold_lane             (wait_lane[1]),
    .hold_view             (wait_view[1]),
    .hold_control          (wait_control[1]),
    .hold_type             (wait_type[1]),
    .hold_member           (wait_member[1]),
    .hold_new              (wait_new[1]),
    .hold_word             (wait_word[1]),
    .hold_open             (wait_open[1]),
    .hold_end_frame        (wait_end_frame[1]),
    .hold_finish           (wait_finish[1]),
    .hold_finish_position  (wait_finish_position[1]),
    .hold_accept           (wait_accept[1]),
    .hold_variant          (wait_variant[1]),
    .hold_checksum         (wait_checksum[1]),
    .hold_correction       (wait_correction[1]),
    .hold_reserved         (wait_reserved[1]),
    .hold_power            (wait_power),
    .next_client           (class_client),
    .next_read             (class_read),
    .next_finish           (class_finish),
    .next_finish_position  (class_finish_position),
    .next_accept           (class_accept),
    .next_variant          (class_variant),
    .next_checksum         (class_checksum),
    .next_correction       (class_correction),
    .next_reserved         (class_reserved),
    .value_valid           (value_valid),
    .value_kind            (value_kind),
    .value_client          (value_client),
    .value_otn             (value_otn),
    .value_lane            (value_lane),
    .value_view            (value_view),
    .value_control         (value_control),
    .value_type            (value_type),
    .value_patch           (value_patch),
    .value_region_word     (value_region_word),
    .value_variant         (value_variant),
    .value_first           (value_first),
    .value_checksum_update (value_checksum_update),
    .value_checksum        (value_checksum),
    .value_correction      (value_correction),
    .value_old_checksum    (value_old_checksum),
    .value_old_correction  (value_old_correction),
    .value_old_reserved    (value_old_reserved),
    .value_fcs             (value_fcs),
    .value_fcs_position    (value_fcs_position),
    .value_power           (value_power),
    .value_fcs_split       (value_fcs_split),
    .a_corrected           (a_corrected),
    .b_corrected           (b_corrected),
    .a_last_sequence       (a_last_sequence),
    .a_last_egress         (a_last_egress),
    .b_last_sequence       (b_last_sequence),
    .b_last_egress         (b_last_egress)
  );

  // field writes and FCS change
  logic         fcs_valid;
  logic [1:0]   fcs_kind;
  logic         fcs_client;
  logic         fcs_otn;
  logic [4:0]   fcs_lane;
  logic [255:0] fcs_view;
  logic [3:0]   fcs_control;
  logic [31:0]  fcs_type;
  logic [127:0] fcs_select;
  logic [31:0]  fcs_change;

  egress_fcs_update fcs_update (
    .clk                   (clk),
    .reset                 (reset[5]),
    .value_valid           (value_valid),
    .value_kind            (value_kind),
    .value_client          (value_client),
    .value_otn             (value_otn),
    .value_lane            (value_lane),
    .value_view            (value_view),
    .value_control         (value_control),
    .value_type            (value_type),
    .value_patch           (value_patch),
    .value_region_word     (value_region_word),
    .value_variant         (value_variant),
    .value_first           (value_first),
    .value_checksum_update (value_checksum_update),
    .value_checksum        (value_checksum),
    .value_correction      (value_correction),
    .value_old_checksum    (value_old_checksum),
    .value_old_correction  (value_old_correction),
    .value_old_reserved    (value_old_reserved),
    .value_fcs             (value_fcs),
    .value_fcs_position    (value_fcs_position),
    .value_power           (value_power),
    .value_fcs_split       (value_fcs_split),
    .next_power            (wait_power),
    .fcs_valid             (fcs_valid),
    .fcs_kind              (fcs_kind),
    .fcs_client            (fcs_client),
    .fcs_otn               (fcs_otn),
    .fcs_lane              (fcs_lane),
    .fcs_view              (fcs_view),
    .fcs_control           (fcs_control),
    .fcs_type              (fcs_type),
    .fcs_select            (fcs_select),
    .fcs_change            (fcs_change)
  );

  // scramble
  logic         line_valid;
  logic [1:0]   line_kind;
  logic         line_client;
  logic         line_otn;
  logic [4:0]   line_lane;
  logic [263:0] line_block;

  egress_scrambler scrambler (
    .clk          (clk),
    .reset        (reset[6]),
    .fcs_valid    (fcs_valid),
    .fcs_kind     (fcs_kind),
    .fcs_client   (fcs_client),
    .fcs_otn      (fcs_otn),
    .fcs_lane     (fcs_lane),
    .fcs_view     (fcs_view),
    .fcs_control  (fcs_control),
    .fcs_type     (fcs_type),
    .fcs_select   (fcs_select),
    .fcs_change   (fcs_change),
    .line_valid   (line_valid),
    .line_kind    (line_kind),
    .line_client  (line_client),
    .line_otn     (line_otn),
    .line_lane    (line_lane),
    .line_block   (line_block)
  );

  // lane distribution and port registers
  egress_distributor distributor (
    .clk         (clk),
    .reset       (reset[7]),
    .usable      (usable),
    .line_valid  (line_valid),
    .line_kind   (line_kind),
    .line_client (line_client),
    .line_otn    (line_otn),
    .line_lane   (line_lane),
    .line_block  (line_block),
    .tx_valid    (tx_valid),
    .tx_marker   (tx_marker),
    .tx_block    (tx_block)
  );

endmodule
