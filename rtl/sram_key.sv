// Key store, one macro a way and one word a set.
module sram_key (
  input  logic         clk,
  input  logic         rst,           // for the checks only
  input  logic         read,
  input  logic [1:0]   write,
  input  logic [5:0]   address,
  input  logic [103:0] write_key,
  output logic [103:0] read_key0,
  output logic [103:0] read_key1
);

  logic [255:0] word0;
  logic [255:0] word1;
  logic [255:0] write_word;

  assign write_word = {152'd0, write_key};
  assign read_key0 = word0[103:0];
  assign read_key1 = word1[103:0];

  // Bits above the key are written as zero and never read.
  logic unused_upper;

  assign unused_upper = |{word0[255:104], word1[255:104]};

  fakeram7_64x256 u_key0 (
    .rd_out  (word0),
    .addr_in (address),
    .we_in   (write[0]),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (read | write[0])
  );

  fakeram7_64x256 u_key1 (
    .rd_out  (word1),
    .addr_in (address),
    .we_in   (write[1]),
    .wd_in   (write_word),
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
