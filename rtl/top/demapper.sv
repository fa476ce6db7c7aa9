module demapper (
  input  logic         clk,
  input  logic         reset,
  input  logic         wr_slot,
  input  logic [256:0] framer_data,
  input  logic [8:0]   framer_count,
  input  logic         framer_row_start,
  input  logic [8:0]   framer_offset,
  output logic [6:0]   framer_level,
  output logic         wr_valid,
  output logic [256:0] wr_block,
  input  logic [6:0]   level
);

  localparam int COPIES = 8;
  localparam int SLICE = 33;

  // pin registers
  logic [256:0] data;
  logic [8:0]   count;
  logic         row_start;
  logic [8:0]   row_offset;

  always_ff @(posedge clk) begin
    data <= framer_data;
    row_offset <= framer_offset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      row_start <= 1'b0;
    end else begin
      count <= framer_count;
      row_start <= framer_row_start;
    end
  end

  // fill loop. A row start replaces the loop's own position with the framer's, so the
  // row-start word is placed by its own offset.
  logic [8:0] resume;
  logic [8:0] start;
  logic [9:0] sum;
  logic [8:0] wrapped;
  logic       wrap;

  assign start = row_start ? row_offset : resume;
  assign sum = {1'b0, start} + {1'b0, count};
  assign wrapped = sum[8:0] - 9'd257;
  assign wrap = sum > 10'd256;

  always_ff @(posedge clk) begin
    if (reset) begin
      resume <= '0;
    end else if (wrap) begin
      resume <= wrapped;
    end else begin
      resume <= sum[8:0];
    end
  end

  // nothing is written before the first row start. A row start whose offset disagrees with the
  // loop (first lock, or a restarted far mapper) drops the block in progress, because its bits
  // before the row start were placed by the old count. A row offset of zero leaves nothing to drop.
  logic locked;
  logic mismatch;
  logic drop_now;
  logic drop_pending;
  logic complete;

  assign mismatch = row_start & (~locked | (row_offset != resume));
  assign drop_now = mismatch ? (row_offset != 9'd0) : drop_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      drop_pending <= 1'b0;
      complete <= 1'b0;
    end else begin
      locked <= locked | row_start;
      drop_pending <= drop_now & ~wrap;
      complete <= wrap & (locked | row_start) & ~drop_now;
    end
  end

  // rotate stage, the word and its start registered once more so that the rotator select
  // comes from flip-flops, one copy per slice
  logic [256:0]        word;
  logic [COPIES*9-1:0] offset;
  logic                word_wrap;

  always_ff @(posedge clk) begin
    word <= data;
    word_wrap <= wrap;
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_offset
    (* keep *)
    always_ff @(posedge clk) begin
      offset[i*9 +: 9] <= start;
    end
  end

  logic [256:0] rotated;

  demapper_rotator #(
    .COPIES (COPIES),
    .SLICE  (SLICE)
  ) u_rotator (
    .data   (word),
    .amount (offset),
    .result (rotated)
  );

  // Which bits the word supplies (bit index at or above its start) is decoded here and
  // registered, so the merge stage only selects. The decode is split into the high five and the
  // low four bits of the start to keep it shallow.
  logic [256:0] from_word;

  for (genvar b = 0; b < 257; b++) begin : g_from_word
    localparam int OWNER = b / SLICE;
    localparam logic [4:0] HIGH = 5'(b / 16);
    localparam logic [3:0] LOW = 4'(b % 16);

    logic [4:0] own_high;
    logic       high_below;
    logic       low_reached;

    assign own_high = offset[OWNER*9+4 +: 5];

    if (HIGH == 5'd0) begin : g_first_high
      assign high_below = 1'b0;
    end else begin : g_high
      assign high_below = own_high < HIGH;
    end

    if (LOW == 4'd15) begin : g_last_low
      assign low_reached = 1'b1;
    end else begin : g_low
      assign low_reached = offset[OWNER*9 +: 4] <= LOW;
    end

    always_ff @(posedge clk) begin
      from_word[b] <= high_below | ((own_high == HIGH) & low_reached);
    end
  end

  // merge stage
  logic [256:0]      rotated_stage;
  logic [COPIES-1:0] wrap_stage;
  logic [COPIES-1:0] merge_complete;

  always_ff @(posedge clk) begin
    rotated_stage <= rotated;
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_wrap
    (* keep *)
    always_ff @(posedge clk) begin
      wrap_stage[i] <= word_wrap;
    end
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_complete
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        merge_complete[i] <= 1'b0;
      end else begin
        merge_complete[i] <= complete;
      end
    end
  end

  logic [256:0] assembly;
  logic [256:0] merged;
  logic [256:0] block;
  logic         block_valid;

  for (genvar b = 0; b < 257; b++) begin : g_merge
    localparam int OWNER = b / SLICE;

    assign merged[b] = from_word[b] ? rotated_stage[b] : assembly[b];

    always_ff @(posedge clk) begin
      if (wrap_stage[OWNER]) begin
        assembly[b] <= rotated_stage[b];
      end else begin
        assembly[b] <= merged[b];
      end
      if (merge_complete[OWNER]) begin
        block[b] <= merged[b];
      end
    end
  end

  // buffer write in the next write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      framer_level <= '0;
    end else begin
      block_valid <= merge_complete[0] | (block_valid & ~wr_slot);
      framer_level <= level;
    end
  end

  assign wr_valid = block_valid & wr_slot;
  assign wr_block = block;

endmodule
