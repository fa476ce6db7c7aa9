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
  localparam int START_LEVEL = 32;

  // four Local Fault ordered sets in one 257-bit block, the first type byte cut to its high nibble
  localparam logic [63:0] LOCAL_FAULT_PAYLOAD = 64'h0000_0000_0100_004B;
  localparam logic [256:0] LOCAL_FAULT = {LOCAL_FAULT_PAYLOAD, LOCAL_FAULT_PAYLOAD, LOCAL_FAULT_PAYLOAD,
                                          LOCAL_FAULT_PAYLOAD[63:4], 4'b0000, 1'b0};

  logic [256:0] replacement;

  assign replacement = cfg_otn ? '0 : LOCAL_FAULT;

  // pin registers
  logic [8:0] count;
  logic       row_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      row_start <= 1'b0;
    end else begin
      count <= framer_count;
      row_start <= framer_row_start;
    end
  end

  // offset loop, one copy per slice
  logic [COPIES*9-1:0] offset;
  logic [COPIES-1:0]   advance;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic [9:0] sum;
    logic [8:0] wrapped;

    assign sum = {1'b0, offset[i*9 +: 9]} + {1'b0, count};
    assign wrapped = sum[8:0] - 9'd257;
    assign advance[i] = sum > 10'd256;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        offset[i*9 +: 9] <= '0;
      end else if (advance[i]) begin
        offset[i*9 +: 9] <= wrapped;
      end else begin
        offset[i*9 +: 9] <= sum[8:0];
      end
    end
  end

  // alignment loss, registered once per slice of the window and once for the read control
  logic [COPIES-1:0] clear_window;
  logic              clear;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_window <= '1;
      clear <= 1'b1;
    end else begin
      clear_window <= {COPIES{~aligned}};
      clear <= ~aligned;
    end
  end

  // one block waits in flip-flops and one more at the memory output, which holds it until the
  // next read. An advance takes the ready block first, then the held one, then the replacement.
  // Both are discarded while the client is not aligned.
  logic [256:0] ready;
  logic         ready_valid;
  logic         held_valid;
  logic         ready_live;
  logic         held_live;
  logic         take_ready;
  logic         take_held;
  logic         move;
  logic [256:0] head_block;
  logic         head_fail;
  logic         running;
  logic         primed;

  assign ready_live = ready_valid & ~clear;
  assign held_live = held_valid & ~clear;
  assign take_ready = advance[0] & ready_live;
  assign take_held = advance[0] & ~ready_live & held_live;
  assign move = held_live & ~take_held & (~ready_live | take_ready);
  assign head_block = ready_live ? ready : (held_live ? rd_data : replacement);

  // a replacement block is sent with fail low only as an underflow of a primed client
  assign head_fail = ~ready_live & ~held_live & ~(primed & ~clear);

  always_ff @(posedge clk) begin
    if (move) begin
      ready <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      ready_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready_valid <= (ready_valid & ~take_ready) | move;
      held_valid <= rd_en | (held_valid & ~take_held & ~move);
    end
  end

  // window of the current and the next block, each with the fail state it is sent with
  logic [256:0] current_block;
  logic [256:0] next_block;
  logic         current_fail;
  logic         next_fail;

  for (genvar b = 0; b < 257; b++) begin : g_window
    localparam int OWNER = b / SLICE;

    always_ff @(posedge clk) begin
      if (reset) begin
        current_block[b] <= replacement[b];
        next_block[b] <= replacement[b];
      end else if (advance[OWNER]) begin
        current_block[b] <= next_block[b];
        next_block[b] <= head_block[b];
      end else if (clear_window[OWNER]) begin
        next_block[b] <= replacement[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_fail <= 1'b1;
      next_fail <= 1'b1;
    end else if (advance[0]) begin
      current_fail <= next_fail;
      next_fail <= head_fail;
    end else if (clear) begin
      next_fail <= 1'b1;
    end
  end

  logic [256:0] shifted;

  mapper_shifter #(
    .COPIES (COPIES),
    .SLICE  (SLICE)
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
  assign rd_en = rd_slot & running & ~clear & (level != 7'd0) & (~held_valid | ~ready_valid);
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
      running <= aligned & (running | (level >= 7'(START_LEVEL)));
      primed <= running & (primed | held_valid);
    end
  end

  // fail changes with the word that carries bit 0 of a block
  logic starts_current;
  logic starts_next;

  assign starts_current = (offset[8:0] == 9'd0) & (count != 9'd0);
  assign starts_next = g_copy[0].sum > 10'd257;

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
      framer_level <= level;
      if (starts_current) begin
        framer_fail <= current_fail;
      end else if (starts_next) begin
        framer_fail <= next_fail;
      end
      underflow <= advance[0] & ~ready_live & ~held_live & primed & ~clear;
    end
  end

endmodule
