// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic assert_async;
  logic stage1_q;
  logic stage2_q;

  // Scan mode holds the reset released so that shift never sees it.
  assign assert_async = ~rst_n_async & ~scan_mode;

  always_ff @(posedge clk or posedge assert_async) begin
    if (assert_async) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  assign rst = stage2_q & ~scan_mode;

endmodule
