`timescale 1ns/1ps

module reorder_tb;

  localparam int CYCLES = 9000;
  localparam int MARKER_SPACING = 64;
  localparam int LANE_DEPTH = 27;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic          reset;
  logic          slot;
  logic          cfg_otn;
  logic [19:0]   head_valid;
  logic [19:0]   head_more;
  logic [1319:0] head_data;
  logic [19:0]   head_marker;
  logic [359:0]  head_stamp;
  logic [219:0]  head_position;
  logic [19:0]   lane_locked;
  logic [99:0]   lane_id;
  logic [19:0]   pop;
  logic          group_valid;
  logic [263:0]  group_data;
  logic          group_frame;
  logic [71:0]   group_stamp;
  logic          group_take;
  logic          aligned;
  logic          align_lost;

  lane_reorder #(
    .CLIENT_SLOT (1'b0)
  ) u_reorder (
    .clk           (clk),
    .reset         (reset),
    .slot          (slot),
    .cfg_otn       (cfg_otn),
    .head_valid    (head_valid),
    .head_more     (head_more),
    .head_data     (head_data),
    .head_marker   (head_marker),
    .head_stamp    (head_stamp),
    .head_position (head_position),
    .lane_locked   (lane_locked),
    .lane_id       (lane_id),
    .pop           (pop),
    .group_valid   (group_valid),
    .group_data    (group_data),
    .group_frame   (group_frame),
    .group_stamp   (group_stamp),
    .group_take    (group_take),
    .aligned       (aligned),
    .align_lost    (align_lost)
  );

  typedef struct packed {
    logic [65:0] data;
    logic        marker;
    logic [17:0] stamp;
    logic [10:0] position;
  } entry_t;

  localparam int RING = 1024;

  entry_t ring [20][RING];
  int     ring_write [20];
  int     ring_read [20];
  int     logical [20];
  int     next_word [20];
  int     skew [20];
  int     lock_cycle [20];
  int     first_word;
  int     errors = 0;
  int     cycle = 0;
  int     most_entries = 0;
  int     groups = 0;
  int     release_cycle = -1;
  longint expect_index = -1;
  int     expect_frame = -1;
  int     expect_chunk = -1;
  int     frame_flags = 0;
  logic   wrong_expectation;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s", text);
    end
  endtask

  // lane word n of logical lane, as sent. Ethernet lanes carry a marker every MARKER_SPACING
  // blocks; the client block index is 20 x (data blocks of the lane before it) + lane.
  function automatic entry_t lane_entry(int lane, int n);
    entry_t value;
    value = '0;
    if (!cfg_otn) begin
      longint index;
      value.marker = (n % MARKER_SPACING) == 0;
      index = 20 * (longint'(n) - (n / MARKER_SPACING) - 1) + lane;
      if (value.marker) begin
        value.data = {32'hCAFE0000 | 32'(lane), 32'(n), 2'b01};
      end else begin
        value.data = {32'h00000000, 32'(index), 2'b10};
      end
      value.stamp = 18'((index * 3 + 7) & 18'h3FFFF);
    end else begin
      int frame;
      int word;
      int chunk;
      frame = n / 102;
      word = n % 102;
      chunk = 20 * (word / 2) + ((lane - frame % 20 + 20) % 20);
      value.data = {16'hA5A5, 16'(frame), 16'(chunk), 15'd0, 1'(word % 2), 2'b00};
      value.marker = (chunk == 0) && (word % 2 == 0);
      value.position = 11'(n % 2040);
    end
    return value;
  endfunction

  function automatic int arrival_of(int lane, int n);
    // Ethernet blocks every 12.8 ns per lane, OTN words every 11.45 ns
    if (cfg_otn) begin
      return 40 + skew[lane] + ((n - first_word) * 1145) / 100;
    end
    return 40 + skew[lane] + ((n - first_word) * 128) / 10;
  endfunction

  task automatic check_group();
    groups++;
    if (!cfg_otn) begin
      for (int i = 0; i < 4; i++) begin
        longint index;
        index = longint'(group_data[66*i + 2 +: 32]);
        if (group_data[66*i +: 2] != 2'b10 || group_data[66*i + 34 +: 32] != 32'd0) begin
          fail_check($sformatf("group %0d block %0d: not a data block (%h)", groups, i, group_data[66*i +: 66]));
          continue;
        end
        if (expect_index < 0) begin
          expect_index = wrong_expectation ? index + 20 : index;
          $display("first block after release: %0d", index);
          if (index % 20 != 0 || i != 0) begin
            fail_check($sformatf("first block %0d does not start a lane row", index));
          end
        end
        if (index != expect_index) begin
          fail_check($sformatf("group %0d block %0d: index %0d, expected %0d", groups, i, index, expect_index));
          expect_index = index;
        end
        if (group_stamp[18*i +: 18] != 18'((index * 3 + 7) & 18'h3FFFF)) begin
          fail_check($sformatf("block %0d: stamp %0h does not follow its block", index, group_stamp[18*i +: 18]));
        end
        expect_index++;
      end
    end else begin
      for (int half = 0; half < 2; half++) begin
        int frame;
        int chunk;
        for (int w = 0; w < 2; w++) begin
          logic [63:0] word;
          word = group_data[128*half + 64*w +: 64];
          if (word[63:48] != 16'hA5A5 || word[0] != 1'(w)) begin
            fail_check($sformatf("group %0d: chunk half %0d word %0d out of place (%h)", groups, half, w, word));
          end
        end
        frame = int'(group_data[128*half + 32 +: 16]);
        chunk = int'(group_data[128*half + 16 +: 16]);
        if (group_data[128*half + 64 + 32 +: 16] != 16'(frame) || group_data[128*half + 64 + 16 +: 16] != 16'(chunk)) begin
          fail_check($sformatf("group %0d: the two words of a chunk differ", groups));
        end
        if (expect_frame < 0) begin
          $display("first chunk after release: frame %0d chunk %0d", frame, chunk);
          if (half != 0 || chunk % 2 != 0) begin
            fail_check("first chunk not at the start of a block");
          end
          expect_frame = frame;
          expect_chunk = wrong_expectation ? chunk + 2 : chunk;
        end
        if (frame != expect_frame || chunk != expect_chunk) begin
          fail_check($sformatf("group %0d: frame %0d chunk %0d, expected %0d %0d", groups, frame, chunk,
                               expect_frame, expect_chunk));
          expect_frame = frame;
          expect_chunk = chunk;
        end
        if (half == 0 && group_frame != (chunk == 0)) begin
          fail_check($sformatf("group %0d: frame flag %0d at chunk %0d", groups, group_frame, chunk));
        end
        if (half == 0 && group_frame) begin
          frame_flags++;
        end
        expect_chunk++;
        if (expect_chunk == 1020) begin
          expect_chunk = 0;
          expect_frame++;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int order [20];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cfg_otn = $test$plusargs("otn");
    wrong_expectation = $test$plusargs("wrong_expectation");

    // the stream starts at any frame of the lane cycle (OTN) or anywhere in a marker period
    first_word = cfg_otn ? $urandom_range(0, 2039) : $urandom_range(0, MARKER_SPACING - 1);

    // lane permutation, skew up to 180 ns and staggered lock
    for (int p = 0; p < 20; p++) begin
      order[p] = p;
    end
    for (int p = 19; p > 0; p--) begin
      int q;
      int keep;
      q = $urandom_range(0, p);
      keep = order[p];
      order[p] = order[q];
      order[q] = keep;
    end
    for (int p = 0; p < 20; p++) begin
      logical[p] = order[p];
      skew[p] = $urandom_range(0, 180);
      lock_cycle[p] = 30 + $urandom_range(0, 60);
      next_word[p] = first_word + $urandom_range(1, 4);
      lane_id[5*p +: 5] = 5'(order[p]);
      ring_write[p] = 0;
      ring_read[p] = 0;
    end

    reset = 1'b1;
    slot = 1'b1;
    lane_locked = '0;
    group_take = 1'b0;

    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;
      slot = ~slot;
      if (cycle == 4) begin
        reset = 1'b0;
        slot = 1'b0;
      end

      // partition heads of this cycle
      for (int p = 0; p < 20; p++) begin
        while (arrival_of(p, next_word[p]) <= cycle) begin
          if (cycle >= lock_cycle[p]) begin
            ring[p][ring_write[p] % RING] = lane_entry(logical[p], next_word[p]);
            ring_write[p]++;
          end
          next_word[p]++;
        end
        if (ring_write[p] - ring_read[p] > most_entries) begin
          most_entries = ring_write[p] - ring_read[p];
        end
        lane_locked[p] = (cycle >= lock_cycle[p]);
        head_valid[p] = (ring_write[p] != ring_read[p]);
        head_more[p] = (ring_write[p] - ring_read[p] >= 2);
        if (head_valid[p]) begin
          head_data[66*p +: 66] = ring[p][ring_read[p] % RING].data;
          head_marker[p] = ring[p][ring_read[p] % RING].marker;
          head_stamp[18*p +: 18] = ring[p][ring_read[p] % RING].stamp;
          head_position[11*p +: 11] = ring[p][ring_read[p] % RING].position;
        end else begin
          head_data[66*p +: 66] = '0;
          head_marker[p] = 1'b0;
          head_stamp[18*p +: 18] = '0;
          head_position[11*p +: 11] = '0;
        end
      end

      group_take = ~slot & group_valid & aligned;

      #0.1;
      if (!reset) begin
        for (int p = 0; p < 20; p++) begin
          if (pop[p] && head_valid[p]) begin
            ring_read[p]++;
          end else if (pop[p]) begin
            fail_check($sformatf("cycle %0d: pop of lane %0d, whose head is empty", cycle, p));
          end
        end
        if (aligned && release_cycle < 0) begin
          release_cycle = cycle;
        end
        if (align_lost) begin
          fail_check($sformatf("cycle %0d: alignment lost", cycle));
        end
        if (group_take) begin
          check_group();
        end
      end
    end

    if (most_entries > LANE_DEPTH) begin
      fail_check($sformatf("a lane held %0d entries, more than the partition's %0d", most_entries, LANE_DEPTH));
    end
    if (cfg_otn && frame_flags < 2) begin
      fail_check($sformatf("only %0d frame flags", frame_flags));
    end
    if (groups < 1000) begin
      fail_check($sformatf("only %0d groups", groups));
    end
    $display("FIGURE release_cycle %0d groups %0d most_lane_entries %0d frame_flags %0d", release_cycle, groups,
             most_entries, frame_flags);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
