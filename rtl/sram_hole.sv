// Hole lists, one macro a way and one word a set.
module sram_hole (
  input  logic         clk,
  input  logic         rst,           // for the checks only
  input  logic         read,
  input  logic [1:0]   write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data0,
  output logic [255:0] read_data1
);

  fakeram7_64x256 u_hole0 (
    .rd_out  (read_data0),
    .addr_in (address),
    .we_in   (write[0]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write[0])
  );

  fakeram7_64x256 u_hole1 (
    .rd_out  (read_data1),
    .addr_in (address),
    .we_in   (write[1]),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write[1])
  );

  // CHECKS
  // A single-port macro never sees a read and a write in one cycle.
  logic checking_q;

  initial begin
    checking_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q & ~rst) begin
      assert (~(read & (|write)));
    end
  end

endmodule
