// ============================================================================
// anther_south_ports.sv
// Enqueue and release port registers
// ============================================================================

module anther_south_ports
  import anther_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   ready_rst_n,

  // Block pins
  output logic [PARTITIONS*LANES-1:0]            enq_valid,
  output logic [PARTITIONS*LANES-1:0]            enq_admit,
  output logic [PARTITIONS*LANES*3-1:0]          enq_priority,
  output logic [PARTITIONS*LANES*DESC_BITS-1:0]  enq_desc,
  input  logic [PARTITIONS*LANES-1:0]            rel_valid,
  input  logic [PARTITIONS*LANES*HANDLE_BITS-1:0] rel_handle,
  output logic [PARTITIONS*LANES-1:0]            rel_ready,

  // Partition side
  input  logic [PARTITIONS*LANES-1:0]            part_enq_valid,
  input  logic [PARTITIONS*LANES-1:0]            part_enq_admit,
  input  logic [PARTITIONS*LANES*3-1:0]          part_enq_priority,
  input  logic [PARTITIONS*LANES*DESC_BITS-1:0]  part_enq_desc,
  output logic [PARTITIONS*LANES-1:0]            part_rel_valid,
  output logic [PARTITIONS*LANES*HANDLE_BITS-1:0] part_rel_handle,
  input  logic [PARTITIONS*LANES-1:0]            part_rel_ready
);

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  // The admit bit is reset too, so that no control output is unknown
  // after reset even while enq_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      enq_admit <= '0;
    end else begin
      enq_valid <= part_enq_valid;
      enq_admit <= part_enq_admit;
    end
  end

  always_ff @(posedge clk) begin
    enq_priority <= part_enq_priority;
    enq_desc     <= part_enq_desc;
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rel_valid <= '0;
    end else begin
      part_rel_valid <= rel_valid & rel_ready;
    end
  end

  // The ready is low from the edge after the reset is registered at entry,
  // one edge before the registers behind it take the reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      rel_ready <= '0;
    end else begin
      rel_ready <= part_rel_ready;
    end
  end

  always_ff @(posedge clk) begin
    part_rel_handle <= rel_handle;
  end

endmodule
