// Clock mux built from one AND-OR cell, with the select inverted beside it.
module clock_mux (
  input  clk_func,
  input  clk_scan,
  input  scan_mode,
  output clk_out
);

  wire func_select;

  INVx1_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
