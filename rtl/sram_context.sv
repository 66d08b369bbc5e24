// Context records, both ways of a set in one word.
module sram_context (
  input  logic         clk,
  input  logic         rst,           // for the checks only
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_context (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read | write)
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
      assert (~(read & write));
    end
  end

endmodule
