// ============================================================================
// scan_in_gated_data.v  Scan input gated by scan_en into a data pin
// ============================================================================

module scan_in_gated_data (clk, scan_en, scan_in, data_in, data_out);
  input        clk;
  input        scan_en;
  input  [1:0] scan_in;
  input  [1:0] data_in;
  output [2:0] data_out;

  wire         scan_gated;

  AND2x2_ASAP7_75t_R   u_scan_gate (.A(scan_in[1]), .B(scan_en), .Y(scan_gated));

  SDFHx1_ASAP7_75t_R   u_flop0   (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(data_out[0]));
  SDFHx1_ASAP7_75t_R   u_flop1   (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(scan_gated), .QN(data_out[2]));
endmodule
