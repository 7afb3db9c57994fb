// ============================================================================
// anther_rule_lookup.sv
// Rule table access, entry select and rule commands
// ============================================================================

module anther_rule_lookup
  import anther_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Lane pins and input register
  input  logic                 ing_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DESC_BITS-1:0] ing_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 desc_valid,
  input  logic [DESC_BITS-1:0] desc,

  // Rule commands
  input  logic                 rule_start,
  input  logic                 rule_write,
  input  logic [7:0]           rule_word,
  input  logic [127:0]         rule_write_data,
  output logic [127:0]         rule_read_data,
  output logic                 rule_done,

  // Stage 4
  output logic                 s4_valid,
  output logic [DESC_BITS-1:0] s4_desc,
  output logic [7:0]           s4_entry
);

  localparam int INGRESS_LOCAL_MSB = DESC_INGRESS_LSB + 1;
  localparam int EGRESS_WORD_LSB   = DESC_EGRESS_LSB + 1;

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  // Stage 3 of the sequence loads the command into the SRAM port register in
  // the slot that the ready drop at stage 1 has emptied. Stage 5 marks the
  // cycle in which the SRAM output holds the word read.
  logic [5:1] command_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_stage <= '0;
    end else begin
      command_stage <= {command_stage[4:1], rule_start};
    end
  end

  assign rule_done = command_stage[5];

  // --------------------------------------------------------------------------
  // SRAM port register
  // --------------------------------------------------------------------------

  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= ing_valid | command_stage[3];
      sram_write  <= command_stage[3] & rule_write;
    end
  end

  always_ff @(posedge clk) begin
    if (command_stage[3]) begin
      sram_address <= rule_word;
    end else begin
      sram_address <= {ing_desc[INGRESS_LOCAL_MSB:DESC_INGRESS_LSB],
                       ing_desc[DESC_EGRESS_MSB:EGRESS_WORD_LSB]};
    end
  end

  anther_rule_sram u_rule_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (rule_write_data),
    .read_data    (rule_read_data)
  );

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------

  logic                 lookup_valid;
  logic [DESC_BITS-1:0] lookup_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_desc <= desc;
  end

  // --------------------------------------------------------------------------
  // Entry select and stage 4
  // --------------------------------------------------------------------------

  logic [3:0] entry_index;

  assign entry_index = {lookup_desc[DESC_EGRESS_LSB], lookup_desc[DESC_TAG_MSB:DESC_TAG_LSB]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_desc  <= lookup_desc;
    s4_entry <= rule_read_data[8*entry_index +: 8];
  end

endmodule
