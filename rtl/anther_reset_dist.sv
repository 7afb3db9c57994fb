// ============================================================================
// anther_reset_dist.sv
// Reset entry registers and spine reset tree
// ============================================================================

module anther_reset_dist
  import anther_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic                  north_rst_n,
  output logic                  south_rst_n,
  output logic                  ready_rst_n,
  output logic                  spine_rst_n,
  output logic                  totals_rst_n,
  output logic                  upper_rst_n,
  output logic                  bridge_rst_n,
  output logic                  axi_entry_rst_n
);

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic       core_entry_n;
  logic [3:1] core_delay_n;

  always_ff @(posedge clk) begin
    core_entry_n <= rst_n;
    core_delay_n <= {core_delay_n[2:1], core_entry_n};
  end

  always_ff @(posedge axi_clk) begin
    axi_entry_rst_n <= axi_rst_n;
  end

  // ==========================================================================
  // Partition resets
  // ==========================================================================

  // One register per partition, each in a module of its own so that
  // synthesis keeps the copies apart and each is placed beside its
  // partition's reset pin.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    anther_reset_register u_partition_reset (
      .clk         (clk),
      .reset_in_n  (core_entry_n),
      .reset_out_n (partition_rst_n[p])
    );
  end

  // ==========================================================================
  // Spine resets
  // ==========================================================================

  // The port readies take the reset from the entry register, one edge ahead
  // of the port registers, so that no transfer is made at the pins while
  // the registers behind them are in reset.
  assign ready_rst_n = core_entry_n;

  // Port registers and spine registers stay in reset one cycle longer than
  // the partition pins, so that they never sample a partition output from
  // before the partition's own reset has acted.
  logic spine_release_n;

  assign spine_release_n = core_entry_n & core_delay_n[1];

  anther_reset_register u_north_reset (
    .clk         (clk),
    .reset_in_n  (spine_release_n),
    .reset_out_n (north_rst_n)
  );

  anther_reset_register u_south_reset (
    .clk         (clk),
    .reset_in_n  (spine_release_n),
    .reset_out_n (south_rst_n)
  );

  anther_reset_register u_spine_reset (
    .clk         (clk),
    .reset_in_n  (spine_release_n),
    .reset_out_n (spine_rst_n)
  );

  // The partition counters clear at the third edge after the reset is
  // taken. The rebuilt upper count bits take their reset from the third
  // delay register, low at the edge at which the cleared counts first
  // reach the spine's input registers, so a fall of the low bits to 0 is
  // never taken as a wrap and no upper bit from before the reset reaches
  // a sum, however short the reset.
  assign upper_rst_n = core_delay_n[3];

  // The sum registers hold counts from before the reset until two cycles
  // after the partition counters clear, so the peak and overcommit state
  // stays in reset until then.
  always_ff @(posedge clk) begin
    totals_rst_n <= core_delay_n[3];
  end

  // The bridge sees the reset as soon as the spine does and leaves it only
  // when every pool total and free space is computed from cleared counters.
  always_ff @(posedge clk) begin
    bridge_rst_n <= core_entry_n & core_delay_n[1] & core_delay_n[2] & core_delay_n[3] & totals_rst_n;
  end

endmodule
