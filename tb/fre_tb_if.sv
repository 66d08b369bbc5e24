// Bench side of the reset, pause and register ports.
interface fre_tb_if (input logic core_clk);
  timeunit 1ns;
  timeprecision 1ps;
  import fre_tb_pkg::*;

  logic        rst_n = 1;
  logic [3:0]  rx_pause;
  logic        reg_req = 0;
  logic        reg_wr = 0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  bit          in_reset = 0;     // the chip reset is low, so no acknowledge may come
  bit          busy = 0;

  // ACKNOWLEDGE RULES
  always @(negedge core_clk) begin
    if (judge) begin
      if (reg_ack === 1'b1 && in_reset) fail("reg_ack high during reset");
      if (reg_ack === 1'b1 && !busy) fail("reg_ack high without a request");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0) fail("reg_rdata not zero while reg_ack is low");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    end
  end

endinterface
