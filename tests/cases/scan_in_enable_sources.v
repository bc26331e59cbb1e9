// ============================================================================
// scan_in_enable_sources.v  Scan enables from a flop, a tie cell and a constant
// ============================================================================

module scan_in_enable_sources (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire         held;
  wire         tied;
  wire         enable;

  DFFHQNx1_ASAP7_75t_R u_hold   (.CLK(clk), .D(data_in[0]), .QN(held));
  TIELOx1_ASAP7_75t_R  u_tie    (.L(tied));
  OR3x1_ASAP7_75t_R    u_enable (.A(scan_en), .B(held), .C(tied), .Y(enable));

  SDFHx1_ASAP7_75t_R   u_flop0  (.CLK(clk), .D(data_in[0]), .SE(enable), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R   u_flop1  (.CLK(clk), .D(data_in[1]), .SE(1'b0), .SI(scan_in[1]), .QN(data_out[1]));
endmodule
