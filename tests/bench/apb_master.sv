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

  real access_time;
  real done_time;
  int wait_cycles;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // setup phase at the next edge, or at once when the caller already stands on an edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit error, input bit on_edge = 0);
    if (!on_edge)
      @(posedge apb_clk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge apb_clk);
    penable <= 1;
    access_time = $realtime;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
      if (wait_cycles > 4000) begin
        fail($sformatf("apb: no pready for address %03x", address));
        break;
      end
    end while (!pready);
    done_time = $realtime;
    read_data = prdata;
    error = pslverr;
    psel <= 0;
    penable <= 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1, address, data, unused, error);
    if (error)
      fail($sformatf("apb: pslverr on a write to %03x", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, '0, data, error);
    if (error)
      fail($sformatf("apb: pslverr on a read of %03x", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("apb: %03x reads %08x, expected %08x", address, data, expected));
  endtask

endmodule
