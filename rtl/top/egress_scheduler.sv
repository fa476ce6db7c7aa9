module egress_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic         slot,
  input  logic         cfg_otn_a,
  input  logic         cfg_otn_b,
  input  logic [14:0]  cfg_marker_spacing,
  input  logic [1:0]   timed,
  input  logic         class_read,
  input  logic         class_commit,
  input  logic         class_client,
  input  logic [5:0]   class_address,
  input  logic         class_end_frame,
  input  logic [6:0]   a_wr_ptr,
  input  logic [6:0]   b_wr_ptr,
  output logic         a_rd_en,
  output logic [5:0]   a_rd_addr,
  output logic [6:0]   a_rd_ptr,
  output logic         b_rd_en,
  output logic [5:0]   b_rd_addr,
  output logic [6:0]   b_rd_ptr,
  input  logic [7:0]   tx_ready,
  input  logic [199:0] tx_fill,
  output logic [7:0]   usable,
  output logic         issue_valid,
  output logic [1:0]   issue_kind,
  output logic         issue_client,
  output logic [3:0]   issue_client_copy,
  output logic         issue_otn,
  output logic [2:0]   issue_group,
  output logic [23:0]  issue_index,
  output logic         issue_read,
  output logic [5:0]   issue_address,
  output logic         a_underflow,
  output logic         b_underflow
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  // a lane takes at most one issue in ten cycles and sees it about twelve cycles later, so two
  // entries can be in flight beyond the mark
  localparam logic [4:0] ETHERNET_MARK = 5'd11;
  localparam logic [4:0] OTN_MARK = 5'd10;
  localparam logic [4:0] LOW_MARK = 5'd4;

  // longer than the decision-to-port latency, so no block sent before a transmit reset lands after it
  localparam logic [3:0] FLUSH_CYCLES = 4'd15;

  logic [7:0]   ready_held;
  logic [1:0]   pace_held;
  logic [1:0]   low_held;
  logic [3:0]   flush [8];

  logic [6:0]   read_pointer [2];
  logic [2:0]   group [2];
  logic [14:0]  round [2];
  logic [5:0]   lane_count [40];

  logic         client;
  logic         otn;
  logic [6:0]   level;
  logic         client_ready;
  logic         pace;
  logic         low;
  logic         marker_slot;
  logic         closed;
  logic         available;
  logic         send_data;
  logic         send_marker;
  logic         send_fill;
  logic         send;
  logic         starved;
  logic         read;
  logic [23:0]  group_index;
  logic [1:0]   client_present;

  // static configuration, registered beside its use
  // The configuration register feeds units across the die, so the scheduler keeps its own copy.
  // keep stops synthesis from merging it with the equal copies beside the partitions.
  logic [1:0]   otn_held;
  logic [14:0]  spacing_held;

  (* keep *)
  always_ff @(posedge clk) begin
    otn_held <= {cfg_otn_b, cfg_otn_a};
    spacing_held <= cfg_marker_spacing;
  end

  // transmit status
  // Each lane's fill is compared with both marks and the protocol picks between the two results
  // last, so that the mode register drives one gate per client instead of forty comparisons.
  logic [1:0] over_otn;
  logic [1:0] over_ethernet;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      over_otn[c] = 1'b0;
      over_ethernet[c] = 1'b0;
      for (int n = 0; n < 20; n++) begin
        if (tx_fill[100*c+5*n +: 5] > OTN_MARK) begin
          over_otn[c] = 1'b1;
        end
        if (tx_fill[100*c+5*n +: 5] > ETHERNET_MARK) begin
          over_ethernet[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      pace_held[c] <= ~(otn_held[c] ? over_otn[c] : over_ethernet[c]);
      low_held[c] <= 1'b0;
      for (int n = 0; n < 20; n++) begin
        if (tx_fill[100*c+5*n +: 5] <= LOW_MARK) begin
          low_held[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_held <= '0;
    end else begin
      ready_held <= tx_ready;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : partitions
    always_ff @(posedge clk) begin
      if (reset || !ready_held[p]) begin
        flush[p] <= FLUSH_CYCLES;
      end else if (flush[p] != 4'd0) begin
        flush[p] <= flush[p] - 4'd1;
      end
    end

    assign usable[p] = ready_held[p] && (flush[p] == 4'd0);
  end

  // The time base's slot starts at zero after reset and toggles every cycle. The scheduler keeps
  // its own copy, loaded from the inverse one cycle early, so that the wire from the time base at
  // the west end ends in one flop instead of the decision logic. The copy equals slot in every
  // cycle, since both take the same reset; keep stops synthesis from merging the two equal flops.
  (* keep *) logic slot_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_copy <= 1'b0;
    end else begin
      slot_copy <= ~slot;
    end
  end

  // decision for the client whose slot is next
  assign client = ~slot_copy;
  assign otn = otn_held[client];
  assign level = (client ? b_wr_ptr : a_wr_ptr) - read_pointer[client];
  assign client_ready = client ? &usable[7:4] : &usable[3:0];
  assign marker_slot = !otn && (round[client] == 15'd0);

  assign pace = pace_held[client];
  assign low = low_held[client];

  // A block leaves only with the two blocks after it written, so its successor is read in the
  // client's next slot whatever that slot sends. The last written blocks may leave with fewer once
  // a look-ahead read has shown that no frame is open at the end of the block. Every slot reads
  // the next block to leave.
  assign closed = class_read && !class_commit && (class_client == client) && !class_end_frame
                  && (class_address == read_pointer[client][5:0]);
  assign available = otn ? (level != 7'd0) : ((level >= 7'd3) || (closed && level != 7'd0));
  assign send_data = client_ready && pace && !marker_slot && available && (otn || timed[client]);

  // A slot with no block to send and a lane running low takes a fill block. The later stages,
  // which know the frame state by then, make it an idle between frames, an error block inside one,
  // or an all-zero block for OTN. Fill counts as underflow only when the buffer was short, and not
  // while blocks wait for the departure pairs.
  assign send_marker = client_ready && pace && marker_slot;
  assign send_fill = client_ready && pace && !marker_slot && !send_data && low;
  assign send = send_data || send_marker || send_fill;
  assign starved = send_fill && (otn ? (level == 7'd0) : (level < 7'd3));
  assign read = otn ? send_data : (level != 7'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      group_index[6*i +: 6] = '0;
      for (int g = 0; g < 5; g++) begin
        if (group[client] == 3'(g)) begin
          group_index[6*i +: 6] = client ? lane_count[20+4*g+i] : lane_count[4*g+i];
        end
      end
    end
  end

  // While a transmit side is in reset the read pointer follows the write pointer, which empties
  // the buffer and drops every demapper write without an overflow.
  assign client_present[0] = &ready_held[3:0];
  assign client_present[1] = &ready_held[7:4];

  // per-client sequence state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      group[0] <= '0;
      group[1] <= '0;
      round[0] <= '0;
      round[1] <= '0;
    end else begin
      if (send_data) begin
        read_pointer[client] <= read_pointer[client] + 7'd1;
      end
      if (!client_present[0]) begin
        read_pointer[0] <= a_wr_ptr;
      end
      if (!client_present[1]) begin
        read_pointer[1] <= b_wr_ptr;
      end
      if (!client_ready) begin
        group[client] <= '0;
        round[client] <= '0;
      end else if (send && !otn) begin
        if (group[client] == 3'd4) begin
          group[client] <= '0;
          round[client] <= (round[client] + 15'd1 >= spacing_held) ? 15'd0 : round[client] + 15'd1;
        end else begin
          group[client] <= group[client] + 3'd1;
        end
      end
    end
  end

  // blocks written to each lane since its partition became usable, mod 64
  // A lane's count is counted one cycle after the decision, from registered copies of it, so that
  // the decision does not also drive the forty counters. The count is read only by its own
  // client's decisions, which come every other cycle, so the next decision of the client sees the
  // count that it would have seen counted at once. A partition that stops being usable in between
  // clears the count in either case. keep on each copy's own process, and on the issue
  // register's equal bits, stops synthesis from merging the two.
  logic       count_send;
  logic       count_client;
  logic [2:0] count_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_send <= 1'b0;
    end else begin
      count_send <= send && !otn;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    count_client <= client;
  end

  for (genvar b = 0; b < 3; b++) begin : g_count_group
    (* keep *)
    always_ff @(posedge clk) begin
      count_group[b] <= group[client][b];
    end
  end

  for (genvar n = 0; n < 40; n++) begin : lanes
    always_ff @(posedge clk) begin
      if (reset || !usable[n/5]) begin
        lane_count[n] <= '0;
      end else if (count_send && (count_client == 1'(n / 20)) && (count_group == 3'((n % 20) / 4))) begin
        lane_count[n] <= lane_count[n] + 6'd1;
      end
    end
  end

  // issue register, valid in the client's slot
  // The departure unit selects each of the four lanes of the group with its own copy of the
  // client (issue_client_copy). Each equal bit is a process of its own with keep, so that
  // synthesis merges neither the copies nor the lane counts' copies into issue_client.
  (* keep *)
  always_ff @(posedge clk) begin
    issue_client <= client;
  end

  for (genvar i = 0; i < 4; i++) begin : g_issue_client_copy
    (* keep *)
    always_ff @(posedge clk) begin
      issue_client_copy[i] <= client;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_issue_group
    (* keep *)
    always_ff @(posedge clk) begin
      issue_group[b] <= group[client][b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      a_rd_en <= 1'b0;
      b_rd_en <= 1'b0;
      a_underflow <= 1'b0;
      b_underflow <= 1'b0;
    end else begin
      issue_valid <= send;
      issue_read <= read;
      a_rd_en <= read && !client;
      b_rd_en <= read && client;
      a_underflow <= starved && !client;
      b_underflow <= starved && client;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind <= send_marker ? KIND_MARKER : (send_fill ? KIND_IDLE : KIND_DATA);
    issue_otn <= otn;
    issue_index <= group_index;
    issue_address <= read_pointer[client][5:0];
    a_rd_addr <= read_pointer[0][5:0];
    b_rd_addr <= read_pointer[1][5:0];
  end

  assign a_rd_ptr = read_pointer[0];
  assign b_rd_ptr = read_pointer[1];

endmodule
