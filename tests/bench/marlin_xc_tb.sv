`timescale 1ns/1ps
module marlin_xc_tb;
  import bench_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] MARKER_SPACING = 12'h008;
  localparam logic [11:0] STATUS_A = 12'h010;
  localparam logic [11:0] STATUS_B = 12'h014;
  localparam logic [11:0] TOD_INC_FRAC = 12'h020;
  localparam logic [11:0] TOD_INC_NS = 12'h024;
  localparam logic [11:0] TOD_SEC_HI = 12'h028;
  localparam logic [11:0] TOD_SEC_LO = 12'h02C;
  localparam logic [11:0] TOD_NS = 12'h030;
  localparam logic [11:0] TOD_ADJUST = 12'h034;
  localparam logic [11:0] TOD_COMMAND = 12'h038;
  localparam logic [11:0] PTP_STAMPED_A = 12'h040;
  localparam logic [11:0] PTP_CORRECTED_A = 12'h048;
  localparam logic [11:0] LAST_SEQUENCE_A = 12'h050;
  localparam logic [11:0] LAST_EGRESS_A = 12'h054;
  localparam logic [11:0] MAP_OVERFLOW_A = 12'h060;
  localparam logic [11:0] ALIGN_LOSS_A = 12'h080;

  localparam real OTN_PERIOD = 2.289;
  localparam real ETHERNET_PERIOD = 2.4826;
  localparam real PPM_WINDOW = 15000.0;

  // clocks and resets
  wire core_clk;
  wire apb_clk;
  wire [7:0] rx_clk;
  wire tx_clk_a;
  wire tx_clk_b;
  logic scan_clk = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [79:0] scan_in = '0;
  wire [79:0] scan_out;
  logic core_rst_n = 0;
  logic [7:0] rx_rst_n = '0;
  logic tx_rst_n_a = 0;
  logic tx_rst_n_b = 0;
  logic apb_rst_n = 0;

  bench_clock core_clock (.clk(core_clk));
  bench_clock apb_clock (.clk(apb_clk));
  bench_clock tx_clock_a (.clk(tx_clk_a));
  bench_clock tx_clock_b (.clk(tx_clk_b));
  for (genvar n = 0; n < 8; n++) begin : rx_clock
    bench_clock generator (.clk(rx_clk[n]));
  end

  // lanes
  wire [255:0] rx_a;
  wire [255:0] rx_b;
  wire [63:0] serdes_tx [8];

  client_source #(.CLIENT(0)) source_a (.rx_clk(rx_clk[3:0]), .serdes(rx_a));
  client_source #(.CLIENT(1)) source_b (.rx_clk(rx_clk[7:4]), .serdes(rx_b));
  client_receiver #(.CLIENT(0)) receiver_a (.tx_clk(tx_clk_a), .tx_rst_n(tx_rst_n_a && core_rst_n), .serdes({serdes_tx[3], serdes_tx[2], serdes_tx[1], serdes_tx[0]}));
  client_receiver #(.CLIENT(1)) receiver_b (.tx_clk(tx_clk_b), .tx_rst_n(tx_rst_n_b && core_rst_n), .serdes({serdes_tx[7], serdes_tx[6], serdes_tx[5], serdes_tx[4]}));

  // framer
  wire [8:0] map_a_count;
  wire map_a_row_start;
  wire [256:0] map_a_data;
  wire [8:0] map_a_offset;
  wire [6:0] map_a_level;
  wire map_a_fail;
  wire [256:0] demap_a_data;
  wire [8:0] demap_a_count;
  wire demap_a_row_start;
  wire [8:0] demap_a_offset;
  wire [6:0] demap_a_level;
  wire [8:0] map_b_count;
  wire map_b_row_start;
  wire [256:0] map_b_data;
  wire [8:0] map_b_offset;
  wire [6:0] map_b_level;
  wire map_b_fail;
  wire [256:0] demap_b_data;
  wire [8:0] demap_b_count;
  wire demap_b_row_start;
  wire [8:0] demap_b_offset;
  wire [6:0] demap_b_level;

  framer_model #(.CLIENT(0)) framer_a (
    .core_clk(core_clk),
    .map_count(map_a_count),
    .map_row_start(map_a_row_start),
    .map_data(map_a_data),
    .map_offset(map_a_offset),
    .map_level(map_a_level),
    .map_fail(map_a_fail),
    .demap_data(demap_a_data),
    .demap_count(demap_a_count),
    .demap_row_start(demap_a_row_start),
    .demap_offset(demap_a_offset),
    .demap_level(demap_a_level)
  );

  framer_model #(.CLIENT(1)) framer_b (
    .core_clk(core_clk),
    .map_count(map_b_count),
    .map_row_start(map_b_row_start),
    .map_data(map_b_data),
    .map_offset(map_b_offset),
    .map_level(map_b_level),
    .map_fail(map_b_fail),
    .demap_data(demap_b_data),
    .demap_count(demap_b_count),
    .demap_row_start(demap_b_row_start),
    .demap_offset(demap_b_offset),
    .demap_level(demap_b_level)
  );

  // apb
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  apb_master apb (
    .apb_clk(apb_clk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  marlin_xc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rx_clk4(rx_clk[4]),
    .rx_clk5(rx_clk[5]),
    .rx_clk6(rx_clk[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_rst_n4(rx_rst_n[4]),
    .rx_rst_n5(rx_rst_n[5]),
    .rx_rst_n6(rx_rst_n[6]),
    .rx_rst_n7(rx_rst_n[7]),
    .serdes_rx_data0(rx_a[63:0]),
    .serdes_rx_data1(rx_a[127:64]),
    .serdes_rx_data2(rx_a[191:128]),
    .serdes_rx_data3(rx_a[255:192]),
    .serdes_rx_data4(rx_b[63:0]),
    .serdes_rx_data5(rx_b[127:64]),
    .serdes_rx_data6(rx_b[191:128]),
    .serdes_rx_data7(rx_b[255:192]),
    .tx_clk_a(tx_clk_a),
    .tx_clk_b(tx_clk_b),
    .tx_rst_n_a(tx_rst_n_a),
    .tx_rst_n_b(tx_rst_n_b),
    .serdes_tx_data0(serdes_tx[0]),
    .serdes_tx_data1(serdes_tx[1]),
    .serdes_tx_data2(serdes_tx[2]),
    .serdes_tx_data3(serdes_tx[3]),
    .serdes_tx_data4(serdes_tx[4]),
    .serdes_tx_data5(serdes_tx[5]),
    .serdes_tx_data6(serdes_tx[6]),
    .serdes_tx_data7(serdes_tx[7]),
    .framer_map_a_count(map_a_count),
    .framer_map_b_count(map_b_count),
    .framer_map_a_row_start(map_a_row_start),
    .framer_map_b_row_start(map_b_row_start),
    .framer_map_a_data(map_a_data),
    .framer_map_b_data(map_b_data),
    .framer_map_a_offset(map_a_offset),
    .framer_map_b_offset(map_b_offset),
    .framer_map_a_level(map_a_level),
    .framer_map_b_level(map_b_level),
    .framer_map_a_fail(map_a_fail),
    .framer_map_b_fail(map_b_fail),
    .framer_demap_a_data(demap_a_data),
    .framer_demap_b_data(demap_b_data),
    .framer_demap_a_count(demap_a_count),
    .framer_demap_b_count(demap_b_count),
    .framer_demap_a_row_start(demap_a_row_start),
    .framer_demap_b_row_start(demap_b_row_start),
    .framer_demap_a_offset(demap_a_offset),
    .framer_demap_b_offset(demap_b_offset),
    .framer_demap_a_level(demap_a_level),
    .framer_demap_b_level(demap_b_level),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test;
  int seed;
  real core_period = 1.0;
  real rx_period [2];
  bit feeding [2];
  bit follow_level [2];
  real tx_nominal [2];
  int next_id;
  int mix [2];
  int case_cursor [2];
  bit between [2];
  frame_item templates_a[$];
  frame_item templates_b[$];

  function automatic int template_count(int client);
    return client == 0 ? templates_a.size() : templates_b.size();
  endfunction

  function automatic frame_item template_at(int client, int index);
    return client == 0 ? templates_a[index] : templates_b[index];
  endfunction
  real aligned_time [2];
  real rx_release_time;
  real first_aligned [2] = '{-1.0, -1.0};
  bit lock_timed [2];
  real stop_time;
  real wobble_ppm;
  int level_target [2] = '{16, 16};
  bit measure_fill;
  longint fill_low [2] = '{1 << 40, 1 << 40};
  longint fill_high [2] = '{-(1 << 40), -(1 << 40)};
  int level_low [2] = '{99, 99};
  int level_high [2];
  logic [31:0] value;

  // frame supply
  function automatic frame_item copy_item(frame_item template, int client);
    frame_item item;
    item = new();
    item.id = next_id++;
    item.client = client;
    item.gap = template.gap;
    item.data = template.data;
    make_unique(item);
    item.kind = template.kind;
    item.reserved_at = template.reserved_at;
    item.correction_at = template.correction_at;
    item.checksum_at = template.checksum_at;
    item.fcs_good = template.fcs_good;
    item.error_at = template.error_at;
    item.align = template.align;
    return item;
  endfunction

  // The case frames repeat, so each copy gets its id in the source address and a new FCS with the same
  // error pattern. Nothing that the design looks at changes.
  function automatic void make_unique(frame_item item);
    logic [31:0] syndrome;
    logic [31:0] field;
    int n;
    n = item.data.size();
    if (n < 16)
      return;
    syndrome = fcs_syndrome(item.data);
    item.data[8] = 8'(item.id >> 24);
    item.data[9] = 8'(item.id >> 16);
    item.data[10] = 8'(item.id >> 8);
    item.data[11] = 8'(item.id);
    field = crc32(item.data, 0, n - 5) ^ syndrome;
    item.data[n - 4] = field[7:0];
    item.data[n - 3] = field[15:8];
    item.data[n - 2] = field[23:16];
    item.data[n - 1] = field[31:24];
  endfunction

  function automatic frame_item random_frame(int client, int length, bit good);
    frame_item item;
    item = new();
    item.id = next_id++;
    item.client = client;
    item.gap = 1 + $urandom % 4;
    item.kind = 0;
    item.reserved_at = -1;
    item.correction_at = -1;
    item.checksum_at = -1;
    item.error_at = -1;
    for (int i = 0; i < 6; i++)
      item.data.push_back(8'h02 + 8'(i));
    for (int i = 0; i < 6; i++)
      item.data.push_back(8'($urandom));
    item.data.push_back(8'h88);
    item.data.push_back(8'hB5);
    for (int i = 14; i < length - 4; i++)
      item.data.push_back(8'($urandom));
    fcs_append(item.data);
    if (!good)
      item.data[item.data.size() - 2] ^= 8'h01;
    item.fcs_good = good;
    return item;
  endfunction

  function automatic bit parse_hex(string text, frame_item item);
    int digit;
    byte unsigned value;
    item.data.delete();
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      value = 0;
      for (int k = 0; k < 2; k++) begin
        digit = text.getc(i + k);
        if (digit >= "0" && digit <= "9")
          value = value * 16 + byte'(digit - "0");
        else if (digit >= "a" && digit <= "f")
          value = value * 16 + byte'(digit - "a" + 10);
        else
          return 0;
      end
      item.data.push_back(value);
    end
    return item.data.size() > 0;
  endfunction

  function automatic bit next_line(int file, output string line);
    line = "";
    while ($fgets(line, file) > 0)
      if (line.len() > 1 && line.getc(0) != "#")
        return 1;
    return 0;
  endfunction

  // NAME.frames and NAME.expect, one frame per line after the title line
  function automatic void load_case(string name);
    int frames;
    int outcomes;
    string line;
    string outcome;
    string client;
    string hex;
    int gap;
    int kind;
    int reserved_at;
    int correction_at;
    int checksum_at;
    int fcs_good;
    int count;
    bit first [2];
    frame_item item;
    frames = $fopen({name, ".frames"}, "r");
    outcomes = $fopen({name, ".expect"}, "r");
    if (frames == 0 || outcomes == 0) begin
      fail($sformatf("cannot open %s.frames and %s.expect", name, name));
      return;
    end
    count = 0;
    first[0] = 1;
    first[1] = 1;
    while (next_line(frames, line)) begin
      if ($sscanf(line, "%s %d %s", client, gap, hex) != 3 || (client != "a" && client != "b")) begin
        fail($sformatf("%s.frames: frame %0d not understood", name, count + 1));
        break;
      end
      if (!next_line(outcomes, outcome) || $sscanf(outcome, "%d %d %d %d %d", kind, reserved_at, correction_at, checksum_at, fcs_good) != 5) begin
        fail($sformatf("%s.expect: line for frame %0d missing or not understood", name, count + 1));
        break;
      end
      item = new();
      item.client = client == "a" ? 0 : 1;
      item.gap = gap;
      item.kind = kind;
      item.reserved_at = reserved_at;
      item.correction_at = correction_at;
      item.checksum_at = checksum_at;
      item.fcs_good = fcs_good != 0;
      item.error_at = -1;
      item.align = first[item.client];
      first[item.client] = 0;
      if (!parse_hex(hex, item)) begin
        fail($sformatf("%s.frames: frame %0d has bad hex", name, count + 1));
        break;
      end
      if (fcs_valid(item.data) != item.fcs_good)
        fail($sformatf("%s: frame %0d FCS does not match FCS_GOOD", name, count + 1));
      if (item.client == 0)
        templates_a.push_back(item);
      else
        templates_b.push_back(item);
      count++;
    end
    if (next_line(outcomes, outcome))
      fail($sformatf("%s.expect has more lines than %s.frames", name, name));
    $fclose(frames);
    $fclose(outcomes);
    if (count == 0)
      fail($sformatf("%s: no frames", name));
  endfunction

  function automatic void load_cases(string names);
    string list;
    int from;
    if ($value$plusargs("cases=%s", list))
      names = list;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        if (i > from)
          load_case({"tests/cases/", names.substr(from, i - 1)});
        from = i + 1;
      end
    $display("cases %s: %0d frames for client a, %0d for client b", names, template_count(0), template_count(1));
  endfunction

  // mix 0: random frames, 1: the cases, each file's frames back to back, 2: errored frames between the files,
  // 3: the UDP messages of the cases alone
  function automatic frame_item next_frame(int client);
    frame_item template;
    frame_item item;
    if (mix[client] == 0 || template_count(client) == 0)
      return random_frame(client, 64 + $urandom % 400, 1);
    if (mix[client] == 3) begin
      for (int i = 0; i < template_count(client); i++) begin
        template = template_at(client, case_cursor[client] % template_count(client));
        case_cursor[client]++;
        if (template.kind == 1 && template.checksum_at >= 0)
          return copy_item(template, client);
      end
      return random_frame(client, 64 + $urandom % 400, 1);
    end
    template = template_at(client, case_cursor[client] % template_count(client));
    if (template.align && !between[client]) begin
      between[client] = 1;
      if (mix[client] == 2 && $urandom % 2 == 0) begin
        item = random_frame(client, 64 + $urandom % 200, 1);
        item.error_at = 8 * (1 + $urandom % 5);
        return item;
      end
      if (mix[client] == 2)
        return random_frame(client, 64 + $urandom % 100, 0);
      if ($urandom % 2 == 0)
        return random_frame(client, 64 + $urandom % 300, 1);
    end
    between[client] = 0;
    case_cursor[client]++;
    return copy_item(template, client);
  endfunction

  // The backlog covers the 20 ns between top-ups even for runt frames, so the frames of a case file
  // follow each other with only their own gaps, as the file assumes.
  task automatic feed(int client);
    while (feeding[client]) begin
      while (client == 0 && source_a.backlog() < 8)
        source_a.send(next_frame(0));
      while (client == 1 && source_b.backlog() < 8)
        source_b.send(next_frame(1));
      #(20.0);
    end
  endtask

  // pick lane order, skew and clock phases of one client
  function automatic void place_lanes(int client, real skew_ns);
    int order [LANES];
    int pick;
    int swap;
    real skew [4];
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      pick = $urandom % (lane + 1);
      swap = order[lane];
      order[lane] = order[pick];
      order[pick] = swap;
    end
    for (int j = 0; j < 4; j++)
      skew[j] = skew_ns * real'($urandom % 1000) / 1000.0;
    if (skew_ns > 0.0) begin
      pick = $urandom % 4;
      skew[pick] = 0.0;
      skew[(pick + 1 + $urandom % 3) % 4] = skew_ns;
    end
    if (client == 0) begin
      source_a.set_lanes(order);
      for (int j = 0; j < 4; j++)
        source_a.skew_bits[j] = longint'(skew[j] * 64.0 / rx_period[0]);
    end else begin
      source_b.set_lanes(order);
      for (int j = 0; j < 4; j++)
        source_b.skew_bits[j] = longint'(skew[j] * 64.0 / rx_period[1]);
    end
    $display("client %s lanes %p, skew %0.1f %0.1f %0.1f %0.1f ns", client == 0 ? "a" : "b", order, skew[0], skew[1], skew[2], skew[3]);
  endfunction

  function automatic void set_rx_period(int client, real period);
    rx_period[client] = period;
    for (int j = 0; j < 4; j++)
      case (4 * client + j)
        0: rx_clock[0].generator.period_ns = period;
        1: rx_clock[1].generator.period_ns = period;
        2: rx_clock[2].generator.period_ns = period;
        3: rx_clock[3].generator.period_ns = period;
        4: rx_clock[4].generator.period_ns = period;
        5: rx_clock[5].generator.period_ns = period;
        6: rx_clock[6].generator.period_ns = period;
        default: rx_clock[7].generator.period_ns = period;
      endcase
  endfunction

  function automatic real client_bits_per_cycle(int client, real period);
    real bits;
    bits = 256.0 / period;
    if (otn_mode[client])
      return bits * 257.0 / 256.0 * core_period;
    return bits * 257.0 / 264.0 * (1.0 - 1.0 / real'(marker_spacing)) * core_period;
  endfunction

  // protocol, rates and lanes of both clients, with the resets still asserted
  function automatic void configure(bit otn_a, bit otn_b, int spacing, real skew_a, real skew_b, real ppm_a, real ppm_b);
    otn_mode[0] = otn_a;
    otn_mode[1] = otn_b;
    marker_spacing = spacing;
    source_a.otn = otn_a;
    source_b.otn = otn_b;
    receiver_a.otn = otn_a;
    receiver_b.otn = otn_b;
    framer_a.otn = otn_a;
    framer_b.otn = otn_b;
    set_rx_period(0, (otn_a ? OTN_PERIOD : ETHERNET_PERIOD) * (1.0 - ppm_a * 1.0e-6));
    set_rx_period(1, (otn_b ? OTN_PERIOD : ETHERNET_PERIOD) * (1.0 - ppm_b * 1.0e-6));
    tx_nominal[0] = otn_a ? OTN_PERIOD : ETHERNET_PERIOD;
    tx_nominal[1] = otn_b ? OTN_PERIOD : ETHERNET_PERIOD;
    tx_clock_a.period_ns = rx_period[0];
    tx_clock_b.period_ns = rx_period[1];
    follow_level[0] = 1;
    follow_level[1] = 1;
    framer_a.nominal = client_bits_per_cycle(0, tx_nominal[0]);
    framer_b.nominal = client_bits_per_cycle(1, tx_nominal[1]);
    place_lanes(0, skew_a);
    place_lanes(1, skew_b);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic tod_set(longint sec, longint ns);
    apb.write(TOD_SEC_HI, 32'(sec >> 32));
    apb.write(TOD_SEC_LO, 32'(sec));
    apb.write(TOD_NS, 32'(ns));
    apb.write(TOD_COMMAND, 32'h1);
    tod_epoch(apb.access_time, sec, real'(ns), int'((apb.done_time - apb.access_time) / core_period) + 2, apb.done_time + 10.0);
  endtask

  // ADJUST moves the time of day by an exact amount whenever it takes effect, so the stamps keep the
  // reference of the core reset and need no fit of a SET latency
  task automatic tod_near_boundary(real ahead_ns);
    real offset;
    offset = 1.0e9 - ahead_ns - tod_ns_at($realtime);
    apb.write(TOD_ADJUST, 32'(longint'(offset)));
    apb.write(TOD_COMMAND, 32'h2);
    tod_adjust(real'(longint'(offset)));
    apb.write(TOD_ADJUST, 32'h0);
    $display("time of day adjusted by %0d ns, second boundary expected at %0.0f ns", longint'(offset), $realtime + ahead_ns);
  endtask

  // The release of the receive resets keeps clear of every rx_clk edge, so that the source word that
  // each partition takes at its first working edge follows from the source's word count.
  bit place_fas;

  function automatic bit rx_edge_near();
    real since;
    for (int j = 0; j < 4; j++) begin
      since = $realtime - source_a.last_edge[j];
      if (since < 0.1 || since > source_a.period[j] - 0.1)
        return 1;
      since = $realtime - source_b.last_edge[j];
      if (since < 0.1 || since > source_b.period[j] - 0.1)
        return 1;
    end
    return 0;
  endfunction

  // An OTN lane without lock must find the FAS at any bit offset of its lane word, and random skews try
  // only a few offsets. Every FAS starts a 128-bit chunk of its logical lane, so a SerDes lane skew of
  // 5 a + 64 w bits (mod 320), with w the source word count at the release, puts the FAS of all five
  // logical lanes a bits into the lane word, less 13 bits for each word of group phase, which the
  // partition chooses freely. SerDes lane n takes a = 23 + 13 n (n < 5), so that one of them has the FAS
  // 23 bits into the lane word whatever the phase, and lanes 5 to 7 do the same for 31 bits. Each skew
  // moves by less than 320 bits and stays within the run's skew.
  function automatic void trim_fas_offsets();
    longint word;
    longint target;
    longint skew;
    int bits;
    for (int n = 0; n < 8; n++) begin
      bits = n < 5 ? 23 + 13 * n : 31 + 13 * (n - 5);
      word = n < 4 ? source_a.serial[n] / 64 : source_b.serial[n - 4] / 64;
      target = (5 * longint'(bits) + 64 * word) % 320;
      skew = n < 4 ? source_a.skew_bits[n] : source_b.skew_bits[n - 4];
      skew -= ((skew - target) % 320 + 320) % 320;
      if (skew < 0)
        skew += 320;
      if (n < 4)
        source_a.skew_bits[n] = skew;
      else
        source_b.skew_bits[n - 4] = skew;
      $display("serdes_rx%0d: skew %0d bits, FAS %0d bits into the lane word at group phase 0", n, skew, bits % 64);
    end
  endfunction

  // reset release order: apb, configuration, core, transmit, receive
  task automatic bring_up(bit otn_a, bit otn_b);
    real release_time;
    #(25.0);
    apb_rst_n = 1;
    repeat (2) @(posedge apb_clk);
    apb.write(CONTROL, 32'h30 | {30'h0, otn_b, otn_a});
    apb.write(MARKER_SPACING, 32'(marker_spacing));
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1;
    release_time = $realtime;
    tod_epoch(release_time, 0, 0.0, 4, release_time + 20.0);
    wait_core(20);
    tx_rst_n_a = 1;
    tx_rst_n_b = 1;
    receiver_a.enabled = 1;
    receiver_b.enabled = 1;
    receiver_a.listening = !otn_a;
    receiver_b.listening = !otn_b;
    framer_a.enabled = 1;
    framer_b.enabled = 1;
    source_a.running = 1;
    source_b.running = 1;
    wait_core(10);
    if (place_fas) begin
      while (rx_edge_near())
        #(0.1);
      trim_fas_offsets();
    end
    rx_rst_n = 8'hFF;
    rx_release_time = $realtime;
    first_aligned = '{-1.0, -1.0};
    lock_timed = '{0, 0};
    for (int client = 0; client < 2; client++)
      open_window(client, 0.0, 1.0e12, 3);
  endtask

  // bring-up of an ethernet client
  // A hunt over the 66 offsets with scrambled idles and 64 good headers fit in 400 blocks. Marker lock
  // then takes at most two spacings and the first marker row one more, so a lane that looks for its
  // marker at a longer spacing than MARKER_SPACING fails here.
  always @(posedge core_clk) begin
    if (!map_a_fail && first_aligned[0] < 0.0)
      first_aligned[0] = $realtime;
    if (!map_b_fail && first_aligned[1] < 0.0)
      first_aligned[1] = $realtime;
  end

  function automatic void check_lock_time(int client);
    real limit;
    if (otn_mode[client] || lock_timed[client])
      return;
    lock_timed[client] = 1;
    limit = 12.8 * real'(400 + 3 * marker_spacing);
    $display("client %s: aligned %0.0f ns after the receive reset, limit %0.0f ns", client == 0 ? "a" : "b", first_aligned[client] - rx_release_time, limit);
    if (first_aligned[client] - rx_release_time > limit)
      fail($sformatf("client %s: aligned more than %0.0f ns after the receive reset", client == 0 ? "a" : "b", limit));
  endfunction

  task automatic wait_aligned(real limit_ns);
    real start;
    start = $realtime;
    while ((map_a_fail || map_b_fail) && $realtime - start < limit_ns)
      wait_core(50);
    if (map_a_fail || map_b_fail)
      fail($sformatf("clients not aligned within %0.0f ns (fail a %0d, b %0d)", limit_ns, map_a_fail, map_b_fail));
    check_lock_time(0);
    check_lock_time(1);
    aligned_time[0] = $realtime;
    aligned_time[1] = $realtime;
    receiver_a.listening = 1;
    receiver_b.listening = 1;
    close_window(0, $realtime);
    close_window(1, $realtime);
    $display("aligned at %0.0f ns", $realtime);
  endtask

  task automatic start_traffic();
    feeding[0] = 1;
    feeding[1] = 1;
    fork
      feed(0);
      feed(1);
    join_none
  endtask

  // every frame sent outside a disruption must have been seen at both places
  task automatic drain_and_check(real drain_ns);
    stop_time = $realtime;
    feeding[0] = 0;
    feeding[1] = 0;
    #(drain_ns);
    drain_report();
  endtask

  function automatic void drain_report();
    frame_item item;
    int missing;
    $display("serdes_tx a: %0d slots locked, %0d alignments, %0d losses, %0d marker rows, %0d slots idle up to a first marker; b: %0d, %0d, %0d, %0d, %0d",
             receiver_a.streams_locked, receiver_a.alignments, receiver_a.losses, receiver_a.marker_rows, receiver_a.idle_streams,
             receiver_b.streams_locked, receiver_b.alignments, receiver_b.losses, receiver_b.marker_rows, receiver_b.idle_streams);
    $display("framer a: %0d blocks taken, %0d offsets checked, %0d demap rows; b: %0d, %0d, %0d; longest frame start to framer %0.0f ns, framer to serdes_tx %0.0f ns",
             framer_a.blocks_taken, framer_a.offset_checks, framer_a.demap_rows, framer_b.blocks_taken, framer_b.offset_checks, framer_b.demap_rows,
             longest_ingress, longest_egress);
    for (int client = 0; client < 2; client++) begin
      if (otn_mode[client])
        continue;
      missing = 0;
      for (int i = 0; i < sent_count(client); i++) begin
        item = sent_at(client, i);
        if (item.error_at >= 0 || item.start_time > stop_time)
          continue;
        if (!item.map_seen && !in_window(client, item.start_time, SIDE_MAP))
          missing++;
        if (!item.tx_seen && !in_window(client, item.start_time, SIDE_TX))
          missing++;
      end
      if (missing > 0)
        fail($sformatf("client %s: %0d frames not seen at the framer or at serdes_tx", client == 0 ? "a" : "b", missing));
      $display("client %s: %0d frames sent, %0d checked at the framer, %0d at serdes_tx, %0d dropped in disruptions, %0d stamps, %0d residence times",
               client == 0 ? "a" : "b", sent_count(client), frames_checked[client][SIDE_MAP], frames_checked[client][SIDE_TX],
               frames_dropped[client][SIDE_TX], stamps_checked[client], residences_checked[client]);
    end
  endfunction

  function automatic void expect_frames(int client, int minimum);
    if (frames_checked[client][SIDE_TX] < minimum || frames_checked[client][SIDE_MAP] < minimum)
      fail($sformatf("client %s: only %0d frames at the framer and %0d at serdes_tx, expected at least %0d", client == 0 ? "a" : "b",
                     frames_checked[client][SIDE_MAP], frames_checked[client][SIDE_TX], minimum));
  endfunction

  function automatic void expect_chunks(int client, int minimum);
    $display("client %s: %0d OTN chunks checked at the framer, %0d at serdes_tx", client == 0 ? "a" : "b", otn_chunks_checked[client][SIDE_MAP], otn_chunks_checked[client][SIDE_TX]);
    if (otn_chunks_checked[client][SIDE_MAP] < minimum || otn_chunks_checked[client][SIDE_TX] < minimum)
      fail($sformatf("client %s: too few OTN chunks checked, expected at least %0d", client == 0 ? "a" : "b", minimum));
  endfunction

  task automatic expect_zero(logic [11:0] address, string name);
    logic [31:0] data;
    apb.read(address, data);
    if (data != 0)
      fail($sformatf("%s reads %0d, expected 0", name, data));
  endtask

  task automatic clear_fault_counters();
    logic [31:0] data;
    for (int i = 0; i < 8; i++)
      apb.read(MAP_OVERFLOW_A + 12'(4 * i), data);
  endtask

  task automatic expect_no_faults();
    expect_zero(MAP_OVERFLOW_A, "MAP_OVERFLOW_A");
    expect_zero(MAP_OVERFLOW_A + 12'h4, "MAP_UNDERFLOW_A");
    expect_zero(MAP_OVERFLOW_A + 12'h8, "DEMAP_OVERFLOW_A");
    expect_zero(MAP_OVERFLOW_A + 12'hC, "DEMAP_UNDERFLOW_A");
    expect_zero(MAP_OVERFLOW_A + 12'h10, "MAP_OVERFLOW_B");
    expect_zero(MAP_OVERFLOW_A + 12'h14, "MAP_UNDERFLOW_B");
    expect_zero(MAP_OVERFLOW_A + 12'h18, "DEMAP_OVERFLOW_B");
    expect_zero(MAP_OVERFLOW_A + 12'h1C, "DEMAP_UNDERFLOW_B");
  endtask

  longint core_cycles;
  always @(posedge core_clk)
    core_cycles++;

  task automatic wait_until_sent(int client, int rounds, real limit_ns);
    real start;
    start = $realtime;
    while (case_cursor[client] < rounds * template_count(client) && $realtime - start < limit_ns)
      #(200.0);
  endtask

  task automatic wait_fail(int client, bit level, real limit_ns, string what);
    real start;
    start = $realtime;
    while ((client == 0 ? map_a_fail : map_b_fail) != level && $realtime - start < limit_ns)
      wait_core(10);
    if ((client == 0 ? map_a_fail : map_b_fail) != level)
      fail($sformatf("client %s: framer_map fail not %0d within %0.0f ns after %s", client == 0 ? "a" : "b", level, limit_ns, what));
  endtask

  task automatic wait_receiver(int client, real limit_ns, string what);
    real start;
    start = $realtime;
    while (!(client == 0 ? receiver_a.aligned : receiver_b.aligned) && $realtime - start < limit_ns)
      wait_core(20);
    if (!(client == 0 ? receiver_a.aligned : receiver_b.aligned))
      fail($sformatf("client %s: serdes_tx lanes not aligned within %0.0f ns after %s", client == 0 ? "a" : "b", limit_ns, what));
  endtask

  // until the client's source is inside a PTP event message
  task automatic wait_for_message(int client);
    real start;
    start = $realtime;
    while ($realtime - start < 20000.0) begin
      if (client == 0 && source_a.current != null && source_a.current.kind == 1 && source_a.position > 0)
        return;
      if (client == 1 && source_b.current != null && source_b.current.kind == 1 && source_b.position > 0)
        return;
      #(1.0);
    end
    fail("no PTP message to cut");
  endtask

  // both clients OTU4 at line rate, permuted lanes with 180 ns of skew, each 100 ppm off with its transmit PLL
  // 100 ppm the other way
  task automatic run_workload();
    longint blocks_start;
    longint blocks_end;
    longint cycles_start;
    int level_start;
    real figure;
    configure(1, 1, 64, 180.0, 180.0, 100.0, -100.0);
    tx_nominal[0] = OTN_PERIOD * (1.0 + 100.0e-6);
    tx_nominal[1] = OTN_PERIOD * (1.0 - 100.0e-6);
    place_fas = 1;
    bring_up(1, 1);
    wait_aligned(60000.0);

    // the start-up of the transmit FIFOs is left out of the fault counts and of the window
    #(1500.0);
    clear_fault_counters();
    blocks_start = framer_a.blocks_taken + framer_b.blocks_taken;
    level_start = int'(map_a_level) + int'(map_b_level);
    cycles_start = core_cycles;
    #(3500.0);
    blocks_end = framer_a.blocks_taken + framer_b.blocks_taken;
    figure = (real'(blocks_end - blocks_start) + real'(int'(map_a_level) + int'(map_b_level) - level_start)) / real'(core_cycles - cycles_start);
    $display("FIGURE blocks_per_cycle %0.4f", figure);
    if (figure < 0.87)
      fail($sformatf("ingress carries %0.4f blocks per cycle, below 0.87", figure));
    $display("levels at the end: map a %0d b %0d, demap a %0d b %0d, tx periods %0.5f %0.5f", map_a_level, map_b_level, demap_a_level, demap_b_level, tx_clock_a.period_ns, tx_clock_b.period_ns);
    expect_no_faults();
    expect_chunks(0, 3000);
    expect_chunks(1, 3000);
    check_pace();
  endtask

  // The egress sends an OTN block only while no lane of the client holds more than ten words. The block
  // reaches the FIFOs 12 cycles later, after each lane has passed at least one word on, and no other block in
  // flight shares its lanes. So at most nine words wait ahead of it in the FIFO and one in the gearbox.
  task automatic check_pace();
    int chunks;
    int words;
    real mean;
    open_window(0, $realtime, 1.0e12, 2);
    open_window(1, $realtime, 1.0e12, 2);
    pace_measure = 1;
    framer_a.demap_stopped = 1;
    framer_b.demap_stopped = 1;
    #(400.0);
    pace_measure = 0;
    for (int client = 0; client < 2; client++) begin
      words = pace_words(client, chunks, mean);
      $display("client %s: %0d chunks of the last blocks before a demap stop waited behind %0.2f words on average, %0d at most",
               client == 0 ? "a" : "b", chunks, mean, words);
      if (chunks < 10)
        fail($sformatf("client %s: only %0d chunks timed after the demap stop", client == 0 ? "a" : "b", chunks));
      if (words > 10)
        fail($sformatf("client %s: an OTN chunk waited behind %0d words of its lane between the partition port and serdes_tx, at most 10 with the pace mark",
                       client == 0 ? "a" : "b", words));
    end
  endtask

  // clear-on-read counters polled under traffic, so reads meet counter events
  bit polling;
  bit polled_last;
  longint polled [4];

  task automatic poll_counters();
    logic [31:0] data;
    while (polling) begin
      for (int i = 0; i < 4; i++) begin
        apb.read(PTP_STAMPED_A + 12'(4 * i), data);
        polled[i] += longint'(data);
      end
    end
    polled_last = 1;
  endtask

  // Ethernet PTP cases, framer rate gaps, short marker spacing, a second boundary under messages in flight,
  // then UDP messages alone so that marker rows fall inside their headers
  task automatic run_ptp();
    logic [31:0] data;
    int stamped;
    int corrected;
    frame_item last;
    configure(0, 0, 64, 60.0, 25.0, 0.0, 0.0);
    wobble_ppm = 150.0;
    framer_a.gap_cycles = 14;
    framer_b.gap_cycles = 6;
    framer_a.demap_row_cycles = 300;
    framer_b.demap_row_cycles = 300;
    framer_a.demap_gap_cycles = 30;
    framer_b.demap_gap_cycles = 55;
    level_target[1] = 5;
    load_cases("ptp_layer2,ptp_udp,ptp_vlan,r5_l2_delay_req_slot3,r5_udp_sync_90,bench_ptp");
    bring_up(0, 0);
    wait_aligned(20000.0);
    apb.expect_read(STATUS_A, 32'h800F_FFFF);
    apb.expect_read(STATUS_B, 32'h800F_FFFF);
    tod_near_boundary(1200.0);
    for (int i = 0; i < 4; i++)
      apb.read(PTP_STAMPED_A + 12'(4 * i), data);
    mix[0] = 1;
    mix[1] = 1;
    start_traffic();
    polling = 1;
    fork
      poll_counters();
    join_none
    #(1000.0);
    measure_fill = 1;
    wait_until_sent(0, 2, 40000.0);
    wait_until_sent(1, 2, 20000.0);
    // client b's framer now delivers only while the egress buffer holds one block or none
    mix[0] = 3;
    mix[1] = 3;
    source_a.place_in_rows = 1;
    source_b.place_in_rows = 1;
    framer_b.demap_gap_cycles = 0;
    framer_b.demap_hold_level = 3;
    #(7000.0);
    measure_fill = 0;
    drain_and_check(2000.0);
    polling = 0;
    wait (polled_last);
    expect_frames(0, 2 * template_count(0));
    expect_frames(1, 2 * template_count(1));
    for (int client = 0; client < 2; client++)
      if (stamps_checked[client] == 0 || residences_checked[client] == 0)
        fail($sformatf("client %s: no PTP message checked", client == 0 ? "a" : "b"));
    $display("worst residence error %0.3f ns, %0d messages across the second boundary", worst_residence_error, second_crossings);
    if (second_crossings == 0)
      fail("no PTP message was in flight across the second boundary");

    // marker rows inside UDP headers, some while the egress buffer runs low
    $display("marker rows between UDP checksum and reserved field: a %0d of %0d placed (%0d with the egress buffer at %0.1f blocks or fewer on average), b %0d of %0d (%0d), lowest levels %0.1f and %0.1f",
             udp_header_markers[0], source_a.placements, udp_header_markers_low[0], LOW_LEVEL, udp_header_markers[1], source_b.placements,
             udp_header_markers_low[1], lowest_header_level[0], lowest_header_level[1]);
    if (udp_header_markers[0] + udp_header_markers[1] < 2)
      fail("fewer than two marker rows fell inside a UDP message header at serdes_tx");
    if (udp_header_markers_low[0] + udp_header_markers_low[1] == 0)
      fail($sformatf("no marker row fell inside a UDP message header while the egress buffer held %0.1f blocks or fewer", LOW_LEVEL));

    // transmit FIFO fill, from blocks given to the demapper less blocks at serdes_tx and the egress buffer
    for (int client = 0; client < 2; client++) begin
      $display("client %s: transmit FIFO fill varied by %0.1f blocks per lane, egress buffer level %0d to %0d",
               client == 0 ? "a" : "b", real'(fill_high[client] - fill_low[client]) / 20.0, level_low[client], level_high[client]);
      if (fill_high[client] - fill_low[client] < 3 * 20)
        fail($sformatf("client %s: transmit FIFO fill varied by less than 3 blocks per lane", client == 0 ? "a" : "b"));
    end

    // counters read under traffic lose no event and count none twice
    for (int client = 0; client < 2; client++) begin
      stamped = 0;
      corrected = 0;
      last = null;
      for (int i = 0; i < sent_count(client); i++) begin
        if (sent_at(client, i).kind == 1 && sent_at(client, i).map_seen)
          stamped++;
        if (sent_at(client, i).kind == 1 && sent_at(client, i).tx_seen) begin
          corrected++;
          last = sent_at(client, i);
        end
      end
      apb.read(PTP_STAMPED_A + 12'(4 * client), data);
      polled[client] += longint'(data);
      apb.read(PTP_CORRECTED_A + 12'(4 * client), data);
      polled[2 + client] += longint'(data);
      if (polled[client] != longint'(stamped) || polled[2 + client] != longint'(corrected))
        fail($sformatf("client %s: polled counters add up to %0d stamped and %0d corrected, %0d and %0d seen",
                       client == 0 ? "a" : "b", polled[client], polled[2 + client], stamped, corrected));
      apb.expect_read(PTP_STAMPED_A + 12'(4 * client), 32'h0);
      if (last != null) begin
        apb.expect_read(LAST_SEQUENCE_A + 12'(8 * client), 32'(get_field(last.data, last.reserved_at + 14, 2)));
        apb.read(LAST_EGRESS_A + 12'(8 * client), data);
        tod_sample(last.tx_time, real'(data) / 4.0, $sformatf("LAST_EGRESS_%s", client == 0 ? "A" : "B"));
      end
    end
    apb.expect_read(ALIGN_LOSS_A, 32'h0);
    apb.expect_read(ALIGN_LOSS_A + 12'h4, 32'h0);
  endtask

  // 180 ns of lane skew on an Ethernet client beside an OTU4 client, so that the shared pipelines
  // carry both protocols in alternate slots. Client b is not waited for, because its replacement
  // blocks already fill its slots on both sides, and its OTU4 alignment is part of the workload.
  task automatic run_skew();
    configure(0, 1, 64, 180.0, 180.0, 0.0, 0.0);
    load_cases("ptp_layer2,ptp_udp,ptp_vlan");
    bring_up(0, 1);
    wait_fail(0, 0, 20000.0, "bring-up");
    check_lock_time(0);
    receiver_a.listening = 1;
    close_window(0, $realtime);
    tod_set(11, 5000000);
    mix[0] = 1;
    start_traffic();
    #(4000.0);
    drain_and_check(2000.0);
    expect_frames(0, 40);
  endtask

  // one lane of client a broken and restored, then another slipped by one bit per logical lane
  task automatic run_lockloss();
    configure(0, 0, 64, 40.0, 40.0, 0.0, 0.0);
    load_cases("ptp_layer2,ptp_udp,ptp_vlan");
    bring_up(0, 0);
    wait_aligned(20000.0);
    tod_set(5, 0);
    apb.read(ALIGN_LOSS_A, value);
    apb.read(ALIGN_LOSS_A + 12'h4, value);
    mix[0] = 1;
    mix[1] = 1;
    start_traffic();
    #(2000.0);
    $display("serdes_rx2 broken at %0.0f ns", $realtime);
    open_window(0, $realtime - 1000.0, 1.0e12, 3);
    source_a.broken[2] = 1;
    wait_fail(0, 1, 4000.0, "a broken lane");
    #(1000.0);
    source_a.broken[2] = 0;
    $display("serdes_rx2 restored at %0.0f ns", $realtime);
    wait_fail(0, 0, 20000.0, "the lane was restored");
    close_window(0, $realtime + 1000.0);
    if (framer_a.local_fault_blocks == 0)
      fail("client a: no Local Fault blocks at the framer during the alignment loss");
    #(2000.0);

    // A slip of five bits on serdes_rx1 moves every block boundary of its logical lanes by one bit, so
    // those lanes must lose block lock and hunt for the new boundary.
    $display("serdes_rx1 slips at %0.0f ns", $realtime);
    open_window(0, $realtime - 1000.0, 1.0e12, 3);
    source_a.skew_bits[1] += 5;
    wait_fail(0, 1, 4000.0, "a bit slip");
    wait_fail(0, 0, 20000.0, "a bit slip");
    close_window(0, $realtime + 1000.0);
    #(3000.0);
    drain_and_check(2000.0);
    apb.read(ALIGN_LOSS_A, value);
    if (value < 2)
      fail($sformatf("ALIGN_LOSS_A reads %0d after two losses", value));
    apb.expect_read(ALIGN_LOSS_A, 0);
    apb.expect_read(ALIGN_LOSS_A + 12'h4, 0);
    expect_frames(0, 20);
    expect_frames(1, 40);
  endtask

  // short, truncated, errored and bad-FCS frames, then fill blocks inside frames
  task automatic run_errors();
    configure(0, 0, 64, 20.0, 70.0, 0.0, 0.0);
    load_cases("non_ptp,bad_fcs,r8_short,bench_errors");
    bring_up(0, 0);
    wait_aligned(20000.0);
    tod_set(1, 700000000);
    mix[0] = 2;
    mix[1] = 2;
    start_traffic();
    wait_until_sent(0, 2, 60000.0);
    wait_until_sent(1, 2, 20000.0);

    // Client b's framer delivers half its rate for a while, so fill blocks cut its frames. The catch-up
    // that follows can overflow the egress buffer, so client b is not compared at serdes_tx after this.
    open_window(1, $realtime - 2000.0, 1.0e12, 2);
    framer_b.demap_gap_cycles = 44;
    #(3000.0);
    framer_b.demap_gap_cycles = 0;
    drain_and_check(5000.0);

    // fill inside a frame is four error blocks, which close the frame
    $display("client b at serdes_tx: %0d frames cut by a fill of four error blocks, %0d by an idle block",
             receiver_b.decoder.fill_cuts, receiver_b.decoder.idle_cuts);
    if (receiver_b.decoder.fill_cuts == 0)
      fail("client b: no frame at serdes_tx was cut by a fill of four error blocks at half the framer rate");
    expect_frames(0, 2 * template_count(0));
    expect_frames(1, 2 * template_count(1));
  endtask

  // marker lock bits of the logical lanes that one SerDes lane of a client carries
  function automatic logic [31:0] lanes_on(int client, int serdes);
    logic [31:0] bits;
    bits = '0;
    for (int l = 0; l < 5; l++)
      bits[client == 0 ? source_a.lane_of[serdes][l] : source_b.lane_of[serdes][l]] = 1'b1;
    return bits;
  endfunction

  // lane reset of one client in mid-message, the other client staying exact
  task automatic lane_reset(int client, int serdes);
    logic [31:0] data;
    int partition;
    partition = 4 * client + serdes;
    for (int i = 0; i < 2; i++)
      apb.read(ALIGN_LOSS_A + 12'(4 * i), data);
    wait_for_message(client);
    $display("rx_rst_n%0d at %0.0f ns, inside a PTP message of client %s", partition, $realtime, client == 0 ? "a" : "b");
    open_window(client, $realtime - 1500.0, 1.0e12, 3);
    rx_rst_n[partition] = 0;

    // fail must be high by the eighth core cycle after the reset, since the framer here has no overhead columns
    wait_core(10);
    if (!(client == 0 ? map_a_fail : map_b_fail))
      fail($sformatf("client %s: framer_map fail still low 10 core cycles into rx_rst_n%0d", client == 0 ? "a" : "b", partition));
    #(140.0);
    apb.read(client == 0 ? STATUS_A : STATUS_B, data);
    if (data[31] || (data & lanes_on(client, serdes)) != 0)
      fail($sformatf("STATUS_%s %08x during rx_rst_n%0d, lanes %05x must read unlocked and the client not aligned",
                     client == 0 ? "A" : "B", data, partition, lanes_on(client, serdes)));
    #(150.0);
    rx_rst_n[partition] = 1;
    wait_fail(client, 1, 2000.0, $sformatf("rx_rst_n%0d", partition));
    wait_fail(client, 0, 20000.0, $sformatf("rx_rst_n%0d", partition));
    close_window(client, $realtime + 1000.0);
    apb.expect_read(client == 0 ? ALIGN_LOSS_A : ALIGN_LOSS_A + 12'h4, 32'h1);
    apb.expect_read(client == 0 ? ALIGN_LOSS_A + 12'h4 : ALIGN_LOSS_A, 32'h0);
    #(1000.0);
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it ends
  task automatic run_resets();
    logic [31:0] data;
    bit error;
    keep_going = 1;
    configure(0, 0, 64, 30.0, 50.0, 0.0, 0.0);
    load_cases("ptp_layer2,ptp_udp,ptp_vlan");
    begin_phase("bring-up");
    bring_up(0, 0);
    wait_aligned(20000.0);
    mix[0] = 1;
    mix[1] = 1;
    start_traffic();
    #(2000.0);

    begin_phase("rx_rst_n1 (client a)");
    lane_reset(0, 1);
    begin_phase("rx_rst_n6 (client b)");
    lane_reset(1, 2);

    for (int client = 0; client < 2; client++) begin
      begin_phase(client == 0 ? "tx_rst_n_a" : "tx_rst_n_b");
      open_window(client, $realtime - 4000.0, 1.0e12, 2);
      if (client == 0)
        tx_rst_n_a = 0;
      else
        tx_rst_n_b = 0;
      #(200.0);
      if (client == 0)
        tx_rst_n_a = 1;
      else
        tx_rst_n_b = 1;
      #(500.0);
      wait_receiver(client, 8000.0, "its tx reset");
      close_window(client, $realtime);
      #(1000.0);
    end

    // the apb reset brings back the default marker spacing, so the lanes are reset to apply the spacing again
    begin_phase("apb_rst_n");
    open_window(0, $realtime - 4000.0, 1.0e12, 3);
    open_window(1, $realtime - 4000.0, 1.0e12, 3);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 0;
    apb.write_in_reset(MARKER_SPACING, 32'h1111, 3);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    #(0.05);
    apb.transfer(0, ID, '0, data, error, 1);
    if (error || data != 32'h4D58_0001 || apb.wait_cycles != 1)
      fail($sformatf("first access after apb_rst_n: ID %08x, pslverr %0d, %0d access cycles", data, error, apb.wait_cycles));
    apb.expect_read(MARKER_SPACING, 32'd16384);
    apb.expect_read(CONTROL, 32'h30);
    apb.expect_read(STATUS_A, 32'h800F_FFFF);
    snapshot_check("time of day across apb_rst_n");
    apb.expect_read(TOD_SEC_LO, 32'h0);
    apb.write(MARKER_SPACING, 32'(marker_spacing));
    rx_rst_n = 8'h00;
    tx_rst_n_a = 0;
    tx_rst_n_b = 0;
    #(100.0);
    tx_rst_n_a = 1;
    tx_rst_n_b = 1;
    #(100.0);
    rx_rst_n = 8'hFF;
    #(300.0);
    wait_aligned(20000.0);
    wait_receiver(0, 8000.0, "the lane resets");
    wait_receiver(1, 8000.0, "the lane resets");
    close_window(0, $realtime + 1000.0);
    close_window(1, $realtime + 1000.0);
    #(1000.0);

    // core reset with accesses during it and in the first cycle after it
    begin_phase("core_rst_n");
    open_window(0, $realtime - 4000.0, 1.0e12, 3);
    open_window(1, $realtime - 4000.0, 1.0e12, 3);
    core_rst_n = 0;
    framer_a.hold_rows = 1;
    framer_b.hold_rows = 1;
    apb.transfer(0, PTP_STAMPED_A, '0, data, error);
    if (!error || data != 0)
      fail($sformatf("PTP_STAMPED_A during core reset: pslverr %0d, prdata %08x", error, data));
    apb.transfer(1, TOD_COMMAND, 32'h1, data, error);
    if (!error)
      fail("TOD_COMMAND during core reset: no pslverr");
    if (!map_a_fail || !map_b_fail || map_a_level != 0 || map_b_level != 0 || demap_a_level != 0 || demap_b_level != 0 || map_a_offset != 0 || map_b_offset != 0)
      fail($sformatf("during core reset: fail %0d %0d, map levels %0d %0d, demap levels %0d %0d, offsets %0d %0d",
                     map_a_fail, map_b_fail, map_a_level, map_b_level, demap_a_level, demap_b_level, map_a_offset, map_b_offset));
    @(posedge apb_clk);
    #(0.3);
    core_rst_n = 1;
    tod_epoch($realtime, 0, 0.0, 4, $realtime + 20.0);
    framer_a.restart_map();
    framer_b.restart_map();
    // the row start is sampled at the core logic's first working edge, the fourth with core_rst_n high
    fork
      begin
        repeat (2) @(posedge core_clk);
        #(0.2);
        framer_a.force_row = 1;
        framer_b.force_row = 1;
      end
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #(0.05);
        apb.transfer(0, PTP_STAMPED_A, '0, data, error, 1);
        if (error || data != 0)
          fail($sformatf("first access after core reset: PTP_STAMPED_A %08x, pslverr %0d", data, error));
      end
    join
    apb.expect_read(STATUS_A, 32'h0);
    #(300.0);
    wait_aligned(20000.0);
    close_window(0, $realtime + 1000.0);
    close_window(1, $realtime + 1000.0);
    apb.expect_read(ALIGN_LOSS_A, 32'h0);
    #(1000.0);

    // the far end restarts in mid-block, and the demapper must take the new offset at the next row start
    begin_phase("far end restart");
    open_window(0, $realtime - 2000.0, 1.0e12, 2);
    open_window(1, $realtime - 2000.0, 1.0e12, 2);
    framer_a.restart_demap();
    framer_b.restart_demap();
    #(1500.0);
    close_window(0, $realtime + 500.0);
    close_window(1, $realtime + 500.0);
    #(1500.0);
    begin_phase("drain");
    drain_and_check(2000.0);
    if (framer_a.demap_nonzero_offsets == 0 || framer_b.demap_nonzero_offsets == 0)
      fail("the demapper never started at a non-zero offset");
    expect_frames(0, 40);
    expect_frames(1, 60);
  endtask

  // Both Ethernet clients arrive 100 ppm off the core clock and their transmit PLLs stand 100 ppm the other
  // way, so only the framer's justification and clock recovery, following the levels, keep the buffers in range.
  task automatic run_ppm();
    int map_start [2];
    int demap_start [2];
    configure(0, 0, 64, 50.0, 50.0, 100.0, -100.0);
    tx_nominal[0] = ETHERNET_PERIOD * (1.0 + 100.0e-6);
    tx_nominal[1] = ETHERNET_PERIOD * (1.0 - 100.0e-6);
    load_cases("ptp_layer2,ptp_udp,ptp_vlan");
    bring_up(0, 0);
    wait_aligned(20000.0);
    tod_set(6, 0);
    mix[0] = 1;
    mix[1] = 1;
    start_traffic();
    #(2000.0);
    clear_fault_counters();
    map_start[0] = int'(map_a_level);
    map_start[1] = int'(map_b_level);
    demap_start[0] = int'(demap_a_level);
    demap_start[1] = int'(demap_b_level);
    #(PPM_WINDOW);
    $display("over %0.0f ns: map level a %0d to %0d, b %0d to %0d; demap level a %0d to %0d, b %0d to %0d", PPM_WINDOW,
             map_start[0], map_a_level, map_start[1], map_b_level, demap_start[0], demap_a_level, demap_start[1], demap_b_level);
    expect_no_faults();
    drain_and_check(2000.0);
    expect_frames(0, 60);
    expect_frames(1, 60);
  endtask

  task automatic expect_error(logic [11:0] address, bit write);
    logic [31:0] data;
    bit error;
    apb.transfer(write, address, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail($sformatf("apb: no pslverr at unmapped address %03x", address));
    if (!write && data != 0)
      fail($sformatf("apb: unmapped address %03x reads %08x", address, data));
  endtask

  task automatic snapshot_check(string what);
    logic [31:0] ns;
    real low;
    real high;
    real expected;
    apb.write(TOD_COMMAND, 32'h4);
    low = tod_ns_at(apb.access_time) - real'(tod_latency_cycles) * core_period - 2.0;
    high = tod_ns_at(apb.done_time) + 2.0;
    apb.read(TOD_NS, ns);
    expected = real'(ns);
    if (wrap_ns(expected - low) < 0.0 || wrap_ns(high - expected) < 0.0)
      fail($sformatf("%s: snapshot %0d ns outside %0.1f to %0.1f", what, ns, low, high));
  endtask

  real first_access;
  real first_done;

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] first;
    bit error;
    configure(0, 0, 64, 30.0, 30.0, 0.0, 0.0);
    #(25.0);
    apb_rst_n = 1;
    @(posedge core_clk);
    core_rst_n = 1;
    tod_epoch($realtime, 0, 0.0, 12, $realtime + 20.0);
    wait_core(20);

    // reset values
    apb.expect_read(ID, 32'h4D58_0001);
    apb.expect_read(CONTROL, 32'h30);
    apb.expect_read(MARKER_SPACING, 32'd16384);
    apb.expect_read(STATUS_A, 32'h0);
    apb.expect_read(STATUS_B, 32'h0);
    apb.expect_read(TOD_INC_FRAC, 32'h0);
    apb.expect_read(TOD_INC_NS, 32'h1);
    apb.expect_read(TOD_SEC_HI, 32'h0);
    apb.expect_read(TOD_SEC_LO, 32'h0);
    apb.expect_read(TOD_NS, 32'h0);
    apb.expect_read(TOD_ADJUST, 32'h0);
    apb.expect_read(TOD_COMMAND, 32'h0);
    for (int i = 0; i < 4; i++)
      apb.expect_read(PTP_STAMPED_A + 12'(4 * i), 32'h0);
    for (int i = 0; i < 4; i++)
      apb.expect_read(LAST_SEQUENCE_A + 12'(4 * i), 32'h0);
    for (int i = 0; i < 8; i++)
      apb.expect_read(MAP_OVERFLOW_A + 12'(4 * i), 32'h0);
    apb.expect_read(ALIGN_LOSS_A, 32'h0);
    apb.expect_read(ALIGN_LOSS_A + 12'h4, 32'h0);

    // read and write
    apb.write(CONTROL, 32'h33);
    apb.expect_read(CONTROL, 32'h33);
    apb.write(CONTROL, 32'hFFFF_FFFF);
    apb.expect_read(CONTROL, 32'h33);
    apb.write(CONTROL, 32'h0);
    apb.expect_read(CONTROL, 32'h0);
    apb.write(CONTROL, 32'h30);
    apb.write(MARKER_SPACING, 32'h1234);
    apb.expect_read(MARKER_SPACING, 32'h1234);
    apb.write(MARKER_SPACING, 32'hFFFF_FFFF);
    apb.expect_read(MARKER_SPACING, 32'h7FFF);
    apb.write(MARKER_SPACING, 32'(marker_spacing));
    apb.write(TOD_INC_FRAC, 32'hA5A5_5A5A);
    apb.expect_read(TOD_INC_FRAC, 32'hA5A5_5A5A);
    apb.write(TOD_INC_FRAC, 32'h0);
    apb.write(TOD_INC_NS, 32'hFFFF_FFF1);
    apb.expect_read(TOD_INC_NS, 32'h1);
    apb.write(TOD_ADJUST, 32'h1234_5678);
    apb.expect_read(TOD_ADJUST, 32'h1234_5678);
    apb.write(TOD_ADJUST, 32'h0);
    apb.write(ID, 32'h0);
    apb.expect_read(ID, 32'h4D58_0001);
    apb.write(PTP_STAMPED_A, 32'h55);
    apb.expect_read(PTP_STAMPED_A, 32'h0);
    apb.write(STATUS_A, 32'hFFFF_FFFF);
    apb.expect_read(STATUS_A, 32'h0);
    apb.write(LAST_EGRESS_A, 32'hFFFF_FFFF);
    apb.expect_read(LAST_EGRESS_A, 32'h0);
    expect_error(12'h00C, 0);
    expect_error(12'h018, 1);
    expect_error(12'h01C, 0);
    expect_error(12'h03C, 0);
    expect_error(12'h088, 0);
    expect_error(12'h100, 1);
    expect_error(12'hFFC, 0);
    expect_error(12'h006, 0);
    expect_error(12'h005, 1);
    expect_error(12'h042, 0);
    apb.expect_read(CONTROL, 32'h30);

    // the snapshot registers read the snapshot, never the values written for SET
    apb.write(TOD_SEC_HI, 32'hFFFF_1234);
    apb.write(TOD_SEC_LO, 32'h89AB_CDEF);
    apb.write(TOD_NS, 32'hC000_0007);
    apb.expect_read(TOD_SEC_HI, 32'h0);
    apb.expect_read(TOD_SEC_LO, 32'h0);
    apb.expect_read(TOD_NS, 32'h0);

    // SET, SNAPSHOT and ADJUST
    tod_set(64'h1_0000_0002, 500000000);
    apb.write(TOD_COMMAND, 32'h4);
    apb.expect_read(TOD_SEC_HI, 32'h1);
    apb.expect_read(TOD_SEC_LO, 32'h2);
    snapshot_check("after SET");
    apb.write(TOD_ADJUST, -32'sd1000);
    apb.write(TOD_COMMAND, 32'h2);
    tod_adjust(-1000.0);
    snapshot_check("after ADJUST -1000");
    apb.write(TOD_ADJUST, 32'd123456);
    apb.write(TOD_COMMAND, 32'h2);
    tod_adjust(123456.0);
    snapshot_check("after ADJUST +123456");
    apb.expect_read(TOD_COMMAND, 32'h0);

    // ADJUST across a second boundary, both ways
    tod_set(64'h7, 999999000);
    apb.write(TOD_ADJUST, 32'd5000);
    apb.write(TOD_COMMAND, 32'h2);
    tod_adjust(5000.0);
    snapshot_check("after ADJUST +5000 over a second boundary");
    apb.expect_read(TOD_SEC_LO, 32'h8);
    apb.write(TOD_ADJUST, -32'sd900000);
    apb.write(TOD_COMMAND, 32'h2);
    tod_adjust(-900000.0);
    snapshot_check("after ADJUST -900000 back over the boundary");
    apb.expect_read(TOD_SEC_LO, 32'h7);

    // SET with ADJUST in one write, then SET with SNAPSHOT in one write
    apb.write(TOD_SEC_HI, 32'h0);
    apb.write(TOD_SEC_LO, 32'd40);
    apb.write(TOD_NS, 32'd1000);
    apb.write(TOD_ADJUST, 32'd500000);
    apb.write(TOD_COMMAND, 32'h3);
    tod_epoch(apb.access_time, 40, 1000.0, int'((apb.done_time - apb.access_time) / core_period) + 2, apb.done_time + 10.0);
    snapshot_check("after SET with ADJUST");
    apb.write(TOD_SEC_LO, 32'd41);
    apb.write(TOD_NS, 32'd77);
    apb.write(TOD_COMMAND, 32'h5);
    apb.read(TOD_NS, data);
    if (data < 32'd77 || data > 32'd77 + 2)
      fail($sformatf("SET with SNAPSHOT: snapshot %0d ns, expected 77 or the cycle after", data));
    apb.expect_read(TOD_SEC_LO, 32'd41);
    tod_epoch(apb.access_time, 41, 77.0, 12, apb.done_time + 10.0);
    apb.write(TOD_ADJUST, 32'h0);

    // increment steering
    apb.write(TOD_INC_NS, 32'h5);
    apb.expect_read(TOD_INC_NS, 32'h5);
    apb.write(TOD_INC_FRAC, 32'h8000_0000);
    apb.expect_read(TOD_INC_FRAC, 32'h8000_0000);
    wait_core(20);
    apb.write(TOD_COMMAND, 32'h4);
    first_access = apb.access_time;
    first_done = apb.done_time;
    apb.read(TOD_NS, first);
    #(1000.0);
    apb.write(TOD_COMMAND, 32'h4);
    check_rate(first, 5.5, "TOD_INC 5.5 ns per cycle");
    apb.write(TOD_INC_NS, 32'h0);
    apb.write(TOD_INC_FRAC, 32'hFFFF_FFFF);
    wait_core(20);
    apb.write(TOD_COMMAND, 32'h4);
    first_access = apb.access_time;
    first_done = apb.done_time;
    apb.read(TOD_NS, first);
    #(1000.0);
    apb.write(TOD_COMMAND, 32'h4);
    check_rate(first, 1.0 - 1.0 / 4294967296.0, "TOD_INC just below 1 ns per cycle");
    apb.write(TOD_INC_NS, 32'h1);
    apb.write(TOD_INC_FRAC, 32'h0);

    // a command write with no bit set neither sets the time nor takes a snapshot
    apb.write(TOD_COMMAND, 32'h4);
    apb.read(TOD_NS, first);
    apb.write(TOD_COMMAND, 32'h0);
    apb.expect_read(TOD_NS, first);
    apb.write(TOD_COMMAND, 32'h4);
    apb.read(TOD_NS, data);
    if (first < 32'd1000 || data <= first)
      fail($sformatf("command with no bit set: snapshots %0d and %0d ns around it, the time must run on from well past the SET value 77", first, data));
    apb.write(TOD_COMMAND, 32'h1);
    tod_epoch(apb.access_time, 41, 77.0, int'((apb.done_time - apb.access_time) / core_period) + 2, apb.done_time + 10.0);
    snapshot_check("after a second SET");
  endtask

  // Each snapshot took effect somewhere within its own access, wait states included, so the change between
  // two snapshots is bounded by the earliest and latest pair of those instants.
  task automatic check_rate(logic [31:0] first, real rate, string what);
    logic [31:0] second;
    real change;
    real shortest;
    real longest;
    shortest = (apb.access_time - first_done) / core_period * rate - 2.0 * rate - 2.0;
    longest = (apb.done_time - first_access) / core_period * rate + 2.0 * rate + 2.0;
    apb.read(TOD_NS, second);
    change = wrap_ns(real'(second) - real'(first));
    if (change < shortest || change > longest)
      fail($sformatf("%s: snapshots %0d and %0d, expected a change of %0.1f to %0.1f ns", what, first, second, shortest, longest));
  endtask

  // each run in a process of its own, since Verilator inlines every task into the calling process
  bit started;
  bit finished;

  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "ptp") begin
      run_ptp();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "skew") begin
      run_skew();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "lockloss") begin
      run_lockloss();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "errors") begin
      run_errors();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "resets") begin
      run_resets();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "ppm") begin
      run_ppm();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test == "apb") begin
      run_apb();
      finished = 1;
    end
  end

  // stop early once the errors pile up
  initial begin
    wait (errors >= MAX_ERRORS && !keep_going);
    $display("BENCH FAIL: %0d errors, stopped", errors);
    $finish;
  end

  initial begin
    real limit;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", core_period))
      core_period_ns = core_period;
    tod_rate = 1.0 / core_period;
    void'($urandom(seed));
    core_clock.period_ns = core_period;
    apb_clock.period_ns = 10.0;
    apb_clock.phase_ns = 0.37;
    core_clock.phase_ns = 0.11;
    for (int n = 0; n < 8; n++)
      case (n)
        0: rx_clock[0].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        1: rx_clock[1].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        2: rx_clock[2].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        3: rx_clock[3].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        4: rx_clock[4].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        5: rx_clock[5].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        6: rx_clock[6].generator.phase_ns = real'($urandom % 2000) / 1000.0;
        default: rx_clock[7].generator.phase_ns = real'($urandom % 2000) / 1000.0;
      endcase
    tx_clock_b.phase_ns = 0.77;
    $display("test %s, seed %0d, core_clk %0.3f ns", test, seed, core_period);
    case (test)
      "workload", "ptp", "skew", "lockloss", "errors", "resets", "ppm", "apb": begin
        started = 1;
        wait (finished);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    tod_close();
    phase_report();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // tx clock steered by the egress buffer fill, as the framer's clock recovery does
  always @(posedge core_clk) begin
    if (follow_level[0])
      tx_clock_a.period_ns = tx_nominal[0] * (1.0 + steer(demap_a_level, level_target[0]));
    if (follow_level[1])
      tx_clock_b.period_ns = tx_nominal[1] * (1.0 + steer(demap_b_level, level_target[1]));
  end

  // egress buffer history and the transmit FIFO fill, both in 66-bit blocks of the client
  always @(posedge core_clk) begin
    longint fill;
    level_cycle++;
    level_ring[0][int'(level_cycle % 512)] = int'(demap_a_level);
    level_ring[1][int'(level_cycle % 512)] = int'(demap_b_level);
    if (measure_fill)
      for (int client = 0; client < 2; client++) begin
        fill = client == 0 ? 4 * framer_a.demap_blocks - receiver_a.blocks_out - 4 * longint'(demap_a_level)
                           : 4 * framer_b.demap_blocks - receiver_b.blocks_out - 4 * longint'(demap_b_level);
        if (fill < fill_low[client])
          fill_low[client] = fill;
        if (fill > fill_high[client])
          fill_high[client] = fill;
        if (level_ring[client][int'(level_cycle % 512)] < level_low[client])
          level_low[client] = level_ring[client][int'(level_cycle % 512)];
        if (level_ring[client][int'(level_cycle % 512)] > level_high[client])
          level_high[client] = level_ring[client][int'(level_cycle % 512)];
      end
  end

  // Reads of the egress buffer show as falls of the demap level and writes as rises, since the two take
  // alternate cycles. The level trails the fill by one cycle, and a block read in cycle n reaches the
  // partition port in cycle n + 11.
  logic [6:0] level_seen [2];

  always @(posedge core_clk) begin
    for (int client = 0; client < 2; client++) begin
      if ((client == 0 ? demap_a_level : demap_b_level) < level_seen[client])
        pace_read(client, $realtime + 9.0 * core_period);
      if ((client == 0 ? demap_a_level : demap_b_level) > level_seen[client])
        pace_last_write[client] = $realtime;
      level_seen[client] = client == 0 ? demap_a_level : demap_b_level;
    end
  end

  // a square wobble on top moves the transmit FIFO fill
  function automatic real steer(logic [6:0] level, int target);
    real ppm;
    ppm = -20.0 * (real'(level) - real'(target));
    if (ppm > 300.0)
      ppm = 300.0;
    if (ppm < -300.0)
      ppm = -300.0;
    if ((core_cycles / 3000) % 2 == 1)
      ppm += wobble_ppm;
    else
      ppm -= wobble_ppm;
    return ppm * 1.0e-6;
  endfunction

  initial begin
    real limit;
    limit = 300000.0;
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
