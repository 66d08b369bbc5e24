// Free chunk queue, four 16-bit entries a word, written by mask.
module sram_free (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_free (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .wen_in    (write),
    .wclk      (clk)
  );

endmodule
