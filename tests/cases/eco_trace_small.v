// ============================================================================
// eco_trace_small.v
// Placed netlist without the late change's registers
// ============================================================================

module anther_partition (clk,
    in_a,
    out_y);
 input clk;
 input in_a;
 output out_y;

 wire _000_;
 wire \u_x.q ;

 SDFHx1_ASAP7_75t_R \u_x.q$_DFF_P_  (.CLK(clk),
    .D(in_a),
    .QN(_000_),
    .SE(in_a),
    .SI(in_a));
 INVx1_ASAP7_75t_R _001_ (.A(_000_),
    .Y(out_y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
