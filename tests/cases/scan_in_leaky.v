// ============================================================================
// scan_in_leaky.v  Scan inputs into flops of the case library
// ============================================================================

module scan_in_leaky (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  SDF_SI_LEAK    u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SCAN_LATCH     u_latch1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(data_out[1]));
endmodule
