// ============================================================================
// anther_lane_input.sv
// Lane input register and ingress ready
// ============================================================================

module anther_lane_input
  import anther_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ing_valid,
  input  logic [DESC_BITS-1:0] ing_desc,
  output logic                 ing_ready,
  input  logic                 lane_open,
  input  logic                 rule_hold,
  output logic                 desc_valid,
  output logic [DESC_BITS-1:0] desc
);

  // Ready and valid
  // A rule command lowers ready for one cycle. The descriptor slot that this
  // removes reaches the input register three edges later, and the rule
  // lookup gives that empty slot to the command, so no descriptor waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready  <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      ing_ready  <= lane_open & ~rule_hold;
      desc_valid <= ing_valid;
    end
  end

  // Descriptor
  always_ff @(posedge clk) begin
    desc <= ing_desc;
  end

endmodule
