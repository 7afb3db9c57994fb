// ============================================================================
// anther_tag_rewrite.sv
// Bounce tag rewrite, priority and group
// ============================================================================

module anther_tag_rewrite
  import anther_pkg::*;
(
  input  logic [2:0]            tag,
  input  logic                  bounce,
  input  logic [2:0]            rule_priority,
  output logic [2:0]            new_tag,
  output logic [2:0]            egress_priority,
  output logic [GROUP_BITS-1:0] group
);

  localparam logic [2:0] LOSSY_GROUP = 3'(LOSSLESS_TAGS);

  logic lossless;
  logic rewrite;

  assign lossless = tag < LOSSY_GROUP;
  assign rewrite  = lossless & bounce;

  always_comb begin
    new_tag         = tag;
    egress_priority = rule_priority;
    if (rewrite) begin
      new_tag         = tag + 3'd1;
      egress_priority = new_tag;
    end
  end

  assign group = lossless ? tag : LOSSY_GROUP;

endmodule
