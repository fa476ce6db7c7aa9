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

  // fill loop, one copy per slice
  logic [COPIES*9-1:0] offset;
  logic [COPIES*9-1:0] offset_next;
  logic [COPIES-1:0]   wrap;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic [8:0] start;
    logic [9:0] sum;
    logic [8:0] wrapped;

    assign start = row_start ? row_offset : offset[i*9 +: 9];
    assign sum = {1'b0, start} + {1'b0, count};
    assign wrapped = sum[8:0] - 9'd257;
    assign wrap[i] = sum > 10'd256;
    assign offset_next[i*9 +: 9] = wrap[i] ? wrapped : sum[8:0];

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        offset[i*9 +: 9] <= '0;
      end else begin
        offset[i*9 +: 9] <= offset_next[i*9 +: 9];
      end
    end
  end

  logic [256:0] rotated;

  // the rotator follows the loop registers only, keeping the row-start select off its path
  demapper_rotator #(
    .COPIES (COPIES),
    .SLICE  (SLICE)
  ) u_rotator (
    .data   (data),
    .amount (offset),
    .result (rotated)
  );

  // nothing is written before the first row start. A row start whose offset disagrees with the
  // fill (first lock, or a restarted far mapper) discards its own word and restarts the fill
  // from the framer's offset. The block then in progress lacks its first bits and is dropped,
  // unless the word ended exactly on a block boundary.
  logic locked;
  logic mismatch;
  logic drop_pending;
  logic complete;

  assign mismatch = row_start & (~locked | (row_offset != offset[8:0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      drop_pending <= 1'b0;
      complete <= 1'b0;
    end else begin
      locked <= locked | row_start;
      if (mismatch) begin
        drop_pending <= offset_next[8:0] != 9'd0;
      end else if (wrap[0]) begin
        drop_pending <= 1'b0;
      end
      complete <= wrap[0] & locked & ~mismatch & ~drop_pending;
    end
  end

  // merge stage
  logic [256:0]        rotated_stage;
  logic [COPIES*9-1:0] start_stage;
  logic [COPIES-1:0]   wrap_stage;

  always_ff @(posedge clk) begin
    rotated_stage <= rotated;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    start_stage <= offset;
    wrap_stage <= wrap;
  end

  logic [256:0] assembly;
  logic [256:0] merged;
  logic [256:0] block;
  logic         block_valid;

  for (genvar b = 0; b < 257; b++) begin : g_merge
    localparam int OWNER = b / SLICE;

    assign merged[b] = (start_stage[OWNER*9 +: 9] <= 9'(b)) ? rotated_stage[b] : assembly[b];

    always_ff @(posedge clk) begin
      if (wrap_stage[OWNER]) begin
        assembly[b] <= rotated_stage[b];
      end else begin
        assembly[b] <= merged[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      block <= merged;
    end
  end

  // buffer write in the next write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      framer_level <= '0;
    end else begin
      block_valid <= complete | (block_valid & ~wr_slot);
      framer_level <= level;
    end
  end

  assign wr_valid = block_valid & wr_slot;
  assign wr_block = block;

endmodule
