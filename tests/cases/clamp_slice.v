// ============================================================================
// clamp_slice.v  Reduced slice ports for the clamp net cases
// ============================================================================

module txp_slice (clk_core,
    drain_valid,
    fill_credit,
    rst_n,
    drain_data,
    drain_mask,
    drain_tag,
    scan_in,
    scan_out);
 input clk_core;
 output drain_valid;
 output fill_credit;
 input rst_n;
 output [3:0] drain_data;
 output [1:0] drain_mask;
 output [1:0] drain_tag;
 input [1:0] scan_in;
 output [1:0] scan_out;
endmodule
