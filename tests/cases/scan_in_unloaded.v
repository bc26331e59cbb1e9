// ============================================================================
// scan_in_unloaded.v  One scan input left without a load
// ============================================================================

module scan_in_unloaded (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(data_out[0]), .QN(data_out[1]));
endmodule
