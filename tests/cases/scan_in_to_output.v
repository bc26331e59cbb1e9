// ============================================================================
// scan_in_to_output.v  Scan input inverted onto an output port
// ============================================================================

module scan_in_to_output (clk, scan_en, scan_in, data_in, data_out, scan_echo);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;
  output       scan_echo;

  wire         scan_inverted;

  INVx1_ASAP7_75t_R  u_scan_inverter (.A(scan_in[1]), .Y(scan_inverted));
  INVx1_ASAP7_75t_R  u_echo          (.A(scan_inverted), .Y(scan_echo));

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_inverted), .QN(data_out[1]));
endmodule
