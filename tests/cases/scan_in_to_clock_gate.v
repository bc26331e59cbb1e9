// ============================================================================
// scan_in_to_clock_gate.v  Scan input on a clock gate enable
// ============================================================================

module scan_in_to_clock_gate (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [1:0] data_out;

  wire         gated_clk;

  ICGx1_ASAP7_75t_R  u_gate  (.CLK(clk), .ENA(scan_in[1]), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(gated_clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[1]));
endmodule
