// ============================================================================
// scan_in_through.v  Scan inputs passed through scan flops to data pins
// ============================================================================

module scan_in_through (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [3:0] data_in;
  output [7:0] data_out;

  wire   [3:0] passed;

  SDF_SO_ARC           u_flop0    (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]), .SO(passed[0]));
  SDF_SO_BARE          u_flop1    (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(data_out[1]), .SO(passed[1]));
  SDF_SO_OPAQUE        u_flop2    (.CLK(clk), .D(data_in[2]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[2]), .SO(passed[2]));
  SDF_SO_ENABLE        u_flop3    (.CLK(clk), .D(data_in[3]), .SE(scan_en), .SI(scan_in[1]), .QN(data_out[3]), .SO(passed[3]));

  DFFHQNx1_ASAP7_75t_R u_capture0 (.CLK(clk), .D(passed[0]), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_R u_capture1 (.CLK(clk), .D(passed[1]), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_R u_capture2 (.CLK(clk), .D(passed[2]), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_R u_capture3 (.CLK(clk), .D(passed[3]), .QN(data_out[7]));
endmodule
