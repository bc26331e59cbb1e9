// ============================================================================
// scan_in_good.v  Two scan inputs buffered into SI pins
// ============================================================================

module scan_in_good (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire   [1:0] scan_buffered;

  BUFx2_ASAP7_75t_R  u_scan_buffer0 (.A(scan_in[0]), .Y(scan_buffered[0]));
  BUFx2_ASAP7_75t_R  u_scan_buffer1 (.A(scan_in[1]), .Y(scan_buffered[1]));

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_buffered[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_buffered[1]), .QN(data_out[1]));
endmodule
