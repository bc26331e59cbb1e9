// ============================================================================
// scan_in_free_enable.v  Scan flop enabled from an unconstrained port
// ============================================================================

module scan_in_free_enable (clk, scan_en, bist_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input        bist_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire   [1:0] scan_buffered;
  wire         enable;

  BUFx2_ASAP7_75t_R  u_scan_buffer0 (.A(scan_in[0]), .Y(scan_buffered[0]));
  BUFx2_ASAP7_75t_R  u_scan_buffer1 (.A(scan_in[1]), .Y(scan_buffered[1]));
  OR2x2_ASAP7_75t_R  u_enable       (.A(scan_en), .B(bist_en), .Y(enable));

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_buffered[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(data_in[1]), .SE(enable), .SI(scan_buffered[1]), .QN(data_out[1]));
endmodule
