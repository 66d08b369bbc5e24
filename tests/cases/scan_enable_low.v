module scan_case (scan_clk, scan_mode, scan_en, data, scan_in, scan_out);
  input scan_clk;
  input scan_mode;
  input scan_en;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b1_buffered, b2;

  SDFHx1_ASAP7_75t_R first0 (.CLK(scan_clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R first1 (.CLK(scan_clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L first2 (.CLK(scan_clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
  INVx1_ASAP7_75t_R first_out (.A(a2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R second0 (.CLK(scan_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  // SE tied low, so this flop loads D while the others shift
  SDFHx1_ASAP7_75t_R second1 (.CLK(scan_clk), .D(1'b0), .SE(1'b0), .SI(b0), .QN(b1));
  HB1xp67_ASAP7_75t_R second_hold (.A(b1), .Y(b1_buffered));
  SDFHx1_ASAP7_75t_SL second2 (.CLK(scan_clk), .D(b1), .SE(scan_en), .SI(b1_buffered), .QN(b2));
  assign scan_out[1] = b2;
endmodule
