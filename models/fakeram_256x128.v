// ============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 rule SRAM
// ============================================================================

module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input              clk;
  input              ce_in;
  input              we_in;
  input      [7:0]   addr_in;
  input      [127:0] wd_in;
  output reg [127:0] rd_out;

  reg [127:0] mem [0:255];

  // Read returns the old word on a write to the same address
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
