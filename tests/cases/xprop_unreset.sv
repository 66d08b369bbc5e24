// Stand-in top whose egress valid comes from a register that reset never clears.
module fre (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         rx_fclk0, rx_fclk1, rx_fclk2, rx_fclk3,
  input  logic [71:0]  rx_data0, rx_data1, rx_data2, rx_data3,
  output logic         rx_pause0, rx_pause1, rx_pause2, rx_pause3,
  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [4:0]   eg_empty,
  output logic         eg_error,
  output logic [15:0]  eg_sa,
  output logic         eg_reassembled,
  input  logic         eg_ready,
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic held;

  always_ff @(posedge core_clk)
    if (eg_ready)
      held <= held;

  always_ff @(posedge core_clk)
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req;

  assign eg_valid = held;
  assign {eg_sop, eg_eop, eg_error, eg_reassembled} = '0;
  assign {rx_pause0, rx_pause1, rx_pause2, rx_pause3} = '0;
  assign eg_data = '0;
  assign eg_empty = '0;
  assign eg_sa = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
