`timescale 1ns/1ps
module apb_master (
  input logic apb_clk,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);
  import bench_pkg::*;

  localparam real DRIVE_DELAY = 0.05;

  real access_time;
  real done_time;
  int wait_cycles;

  logic sampled_ready;
  logic sampled_error;
  logic [31:0] sampled_data;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // the edge values are taken by a plain always block, so a task that wakes at the edge never sees the next cycle's outputs
  always @(posedge apb_clk) begin
    sampled_ready <= pready;
    sampled_error <= pslverr;
    sampled_data <= prdata;
  end

  // registers kept in apb_clk answer in the first access cycle, those in core_clk within 8 cycles of the setup
  // cycle
  function automatic int answer_limit(logic [11:0] address);
    case (address)
      12'h000, 12'h004, 12'h008, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034: return 1;
      default: return 8;
    endcase
  endfunction

  task automatic after_edge();
    @(posedge apb_clk);
    #(DRIVE_DELAY);
  endtask

  // one process drives the bus and callers post requests to it, which keeps the inlined callers small
  localparam int CHECK_NONE = 0;
  localparam int CHECK_ERROR = 1;
  localparam int CHECK_VALUE = 2;

  bit request_valid;
  int request_kind;
  logic [31:0] request_mask;
  bit request_write;
  bit request_now;
  bit request_hold;
  int request_cycles;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  bit response_error;

  initial begin
    forever begin
      wait (request_valid);
      if (request_hold)
        drive_held();
      else
        drive();
      request_valid = 0;
    end
  end

  task automatic drive();
    if (!request_now)
      after_edge();
    psel = 1;
    penable = 0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_data;
    after_edge();
    access_time = $realtime - DRIVE_DELAY;
    penable = 1;
    wait_cycles = 0;
    do begin
      after_edge();
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("apb: no pready for address %03x", request_address));
        break;
      end
    end while (!sampled_ready);
    done_time = $realtime - DRIVE_DELAY;
    if (wait_cycles > answer_limit(request_address) && sampled_ready)
      fail($sformatf("apb: %03x answered after %0d access cycles, at most %0d allowed", request_address, wait_cycles, answer_limit(request_address)));
    response_data = sampled_data;
    response_error = sampled_error;
    psel = 0;
    penable = 0;
    if (request_kind != CHECK_NONE && response_error)
      fail($sformatf("apb: pslverr on a %s %03x", request_write ? "write to" : "read of", request_address));
    if (request_kind == CHECK_VALUE && (response_data & request_mask) != (request_data & request_mask))
      fail($sformatf("apb: %03x reads %08x, expected %08x", request_address, response_data, request_data));
  endtask

  // a write held in its access phase while the domain is in reset, which must never see pready
  task automatic drive_held();
    after_edge();
    psel = 1;
    penable = 0;
    pwrite = 1;
    paddr = request_address;
    pwdata = request_data;
    after_edge();
    penable = 1;
    repeat (request_cycles) begin
      after_edge();
      if (sampled_ready)
        fail($sformatf("apb: pready during the apb reset, write to %03x", request_address));
    end
    psel = 0;
    penable = 0;
  endtask

  // the setup cycle is sampled at the next edge, after stepping past one unless now is set
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit error, input bit now = 0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    request_kind = CHECK_NONE;
    request_hold = 0;
    request_valid = 1;
    wait (!request_valid);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write_in_reset(input logic [11:0] address, input logic [31:0] data, input int cycles);
    request_address = address;
    request_data = data;
    request_cycles = cycles;
    request_hold = 1;
    request_valid = 1;
    wait (!request_valid);
  endtask

  // checks of the completed access, done here once rather than at every caller
  task automatic post(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask);
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_mask = mask;
    request_now = 0;
    request_hold = 0;
    request_valid = 1;
    wait (!request_valid);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    post(CHECK_ERROR, 1, address, data, '0);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    post(CHECK_ERROR, 0, address, '0, '0);
    data = response_data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    post(CHECK_VALUE, 0, address, expected, mask);
  endtask

endmodule
