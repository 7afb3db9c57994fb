// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the kit integrated clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while CLK is low
  // verilator lint_off SYNCASYNCNET
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end
  // verilator lint_on SYNCASYNCNET

  assign GCLK = CLK & enable_latch;

endmodule
