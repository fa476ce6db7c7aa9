`timescale 1ns/1ps

module ingress_tb;

  localparam int MAX_GROUPS = 4096;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         reset;
  logic         slot;
  logic [15:0]  time_count;
  logic [29:0]  tod_ns;
  logic [31:0]  tod_fraction;
  logic         a_group_valid;
  logic [263:0] a_group_data;
  logic [71:0]  a_group_stamp;
  logic         a_group_take;
  logic         b_group_valid;
  logic [263:0] b_group_data;
  logic [71:0]  b_group_stamp;
  logic         b_group_take;
  logic         a_wr_valid;
  logic [256:0] a_wr_block;
  logic         b_wr_valid;
  logic [256:0] b_wr_block;
  logic         a_stamped;
  logic         b_stamped;
  logic         a_aligned;
  logic         b_aligned;

  ingress_pipeline u_ingress (
    .clk           (clk),
    .reset         (reset),
    .slot          (slot),
    .time_count    (time_count),
    .tod_ns        (tod_ns),
    .tod_frac      (tod_fraction[31:29]),
    .cfg_otn_a     (1'b0),
    .cfg_otn_b     (1'b0),
    .cfg_ptp_a     (1'b1),
    .cfg_ptp_b     (1'b1),
    .a_group_valid (a_group_valid),
    .a_group_data  (a_group_data),
    .a_group_frame (1'b0),
    .a_group_stamp (a_group_stamp),
    .a_group_take  (a_group_take),
    .a_aligned     (a_aligned),
    .b_group_valid (b_group_valid),
    .b_group_data  (b_group_data),
    .b_group_frame (1'b0),
    .b_group_stamp (b_group_stamp),
    .b_group_take  (b_group_take),
    .b_aligned     (b_aligned),
    .a_wr_valid    (a_wr_valid),
    .a_wr_block    (a_wr_block),
    .b_wr_valid    (b_wr_valid),
    .b_wr_block    (b_wr_block),
    .a_stamped     (a_stamped),
    .b_stamped     (b_stamped)
  );

  // stimulus and expectations, per client
  int           group_offer [2][MAX_GROUPS];
  logic [263:0] group_data [2][MAX_GROUPS];
  logic [71:0]  group_stamp [2][MAX_GROUPS];
  int           group_count [2];
  int           group_next [2];
  logic [256:0] expect_block [2][MAX_GROUPS];
  int           expect_count [2];
  int           expect_next [2];
  int           stamp_expect [2];
  int           stamp_seen [2];
  int           loss_from [2];
  int           loss_to [2];
  longint       tod_start;
  int           errors = 0;
  int           cycle = 0;
  int           whole_second = 0;

  task automatic fail_check(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s", text);
    end
  endtask

  task automatic read_vectors(string path);
    int           file;
    int           fields;
    string        tag;
    string        client_name;
    longint       number;
    logic [263:0] data;
    logic [71:0]  stamps;
    int           c;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    forever begin
      fields = $fscanf(file, "%s %s %d %h %h\n", tag, client_name, number, data, stamps);
      if (fields != 5) begin
        $display("BENCH FAIL: bad vector line %0d fields", fields);
        $finish;
      end
      if (tag == "X") begin
        break;
      end
      c = (client_name == "b") ? 1 : 0;
      if (tag == "T") begin
        tod_start = number;
        tod_fraction = 32'(data);
      end else if (tag == "G") begin
        group_offer[c][group_count[c]] = int'(number);
        group_data[c][group_count[c]] = data;
        group_stamp[c][group_count[c]] = stamps;
        group_count[c]++;
      end else if (tag == "E") begin
        expect_block[c][expect_count[c]] = data[256:0];
        expect_count[c]++;
      end else if (tag == "S") begin
        stamp_expect[c] = int'(number);
      end else if (tag == "A") begin
        loss_from[c] = int'(number);
        loss_to[c] = int'(data);
      end
    end
    $fclose(file);
  endtask

  task automatic take_output(int c, logic [256:0] block);
    $display("OUT %s %065h", (c == 1) ? "b" : "a", block);
    if (expect_next[c] >= expect_count[c]) begin
      fail_check($sformatf("client %0d: block beyond the %0d expected", c, expect_count[c]));
    end else if (block !== expect_block[c][expect_next[c]]) begin
      fail_check($sformatf("client %0d block %0d: got %065h want %065h", c, expect_next[c], block,
                           expect_block[c][expect_next[c]]));
    end
    expect_next[c]++;
  endtask

  initial begin
    string path;
    int    idle;
    logic  converted;

    for (int c = 0; c < 2; c++) begin
      group_count[c] = 0;
      group_next[c] = 0;
      expect_count[c] = 0;
      expect_next[c] = 0;
      stamp_expect[c] = -1;
      stamp_seen[c] = 0;
      loss_from[c] = -1;
      loss_to[c] = -1;
    end
    tod_fraction = '0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    read_vectors(path);
    if ($test$plusargs("wrong_expectation")) begin
      expect_block[0][expect_count[0] / 2][100] = ~expect_block[0][expect_count[0] / 2][100];
    end

    reset = 1'b1;
    slot = 1'b1;
    a_group_valid = 1'b0;
    b_group_valid = 1'b0;
    a_group_data = '0;
    b_group_data = '0;
    a_group_stamp = '0;
    b_group_stamp = '0;
    a_aligned = 1'b1;
    b_aligned = 1'b1;
    idle = 0;
    converted = 1'b0;

    while (cycle < WATCHDOG) begin
      @(negedge clk);
      cycle++;

      // time of this cycle, both counters from one cycle count
      slot = ~slot;
      time_count = 16'(cycle);
      tod_ns = 30'((tod_start + longint'(cycle)) % 64'd1000000000);
      if (cycle == 4) begin
        reset = 1'b0;
        slot = 1'b0;
      end

      // alignment loss windows
      a_aligned = !(cycle >= loss_from[0] && cycle < loss_to[0]);
      b_aligned = !(cycle >= loss_from[1] && cycle < loss_to[1]);

      // offer each client's next group once its time has come
      if (group_next[0] < group_count[0] && group_offer[0][group_next[0]] <= cycle && !reset) begin
        a_group_valid = 1'b1;
        a_group_data = group_data[0][group_next[0]];
        a_group_stamp = group_stamp[0][group_next[0]];
      end else begin
        a_group_valid = 1'b0;
      end
      if (group_next[1] < group_count[1] && group_offer[1][group_next[1]] <= cycle && !reset) begin
        b_group_valid = 1'b1;
        b_group_data = group_data[1][group_next[1]];
        b_group_stamp = group_stamp[1][group_next[1]];
      end else begin
        b_group_valid = 1'b0;
      end

      #0.1;
      if (a_group_take) begin
        group_next[0]++;
      end
      if (b_group_take) begin
        group_next[1]++;
      end
      if (!reset) begin
        if (a_wr_valid) begin
          take_output(0, a_wr_block);
        end
        if (b_wr_valid) begin
          take_output(1, b_wr_block);
        end
        if (a_wr_valid && b_wr_valid) begin
          fail_check($sformatf("cycle %0d: both clients written at once", cycle));
        end
        if (u_ingress.u_tod_convert.now_quarters == 32'd4_000_000_000 && converted) begin
          whole_second++;
        end
        converted = (u_ingress.u_tod_convert.stamp_select != 4'd0);
        stamp_seen[0] += int'(a_stamped);
        stamp_seen[1] += int'(b_stamped);
      end

      if (group_next[0] == group_count[0] && group_next[1] == group_count[1]) begin
        idle++;
        if (idle == 100) begin
          break;
        end
      end
    end

    if (cycle >= WATCHDOG) begin
      fail_check("watchdog");
    end
    for (int c = 0; c < 2; c++) begin
      if (expect_next[c] != expect_count[c]) begin
        fail_check($sformatf("client %0d: %0d blocks out, %0d expected", c, expect_next[c], expect_count[c]));
      end
      if (stamp_expect[c] >= 0 && stamp_seen[c] != stamp_expect[c]) begin
        fail_check($sformatf("client %0d: %0d stamped, %0d expected", c, stamp_seen[c], stamp_expect[c]));
      end
    end
    $display("FIGURE blocks_a %0d blocks_b %0d stamped_a %0d stamped_b %0d conversions_at_whole_second %0d",
             expect_next[0], expect_next[1], stamp_seen[0], stamp_seen[1], whole_second);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
