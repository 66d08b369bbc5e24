// Clock gate mapped to the kit's integrated clock gate.
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output clk_gated
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
