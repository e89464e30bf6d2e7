`timescale 1ns/1ps

module fhr_tb_reg (
  input  logic        clk_reg,
  input  logic        reg_rst_n,       // raw port, for the checks only
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import fhr_tb_pkg::*;

  int timeout_cycles = 4000;
  bit ack_low_check = 1'b0;         // reg_ack must be low: logic behind the port is in reset
  bit reset_seen;                   // a reset met the access in flight
  int accesses;
  int acks;
  logic ack_before;
  int settled;                      // clk_reg cycles after the first release of reg_rst_n
  logic req_before;
  bit acked;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_before = 1'b0;
    req_before = 1'b0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;

    // Drive and sample on the falling edge, clear of the design's own edge
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : 32'h0;
    acked = 1'b0;
    reset_seen = 1'b0;
    accesses++;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < timeout_cycles);
    if (!reg_ack)
      fail($sformatf("reg: no reg_ack for address %03h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < timeout_cycles);
    if (reg_ack)
      fail($sformatf("reg: reg_ack stuck high after address %03h", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("reg: %s at %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // HANDSHAKE MONITOR
  always @(posedge clk_reg) begin
    if (!reg_rst_n)
      reset_seen = 1'b1;
    else if (settled < 4)
      settled++;
    if (ack_low_check && reg_ack)
      fail("reg: reg_ack high while the logic behind the port is in reset");
    if (reg_ack && !ack_before && settled >= 4) begin
      acks++;
      if (!req_before)
        fail("reg: reg_ack rose with no request");
      else if (acked && !reset_seen)
        fail("reg: second reg_ack for one request");
      acked = 1'b1;
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

endmodule
