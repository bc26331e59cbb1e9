// ============================================================================
// clamp_exempt_rtl.sv  Top with the slice scan outputs not clamped
// ============================================================================

module txp_top (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       isolate,
  input  logic [1:0] scan_in,
  output logic [9:0] clamped,
  output logic [1:0] scan_out
);

  logic       raw_fill_credit;
  logic       raw_drain_valid;
  logic [3:0] raw_drain_data;
  logic [1:0] raw_drain_mask;
  logic [1:0] raw_drain_tag;

  txp_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .fill_credit (raw_fill_credit),
    .drain_valid (raw_drain_valid),
    .drain_data  (raw_drain_data),
    .drain_mask  (raw_drain_mask),
    .drain_tag   (raw_drain_tag),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  txp_iso_clamp #(
    .WIDTH (10)
  ) u_iso_clamp0 (
    .isolate  (isolate),
    .data_in  ({raw_drain_tag, raw_drain_mask, raw_drain_data, raw_drain_valid, raw_fill_credit}),
    .data_out (clamped)
  );

endmodule
