module mapper (
  input  logic         clk,
  input  logic         reset,
  input  logic         rd_slot,
  input  logic         cfg_otn,
  input  logic         aligned,
  input  logic [8:0]   framer_count,
  input  logic         framer_row_start,
  output logic [256:0] framer_data,
  output logic [8:0]   framer_offset,
  output logic [6:0]   framer_level,
  output logic         framer_fail,
  output logic         rd_en,
  output logic [5:0]   rd_addr,
  input  logic [256:0] rd_data,
  output logic [6:0]   rd_ptr,
  input  logic [6:0]   wr_ptr,
  input  logic [6:0]   level,
  output logic         underflow
);

  localparam int COPIES = 8;
  localparam int SLICE = 33;
  localparam int COUNT_COPIES = 2;
  localparam logic [6:0] MIDDLE_LEVEL = 7'd32;

  // four Local Fault ordered sets in one 257-bit block, the first type byte cut to its high nibble
  localparam logic [63:0] LOCAL_FAULT_PAYLOAD = 64'h0000_0000_0100_004B;
  localparam logic [256:0] LOCAL_FAULT = {LOCAL_FAULT_PAYLOAD, LOCAL_FAULT_PAYLOAD, LOCAL_FAULT_PAYLOAD,
                                          LOCAL_FAULT_PAYLOAD[63:4], 4'b0000, 1'b0};

  logic [256:0] replacement;

  assign replacement = cfg_otn ? '0 : LOCAL_FAULT;

  // pin registers, the count copied once per four offset copies
  logic [COUNT_COPIES*9-1:0] count_copy;
  logic [8:0]                count;
  logic                      row_start;

  for (genvar j = 0; j < COUNT_COPIES; j++) begin : g_count
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        count_copy[j*9 +: 9] <= '0;
      end else begin
        count_copy[j*9 +: 9] <= framer_count;
      end
    end
  end

  assign count = count_copy[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_start <= 1'b0;
    end else begin
      row_start <= framer_row_start;
    end
  end

  // Each copy runs its own offset loop and keeps the room left in the current block (257 - offset)
  // beside it, so the advance is a plain compare of two registers. The ready and held states are
  // copied per slice as well, because their enables reach every bit of the slice.
  logic [COPIES*9-1:0] offset;
  logic [COPIES*9-1:0] room;
  logic [COPIES-1:0]   advance;
  logic [COPIES-1:0]   clear;
  logic [COPIES-1:0]   ready_valid;
  logic [COPIES-1:0]   held_valid;
  logic [COPIES-1:0]   ready_live;
  logic [COPIES-1:0]   held_live;
  logic [COPIES-1:0]   take_ready;
  logic [COPIES-1:0]   take_held;
  logic [COPIES-1:0]   move;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    localparam int SOURCE = i * COUNT_COPIES / COPIES;

    logic [8:0] own_count;
    logic [8:0] own_offset;
    logic [8:0] own_room;
    logic [8:0] offset_wrapped;
    logic [8:0] room_wrapped;

    assign own_count = count_copy[SOURCE*9 +: 9];
    assign own_offset = offset[i*9 +: 9];
    assign own_room = room[i*9 +: 9];
    assign advance[i] = own_count >= own_room;
    assign offset_wrapped = own_count - own_room;
    assign room_wrapped = own_room + 9'd257 - own_count;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        offset[i*9 +: 9] <= '0;
        room[i*9 +: 9] <= 9'd257;
      end else if (advance[i]) begin
        offset[i*9 +: 9] <= offset_wrapped;
        room[i*9 +: 9] <= room_wrapped;
      end else begin
        offset[i*9 +: 9] <= own_offset + own_count;
        room[i*9 +: 9] <= own_room - own_count;
      end
    end

    // one block waits in flip-flops and one more at the memory output, which holds it until the
    // next read. An advance takes the ready block first, then the held one, then the replacement.
    // Both are discarded while the client is not aligned.
    assign ready_live[i] = ready_valid[i] & ~clear[i];
    assign held_live[i] = held_valid[i] & ~clear[i];
    assign take_ready[i] = advance[i] & ready_live[i];
    assign take_held[i] = advance[i] & ~ready_live[i] & held_live[i];
    assign move[i] = held_live[i] & ~take_held[i] & (~ready_live[i] | take_ready[i]);

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        clear[i] <= 1'b1;
      end else begin
        clear[i] <= ~aligned;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset | clear[i]) begin
        ready_valid[i] <= 1'b0;
        held_valid[i] <= 1'b0;
      end else begin
        ready_valid[i] <= (ready_valid[i] & ~take_ready[i]) | move[i];
        held_valid[i] <= rd_en | (held_valid[i] & ~take_held[i] & ~move[i]);
      end
    end
  end

  // window of the current and the next block, each with the fail state it is sent with
  logic [256:0] ready;
  logic [256:0] head_block;
  logic [256:0] current_block;
  logic [256:0] next_block;
  logic         head_fail;
  logic         current_fail;
  logic         next_fail;
  logic         running;
  logic         primed;

  for (genvar b = 0; b < 257; b++) begin : g_window
    localparam int OWNER = b / SLICE;

    assign head_block[b] = ready_live[OWNER] ? ready[b] : (held_live[OWNER] ? rd_data[b] : replacement[b]);

    always_ff @(posedge clk) begin
      if (move[OWNER]) begin
        ready[b] <= rd_data[b];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        current_block[b] <= replacement[b];
        next_block[b] <= replacement[b];
      end else if (advance[OWNER]) begin
        current_block[b] <= next_block[b];
        next_block[b] <= head_block[b];
      end else if (clear[OWNER]) begin
        next_block[b] <= replacement[b];
      end
    end
  end

  // a replacement block is sent with fail low only as an underflow of a primed client
  assign head_fail = ~ready_live[0] & ~held_live[0] & ~(primed & ~clear[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_fail <= 1'b1;
      next_fail <= 1'b1;
    end else if (advance[0]) begin
      current_fail <= next_fail;
      next_fail <= head_fail;
    end else if (clear[0]) begin
      next_fail <= 1'b1;
    end
  end

  logic [256:0] shifted;

  mapper_shifter #(
    .COPIES (COPIES)
  ) u_shifter (
    .window ({next_block, current_block}),
    .amount (offset),
    .result (shifted)
  );

  always_ff @(posedge clk) begin
    framer_data <= shifted;
  end

  // buffer reads
  // a held block always leaves when the ready stage is empty, so a read may replace it
  assign rd_en = rd_slot & running & ~clear[0] & (level != 7'd0) & (~held_valid[0] | ~ready_valid[0]);
  assign rd_addr = rd_ptr[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_ptr <= '0;
      running <= 1'b0;
      primed <= 1'b0;
    end else begin
      if (!aligned) begin
        rd_ptr <= wr_ptr;
      end else if (rd_en) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
      running <= aligned & (running | (level >= MIDDLE_LEVEL));
      primed <= running & (primed | held_valid[0]);
    end
  end

  // fail changes with the word that carries bit 0 of a block
  logic starts_current;
  logic starts_next;
  logic fail_following;

  assign starts_current = (offset[8:0] == 9'd0) & (count != 9'd0);
  assign starts_next = count > room[8:0];
  assign fail_following = starts_current ? current_fail : (starts_next ? next_fail : framer_fail);

  // framer outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      framer_offset <= '0;
      framer_level <= '0;
      framer_fail <= 1'b1;
      underflow <= 1'b0;
    end else begin
      if (row_start) begin
        framer_offset <= offset[8:0];
      end
      // The middle of the buffer is reported from an alignment loss until fail falls again. A framer
      // that slowed down on the true fill would stop before the next block boundary, and fail
      // could then never rise.
      framer_level <= (clear[0] | fail_following) ? MIDDLE_LEVEL : level;
      framer_fail <= fail_following;
      underflow <= advance[0] & ~ready_live[0] & ~held_live[0] & primed & ~clear[0];
    end
  end

endmodule
