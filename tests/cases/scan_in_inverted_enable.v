// ============================================================================
// scan_in_inverted_enable.v  Scan flop enabled by inverted scan_en
// ============================================================================

module scan_in_inverted_enable (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire         enable;

  INVx1_ASAP7_75t_R  u_enable (.A(scan_en), .Y(enable));

  SDFHx1_ASAP7_75t_R u_flop0  (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1  (.CLK(clk), .D(data_in[1]), .SE(enable), .SI(scan_in[1]), .QN(data_out[1]));
endmodule
