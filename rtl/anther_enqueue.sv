// ============================================================================
// anther_enqueue.sv
// Enqueue output register
// ============================================================================

module anther_enqueue
  import anther_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [LANES-1:0]           s6_valid,
  input  logic [LANES-1:0]           s6_admit,
  input  logic [LANES*3-1:0]         s6_priority,
  input  logic [LANES*DESC_BITS-1:0] s6_desc,
  output logic [LANES-1:0]           enq_valid,
  output logic [LANES-1:0]           enq_admit,
  output logic [LANES*3-1:0]         enq_priority,
  output logic [LANES*DESC_BITS-1:0] enq_desc
);

  // The admit bit is reset too, so that no control output is unknown
  // after reset even while enq_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      enq_admit <= '0;
    end else begin
      enq_valid <= s6_valid;
      enq_admit <= s6_admit;
    end
  end

  always_ff @(posedge clk) begin
    enq_priority <= s6_priority;
    enq_desc     <= s6_desc;
  end

endmodule
