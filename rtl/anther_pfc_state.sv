// ============================================================================
// anther_pfc_state.sv
// PFC state and ceiling of one lane's groups
// ============================================================================

module anther_pfc_state
  import anther_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANE_PORTS*GROUPS*COUNT_BITS-1:0]          pg_count,
  input  logic [GROUPS*COUNT_BITS-1:0]                     cfg_headroom,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0]              pfc_limit,
  input  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0]              pfc_xon,
  output logic [LANE_PORTS*LOSSLESS_TAGS-1:0]              pfc,
  output logic [LANE_PORTS*LOSSLESS_TAGS-1:0]              pfc_next,
  output logic [LANE_PORTS*LOSSLESS_TAGS*CEILING_BITS-1:0] ceiling_next
);

  for (genvar p = 0; p < LANE_PORTS; p++) begin : g_port
    for (genvar g = 0; g < LOSSLESS_TAGS; g++) begin : g_group
      localparam int STATE = p * LOSSLESS_TAGS + g;

      logic [COUNT_BITS-1:0]   count;
      logic                    above_xoff;
      logic                    at_or_below_xon;
      logic [CEILING_BITS-1:0] ceiling;

      assign count           = pg_count[(p*GROUPS+g)*COUNT_BITS +: COUNT_BITS];
      assign above_xoff      = LIMIT_BITS'(count) > pfc_limit[g*LIMIT_BITS +: LIMIT_BITS];
      assign at_or_below_xon = LIMIT_BITS'(count) <= pfc_xon[g*LIMIT_BITS +: LIMIT_BITS];

      // State
      always_comb begin
        pfc_next[STATE] = pfc[STATE];
        if (above_xoff) begin
          pfc_next[STATE] = 1'b1;
        end else if (at_or_below_xon) begin
          pfc_next[STATE] = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pfc[STATE] <= 1'b0;
        end else begin
          pfc[STATE] <= pfc_next[STATE];
        end
      end

      // The ceiling follows count plus headroom while the state is clear, so
      // it holds the value of the rise edge while the state is set.
      assign ceiling_next[STATE*CEILING_BITS +: CEILING_BITS] = pfc[STATE] ? ceiling
                                                              : CEILING_BITS'(count) + CEILING_BITS'(cfg_headroom[g*COUNT_BITS +: COUNT_BITS]);

      always_ff @(posedge clk) begin
        ceiling <= ceiling_next[STATE*CEILING_BITS +: CEILING_BITS];
      end
    end
  end

endmodule
