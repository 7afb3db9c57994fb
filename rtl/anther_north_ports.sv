// ============================================================================
// anther_north_ports.sv
// Ingress and PFC port registers
// ============================================================================

module anther_north_ports
  import anther_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   ready_rst_n,

  // Block pins
  input  logic [PARTITIONS*LANES-1:0]            ing_valid,
  input  logic [PARTITIONS*LANES*DESC_BITS-1:0]  ing_desc,
  output logic [PARTITIONS*LANES-1:0]            ing_ready,
  output logic [PARTITIONS*LOCAL_PORTS*8-1:0]    pfc_xoff,

  // Partition side
  output logic [PARTITIONS*LANES-1:0]            part_ing_valid,
  output logic [PARTITIONS*LANES*DESC_BITS-1:0]  part_ing_desc,
  input  logic [PARTITIONS*LANES-1:0]            part_ing_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITIONS*LOCAL_PORTS*8-1:0]    part_pfc_xoff
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int PORTS = PARTITIONS * LOCAL_PORTS;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ing_valid <= '0;
    end else begin
      part_ing_valid <= ing_valid & ing_ready;
    end
  end

  // The ready is low from the edge after the reset is registered at entry,
  // one edge before the registers behind it take the reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      ing_ready <= '0;
    end else begin
      ing_ready <= part_ing_ready;
    end
  end

  always_ff @(posedge clk) begin
    part_ing_desc <= ing_desc;
  end

  // ==========================================================================
  // PFC
  // ==========================================================================

  // Lossy priorities never pause, so only the lossless bits are registered.
  for (genvar port = 0; port < PORTS; port++) begin : g_pfc_port
    logic [LOSSLESS_TAGS-1:0] xoff_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xoff_q <= '1;
      end else begin
        xoff_q <= part_pfc_xoff[8*port +: LOSSLESS_TAGS];
      end
    end

    assign pfc_xoff[8*port +: 8] = {{(8 - LOSSLESS_TAGS){1'b0}}, xoff_q};
  end

endmodule
