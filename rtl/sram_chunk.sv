// Chunk buffer of two macro pairs, each 256 chunks of 64 bytes.
module sram_chunk (
  input  logic             clk,
  input  logic [1:0]       pair_enable,
  input  logic [1:0]       pair_write,
  input  logic [1:0][7:0]  pair_row,
  input  logic [511:0]     write_data,     // chunk byte 0 in 511:504
  output logic [1:0][511:0] read_data
);

  // PAIR 0
  fakeram7_256x256 u_chunk0 (
    .rd_out  (read_data[0][511:256]),
    .addr_in (pair_row[0]),
    .we_in   (pair_write[0]),
    .wd_in   (write_data[511:256]),
    .clk     (clk),
    .ce_in   (pair_enable[0])
  );

  fakeram7_256x256 u_chunk1 (
    .rd_out  (read_data[0][255:0]),
    .addr_in (pair_row[0]),
    .we_in   (pair_write[0]),
    .wd_in   (write_data[255:0]),
    .clk     (clk),
    .ce_in   (pair_enable[0])
  );

  // PAIR 1
  fakeram7_256x256 u_chunk2 (
    .rd_out  (read_data[1][511:256]),
    .addr_in (pair_row[1]),
    .we_in   (pair_write[1]),
    .wd_in   (write_data[511:256]),
    .clk     (clk),
    .ce_in   (pair_enable[1])
  );

  fakeram7_256x256 u_chunk3 (
    .rd_out  (read_data[1][255:0]),
    .addr_in (pair_row[1]),
    .we_in   (pair_write[1]),
    .wd_in   (write_data[255:0]),
    .clk     (clk),
    .ce_in   (pair_enable[1])
  );

endmodule
