// ============================================================================
// clamp_none.v  Slice outputs without clamps
// ============================================================================

module txp_top (clk_core,
    rst_n,
    isolate,
    scan_in,
    clamped);
 input clk_core;
 input rst_n;
 input isolate;
 input [1:0] scan_in;
 output [11:0] clamped;
 wire \raw_fill_credit[0] ;
 wire \raw_drain_valid[0] ;
 wire \raw_drain_data[0] ;
 wire \raw_drain_data[1] ;
 wire \raw_drain_data[2] ;
 wire \raw_drain_data[3] ;
 wire \raw_drain_mask[0] ;
 wire \raw_drain_mask[1] ;
 wire \raw_drain_tag[0] ;
 wire \raw_drain_tag[1] ;
 wire \raw_scan_out[0] ;
 wire \raw_scan_out[1] ;
 wire \u_iso_clamp0.pass ;

 txp_slice u_slice0 (.clk_core(clk_core),
    .drain_valid(\raw_drain_valid[0] ),
    .fill_credit(\raw_fill_credit[0] ),
    .rst_n(rst_n),
    .drain_data({\raw_drain_data[3] ,
    \raw_drain_data[2] ,
    \raw_drain_data[1] ,
    \raw_drain_data[0] }),
    .drain_mask({\raw_drain_mask[1] ,
    \raw_drain_mask[0] }),
    .drain_tag({\raw_drain_tag[1] ,
    \raw_drain_tag[0] }),
    .scan_in(scan_in),
    .scan_out({\raw_scan_out[1] ,
    \raw_scan_out[0] }));
 INVx1_ASAP7_75t_R \u_iso_clamp0._0_  (.A(isolate),
    .Y(\u_iso_clamp0.pass ));
endmodule
