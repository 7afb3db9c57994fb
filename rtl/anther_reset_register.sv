// ============================================================================
// anther_reset_register.sv
// One registered copy of a reset
// ============================================================================

module anther_reset_register (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
