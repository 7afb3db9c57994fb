// ============================================================================
// eco_trace_unparsed.v
// Netlist with a constant on a scan enable
// ============================================================================

module anther_partition (clk,
    scan_in);
 input clk;
 input scan_in;
 wire _000_;

 SDFHx1_ASAP7_75t_R \u_x.q$_DFF_P_  (.CLK(clk),
    .D(_000_),
    .QN(_000_),
    .SE(1'b0),
    .SI(scan_in));
endmodule
