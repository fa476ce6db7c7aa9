`timescale 1ns/1fs
module partition_receive_tb #(
  parameter int DEPTH = 16
);

  localparam real CORE_PERIOD = 1.0;
  localparam real OTN_PERIOD = 2.289;
  localparam real ETHERNET_PERIOD = 2.4826;
  localparam int SPACING = 64;
  localparam logic [39:0] FAS_WIRE = 40'h14146F6F6F;
  localparam real STAMP_LIMIT = 1.0;

  // test setup
  string test;
  string wrong;
  int    seed;
  int    ppm;
  bit    otn_mode;
  real   rx_period;
  int    lanes [5];
  int    delays [5];
  int    slot_of [32];

  // clocks
  logic core_clk = 0;
  logic rx_clk = 0;
  bit   rx_running = 0;
  real  core_edge;
  real  rx_edge;

  initial begin
    core_edge = 0.3;
    #(core_edge);
    forever begin
      core_clk = ~core_clk;
      core_edge += CORE_PERIOD / 2.0;
      #(core_edge - $realtime);
    end
  end

  initial begin
    wait (rx_running);
    rx_edge = $realtime + 0.05 + real'($urandom_range(999)) / 1000.0;
    #(rx_edge - $realtime);
    forever begin
      rx_clk = ~rx_clk;
      rx_edge += rx_period / 2.0;
      #(rx_edge - $realtime);
    end
  end

  // dut
  logic         rx_reset = 1;
  logic         core_reset = 1;
  logic [63:0]  serdes_rx_data = '0;
  logic [15:0]  time_gray = '0;
  logic         cfg_otn = 0;
  logic [14:0]  cfg_marker_spacing = 15'(SPACING);
  logic [4:0]   rx_block_lock;
  logic [4:0]   rx_lane_locked;
  logic [24:0]  rx_lane_id;
  logic [4:0]   rx_head_valid;
  logic [4:0]   rx_head_more;
  logic [329:0] rx_head_data;
  logic [4:0]   rx_head_marker;
  logic [89:0]  rx_head_stamp;
  logic [54:0]  rx_head_position;
  logic [4:0]   rx_pop = '0;

  partition_receive #(
    .RX_ELASTIC_DEPTH (DEPTH)
  ) dut (
    .rx_clk             (rx_clk),
    .rx_reset           (rx_reset),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .serdes_rx_data     (serdes_rx_data),
    .time_gray          (time_gray),
    .cfg_otn            (cfg_otn),
    .cfg_marker_spacing (cfg_marker_spacing),
    .rx_block_lock      (rx_block_lock),
    .rx_lane_locked     (rx_lane_locked),
    .rx_lane_id         (rx_lane_id),
    .rx_head_valid      (rx_head_valid),
    .rx_head_more       (rx_head_more),
    .rx_head_data       (rx_head_data),
    .rx_head_marker     (rx_head_marker),
    .rx_head_stamp      (rx_head_stamp),
    .rx_head_position   (rx_head_position),
    .rx_pop             (rx_pop)
  );

  // error accounting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // time count as the top drives it: time_gray is the Gray code of the count in the same cycle
  logic [15:0] time_count = 16'hFF00;
  real         count_origin;

  always @(posedge core_clk) begin
    time_count <= time_count + 16'd1;
    time_gray <= (time_count + 16'd1) ^ ((time_count + 16'd1) >> 1);
  end

  initial begin
    @(posedge core_clk);
    #0.001;
    // the count holds 16'hFF01 from this edge on
    count_origin = $realtime - 0.001;
  end

  // continuous count at a time, modulo 2^16
  function automatic real count_at(input real t);
    real c;
    c = 65281.0 + (t - count_origin) / CORE_PERIOD;
    while (c >= 65536.0) begin
      c -= 65536.0;
    end
    return c;
  endfunction

  // lane streams
  function automatic logic [63:0] marker_payload(input int lane, input longint block);
    logic [23:0] m;
    logic [7:0]  bip;
    m = marlin_pkg::marker_bytes(5'(lane));
    bip = 8'(block * 7 + 3);
    return {~bip, ~m[7:0], ~m[15:8], ~m[23:16], bip, m[7:0], m[15:8], m[23:16]};
  endfunction

  // payloads look random, as scrambled data does, yet give back their unit number
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic logic [63:0] payload(input int lane, input longint unit);
    logic [31:0] low;
    low = mix(32'(unit) ^ (32'(lane) << 27));
    return {32'(unit) ^ mix(low), low};
  endfunction

  function automatic longint payload_unit(input logic [63:0] value);
    return longint'(value[63:32] ^ mix(value[31:0]));
  endfunction

  // error injection on one lane over a range of units
  string  corrupt_kind = "";
  int     corrupt_lane = -1;
  longint corrupt_first = 0;
  longint corrupt_last = -1;

  function automatic bit corrupted(input int lane, input longint unit);
    return (lane == corrupt_lane) && (unit >= corrupt_first) && (unit <= corrupt_last);
  endfunction

  function automatic logic [65:0] ethernet_block(input int lane, input longint block);
    if (block % SPACING == 0) begin
      if (corrupted(lane, block) && corrupt_kind == "marker") begin
        return {marker_payload((lane + 1) % 20, block), 2'b01};
      end
      return {marker_payload(lane, block), 2'b01};
    end
    if (corrupted(lane, block) && corrupt_kind == "header") begin
      return {payload(lane, block), 2'b00};
    end
    return {payload(lane, block), 2'b10};
  endfunction

  function automatic logic [7:0] reverse_byte(input logic [7:0] value);
    logic [7:0] r;
    for (int i = 0; i < 8; i++) begin
      r[i] = value[7 - i];
    end
    return r;
  endfunction

  function automatic bit is_fas_word(input int lane, input longint word);
    return (word % 2040) == longint'(102 * lane);
  endfunction

  function automatic bit fas_broken(input int lane, input longint word);
    return is_fas_word(lane, word) && corrupted(lane, word) && corrupt_kind == "fas";
  endfunction

  function automatic logic [63:0] otn_word(input int lane, input longint word);
    logic [7:0] llm;
    if (is_fas_word(lane, word)) begin
      llm = 8'((word / 102) % 240);
      return {8'hC3, reverse_byte(8'(word / 102)), reverse_byte(llm), FAS_WIRE ^ {39'd0, fas_broken(lane, word)}};
    end
    return payload(lane, word);
  endfunction

  // lane slot j carries serial bits s = 5 p + j, and bit p of the slot is bit p - delay of the lane stream
  logic [65:0] current_unit [5];
  longint      current_index [5];
  longint      lane_bit [5];
  longint      word_count = 0;
  longint      words_made = 0;
  real         word_edge [longint];

  function automatic logic next_bit(input int slot);
    longint q;
    int     unit_bits;
    unit_bits = otn_mode ? 64 : 66;
    q = lane_bit[slot] - longint'(delays[slot]);
    lane_bit[slot]++;
    if (q < 0) begin
      return 1'($urandom_range(1));
    end
    if (q / unit_bits != current_index[slot]) begin
      current_index[slot] = q / unit_bits;
      if (otn_mode) begin
        current_unit[slot] = {2'b00, otn_word(lanes[slot], current_index[slot])};
      end else begin
        current_unit[slot] = ethernet_block(lanes[slot], current_index[slot]);
      end
    end
    return current_unit[slot][q % unit_bits];
  endfunction

  function automatic logic [63:0] next_word();
    logic [63:0] w;
    for (int i = 0; i < 64; i++) begin
      w[i] = next_bit(int'((64 * words_made + i) % 5));
    end
    words_made++;
    return w;
  endfunction

  // word k is taken at its rx_clk edge, and bit i of it was at the pins one period earlier plus i/64
  always @(posedge rx_clk) begin
    if (rx_running) begin
      word_edge[word_count] = $realtime;
      word_count++;
      serdes_rx_data <= next_word();
    end
  end

  function automatic real pin_time(input int slot, input longint unit);
    longint s;
    longint p;
    p = unit * (otn_mode ? 64 : 66) + longint'(delays[slot]);
    s = 5 * p + slot;
    // word_count counts the edges, and the word driven after edge k is taken at edge k + 1
    return word_edge[s / 64 + 1] - rx_period + rx_period * real'(s % 64) / 64.0;
  endfunction

  // head checks
  longint last_unit [5];
  bit     seen [5];
  int     checked [5];
  real    lowest_stamp = 0.0;
  real    highest_stamp = 0.0;
  real    stamp_sum = 0.0;
  int     stamp_count = 0;

  task automatic check_entry(input int local_lane, input bit run);
    logic [65:0] data;
    logic        marker;
    logic [17:0] stamp;
    logic [10:0] position;
    int          lane;
    int          slot;
    longint      unit;
    logic [65:0] expected;
    bit          expected_marker;
    real         pin;
    real         error;

    data = rx_head_data[66*local_lane +: 66];
    marker = rx_head_marker[local_lane];
    stamp = rx_head_stamp[18*local_lane +: 18];
    position = rx_head_position[11*local_lane +: 11];
    lane = int'(rx_lane_id[5*local_lane +: 5]);
    slot = slot_of[lane];
    if (slot < 0) begin
      fail($sformatf("local lane %0d reports lane id %0d, which is not sent", local_lane, lane));
      return;
    end

    // the unit is the previous one plus one, or found from the payload for the first entry
    if (seen[local_lane]) begin
      unit = last_unit[local_lane] + 1;
    end else if ((otn_mode || data[1:0] == 2'b10) && data[65:2] == payload(lane, payload_unit(data[65:2]))) begin
      unit = payload_unit(data[65:2]);
    end else begin
      return;
    end

    if (otn_mode) begin
      expected = {otn_word(lane, unit), 2'b00};
      expected_marker = is_fas_word(lane, unit) && !fas_broken(lane, unit);
    end else begin
      expected = ethernet_block(lane, unit);
      expected_marker = (unit % SPACING == 0);
    end
    if (wrong == "data") begin
      expected[2] = ~expected[2];
    end

    if (data != expected) begin
      fail($sformatf("local lane %0d lane %0d unit %0d: data %h, expected %h", local_lane, lane, unit, data, expected));
    end
    if (marker != expected_marker) begin
      fail($sformatf("local lane %0d lane %0d unit %0d: marker %0b, expected %0b", local_lane, lane, unit, marker, expected_marker));
    end
    if (otn_mode && (position != 11'(unit % 2040))) begin
      fail($sformatf("local lane %0d lane %0d unit %0d: position %0d, expected %0d", local_lane, lane, unit, position, unit % 2040));
    end
    if (!otn_mode && (position != 0)) begin
      fail($sformatf("local lane %0d: ethernet position %0d", local_lane, position));
    end

    pin = pin_time(slot, unit);
    error = real'(stamp) / 4.0 - count_at(pin);
    if (wrong == "stamp") begin
      error += 1.5;
    end
    if (error > 32768.0) begin
      error -= 65536.0;
    end
    if (error < -32768.0) begin
      error += 65536.0;
    end
    if (error > STAMP_LIMIT || error < -STAMP_LIMIT) begin
      fail($sformatf("local lane %0d lane %0d unit %0d: stamp error %.3f ns", local_lane, lane, unit, error));
    end
    lowest_stamp = (error < lowest_stamp) ? error : lowest_stamp;
    highest_stamp = (error > highest_stamp) ? error : highest_stamp;
    stamp_sum += error;
    stamp_count++;

    seen[local_lane] = 1;
    last_unit[local_lane] = unit;
    if (run) begin
      checked[local_lane]++;
    end
  endtask

  // circular distance on the lane cycle, positive when a is ahead of b
  function automatic int ahead(input int a, input int b);
    int d;
    d = a - b;
    if (d < -1020) begin
      d += 2040;
    end
    if (d > 1020) begin
      d -= 2040;
    end
    return d;
  endfunction

  // pops are decided at the falling edge, like the top, and take effect at the next rising edge
  int  phase = 0;
  int  run_units = 0;
  int  marker_wait = 0;
  bit  lock_dropped = 0;
  bit  loss_expected = 0;
  logic [4:0] block_lock_low;
  logic [4:0] lane_lock_low;
  int  target;
  bit  stall;

  // heads and pops of the previous cycle, as the pop register of the top sees them
  logic [4:0] valid_seen = '0;
  logic [4:0] more_seen = '0;
  logic [4:0] pop_seen = '0;
  logic [4:0] available;
  bit         reset_seen = 1;

  // a head never loses an entry except by a pop, and shows a second entry only behind a first
  task automatic check_more();
    for (int l = 0; l < 5; l++) begin
      if (rx_head_more[l] && !rx_head_valid[l]) begin
        fail($sformatf("local lane %0d shows a second entry without a first", l));
      end
      if (!core_reset && !reset_seen) begin
        int entries_then;
        int entries_now;
        entries_then = int'(valid_seen[l]) + int'(more_seen[l]);
        entries_now = int'(rx_head_valid[l]) + int'(rx_head_more[l]);
        if (wrong != "count") begin
          entries_then -= int'(pop_seen[l] && valid_seen[l]);
        end
        if (entries_now < entries_then) begin
          fail($sformatf("local lane %0d: head holds %0d entries, at least %0d expected", l, entries_now, entries_then));
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    logic [4:0] pop;
    pop = '0;
    stall = ($urandom_range(7) == 0);
    check_more();
    available = valid_seen & (more_seen | ~pop_seen);
    if (wrong == "credit") begin
      available = valid_seen;
    end
    case (phase)
      // discard until every lane is locked
      1: begin
        if (&rx_lane_locked) begin
          phase = 2;
        end
        for (int l = 0; l < 5; l++) begin
          if (rx_head_valid[l] && !(&rx_lane_locked)) begin
            pop[l] = 1'b1;
          end
        end
      end
      // align on markers (ethernet) or on one lane-cycle position (otn)
      2: begin
        if (otn_mode) begin
          target = -1;
          for (int l = 0; l < 5; l++) begin
            if (rx_head_valid[l] && (target < 0 || ahead(int'(rx_head_position[11*l +: 11]), target) > 0)) begin
              target = int'(rx_head_position[11*l +: 11]);
            end
          end
          if ((&rx_head_valid) && target >= 0) begin
            bit level;
            level = 1;
            for (int l = 0; l < 5; l++) begin
              if (int'(rx_head_position[11*l +: 11]) != target) begin
                level = 0;
                pop[l] = 1'b1;
                check_entry(l, 0);
              end
            end
            if (level) begin
              phase = 3;
              pop = '0;
            end
          end
        end else begin
          // a marker row that some lanes passed before alignment began is dropped after 240 cycles
          if ((&rx_head_valid) && (&rx_head_marker)) begin
            phase = 3;
          end else begin
            marker_wait = (|(rx_head_valid & rx_head_marker)) ? marker_wait + 1 : 0;
            for (int l = 0; l < 5; l++) begin
              if (rx_head_valid[l] && (!rx_head_marker[l] || marker_wait >= 240)) begin
                pop[l] = 1'b1;
                check_entry(l, 0);
              end
            end
            if (marker_wait >= 240) begin
              marker_wait = 0;
            end
          end
        end
      end
      // lockstep: every lane gives the same unit in the same pop, decided from the heads of the
      // previous cycle less the pops then in flight, as in the top
      3: begin
        if ((&available) && !stall) begin
          pop = '1;
          if (!(&rx_head_valid)) begin
            fail($sformatf("lockstep pop of an empty head: valid %b", rx_head_valid));
          end
          for (int l = 0; l < 5; l++) begin
            check_entry(l, 1);
          end
          for (int l = 1; l < 5; l++) begin
            if (seen[l] && seen[0] && last_unit[l] != last_unit[0]) begin
              fail($sformatf("lockstep pop gives unit %0d on local lane %0d and %0d on local lane 0", last_unit[l], l, last_unit[0]));
            end
          end
          run_units++;
        end
        if (!(&rx_lane_locked)) begin
          if (!loss_expected) begin
            fail($sformatf("lock lost while running: %b", rx_lane_locked));
          end
          for (int l = 0; l < 5; l++) begin
            seen[l] = 0;
          end
          phase = 1;
        end
      end
      // first cycle after a reset: every pop must be ignored, since no head is valid yet
      5: begin
        pop = '1;
        phase = 1;
      end
      // in reset
      6: begin
        if (rx_head_valid != '0 || rx_lane_locked != '0 || rx_block_lock != '0 || rx_head_data != '0) begin
          fail($sformatf("outputs not cleared in reset: valid %b, locked %b, block lock %b", rx_head_valid, rx_lane_locked, rx_block_lock));
        end
      end
      default: begin
      end
    endcase
    if (phase == 4 && !(&rx_lane_locked)) begin
      lock_dropped = 1;
    end
    if (loss_expected) begin
      block_lock_low = block_lock_low | ~rx_block_lock;
      lane_lock_low = lane_lock_low | ~rx_lane_locked;
    end
    rx_pop = pop;
    valid_seen = rx_head_valid;
    more_seen = rx_head_more;
    pop_seen = pop;
    reset_seen = core_reset;
  end

  // lock status
  task automatic check_lanes();
    bit used [32];
    for (int l = 0; l < 5; l++) begin
      int id;
      id = int'(rx_lane_id[5*l +: 5]);
      if (!rx_block_lock[l]) begin
        fail($sformatf("local lane %0d has no block lock", l));
      end
      if (slot_of[id] < 0) begin
        fail($sformatf("local lane %0d has lane id %0d, which is not sent", l, id));
      end else if (used[id]) begin
        fail($sformatf("lane id %0d appears twice", id));
      end
      used[id] = 1;
    end
  endtask

  // corrupt units of the lane in slot 0 or 1 that are not generated yet, then check which locks fell
  task automatic inject(input string kind, input int slot, input longint skip, input longint units,
                        input int wait_cycles, input bit block_lock_falls);
    int   local_lane;
    logic [4:0] expected;
    local_lane = -1;
    for (int l = 0; l < 5; l++) begin
      if (int'(rx_lane_id[5*l +: 5]) == lanes[slot]) begin
        local_lane = l;
      end
    end
    corrupt_kind = kind;
    corrupt_lane = lanes[slot];
    corrupt_first = current_index[slot] + skip;
    corrupt_last = corrupt_first + units - 1;
    block_lock_low = '0;
    lane_lock_low = '0;
    loss_expected = 1;
    repeat (wait_cycles) @(posedge core_clk);
    loss_expected = 0;
    expected = (local_lane >= 0) ? 5'(1 << local_lane) : 5'd0;
    if (lane_lock_low != expected) begin
      fail($sformatf("%s errors on lane %0d (local lane %0d): marker lock fell on %b", kind, lanes[slot], local_lane, lane_lock_low));
    end
    if (block_lock_low != (block_lock_falls ? expected : 5'd0)) begin
      fail($sformatf("%s errors on lane %0d (local lane %0d): block lock fell on %b", kind, lanes[slot], local_lane, block_lock_low));
    end
    $display("%s errors on lane %0d: marker lock fell on %b, block lock on %b", kind, lanes[slot], lane_lock_low, block_lock_low);
  endtask

  task automatic align_and_run(input int wanted, input string label);
    int deadline;
    int start;
    for (int l = 0; l < 5; l++) begin
      seen[l] = 0;
    end
    wait (phase != 5);
    phase = 1;
    deadline = otn_mode ? 140000 : 30000;
    for (int c = 0; c < deadline && phase < 3; c++) begin
      @(posedge core_clk);
    end
    if (phase < 3) begin
      fail($sformatf("%s: no alignment after %0d core cycles: block lock %b, lane lock %b, phase %0d", label, deadline, rx_block_lock, rx_lane_locked, phase));
      return;
    end
    $display("%s: aligned at %0t, lane ids %h", label, $time, rx_lane_id);
    check_lanes();
    start = run_units;
    for (int c = 0; c < 200000 && run_units - start < wanted && phase == 3; c++) begin
      @(posedge core_clk);
    end
    if (run_units - start < wanted) begin
      fail($sformatf("%s: only %0d units in lockstep", label, run_units - start));
    end
  endtask

  initial begin
    #(3000000.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "ethernet";
    end
    if (!$value$plusargs("wrong=%s", wrong)) begin
      wrong = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    otn_mode = (test == "otn" || test == "otn_lockloss");
    rx_period = otn_mode ? OTN_PERIOD : ETHERNET_PERIOD;

    // a lane clock offset in ppm, against the nominal unit interval that the stamps assume
    if ($value$plusargs("ppm=%d", ppm)) begin
      rx_period = rx_period * (1.0 - real'(ppm) * 1.0e-6);
    end
    if (otn_mode) begin
      lanes = '{3, 17, 8, 0, 12};
      delays = '{925, 0, 611, 283, 1003};
    end else begin
      lanes = '{7, 2, 19, 11, 4};
      delays = '{0, 237, 451, 703, 925};
    end
    // seeds other than 1 draw their own lanes and skew, up to 180 ns
    if (seed != 1) begin
      for (int j = 0; j < 5; j++) begin
        bit fresh;
        do begin
          lanes[j] = $urandom_range(19);
          fresh = 1;
          for (int k = 0; k < j; k++) begin
            fresh = fresh && (lanes[k] != lanes[j]);
          end
        end while (!fresh);
        delays[j] = $urandom_range(otn_mode ? 1000 : 920);
      end
    end
    for (int i = 0; i < 32; i++) begin
      slot_of[i] = -1;
    end
    for (int j = 0; j < 5; j++) begin
      slot_of[lanes[j]] = j;
      lane_bit[j] = 0;
      current_index[j] = -1;
    end
    cfg_otn = otn_mode;
    $display("test %s, lanes %p, skew in lane bits %p, rx_clk period %.6f ns", test, lanes, delays, rx_period);

    rx_running = 1;
    repeat (6) @(posedge rx_clk);
    rx_reset <= 0;
    repeat (3) @(posedge core_clk);
    core_reset <= 0;
    align_and_run(otn_mode ? 4200 : 600, "start");

    if (test == "lockloss") begin
      // 40 invalid sync headers put 16 into one 64-block window, which loses block lock and marker lock
      inject("header", 0, 20, 40, 2500, 1);
      align_and_run(600, "after header errors");

      // four markers of another lane lose marker lock alone
      inject("marker", 1, SPACING - current_index[1] % SPACING + SPACING, 3 * SPACING + 1, 6000, 0);
      align_and_run(600, "after marker errors");
    end

    if (test == "otn_lockloss") begin
      // four missing FAS lose frame lock and marker lock together
      inject("fas", 0, 20, 4 * 2040, 100000, 1);
      align_and_run(4200, "after FAS errors");
    end

    if (test == "resets") begin
      // hold every lane until the FIFOs overflow, which must drop marker lock until they drain
      phase = 4;
      lock_dropped = 0;
      repeat (700) @(posedge core_clk);
      if (!lock_dropped) begin
        fail("no loss of lock after the lane FIFOs overflowed");
      end
      align_and_run(600, "after overflow");

      // receive reset in mid-traffic, the core side released first
      phase = 0;
      @(posedge core_clk);
      core_reset <= 1;
      @(posedge rx_clk);
      rx_reset <= 1;
      repeat (3) @(posedge core_clk);
      phase = 6;
      repeat (20) @(posedge core_clk);
      core_reset <= 0;
      phase = 5;
      repeat (4) @(posedge rx_clk);
      rx_reset <= 0;
      align_and_run(600, "after reset");

      // again with the rx side released first
      phase = 0;
      @(posedge rx_clk);
      rx_reset <= 1;
      @(posedge core_clk);
      core_reset <= 1;
      repeat (3) @(posedge core_clk);
      phase = 6;
      repeat (5) @(posedge rx_clk);
      rx_reset <= 0;
      repeat (2) @(posedge core_clk);
      core_reset <= 0;
      phase = 5;
      align_and_run(600, "after second reset");
    end

    $display("units checked per local lane %0d %0d %0d %0d %0d", checked[0], checked[1], checked[2], checked[3], checked[4]);
    $display("stamp error from %.3f to %.3f ns, mean %.3f ns over %0d stamps", lowest_stamp, highest_stamp,
             stamp_count > 0 ? stamp_sum / real'(stamp_count) : 0.0, stamp_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
