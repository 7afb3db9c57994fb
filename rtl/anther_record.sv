// ============================================================================
// anther_record.sv
// Lane record write, release read and clear
// ============================================================================

module anther_record
  import anther_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Record write from the decision
  input  logic                   write_valid,
  input  logic [HANDLE_BITS-1:0] write_handle,
  input  logic [RECORD_BITS-1:0] write_entry,

  // Release pins
  input  logic                   rel_valid,
  input  logic [HANDLE_BITS-1:0] rel_handle,
  output logic                   rel_ready,

  // Release to the admission unit
  output logic                   release_valid,
  output logic [RECORD_BITS-1:0] release_entry,
  output logic                   clear_done
);

  localparam int MACROS       = 4;
  localparam int WORDS        = 128;
  localparam int WORD_BITS    = 64;
  localparam int ENTRIES      = WORD_BITS / RECORD_BITS;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int ENTRY_BITS   = $clog2(ENTRIES);
  localparam int MACRO_LSB    = ENTRY_BITS + ADDRESS_BITS;

  // Handle fields: macro, word, entry
  function automatic logic [3:0] decode(input logic [1:0] index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Write port and clear
  // --------------------------------------------------------------------------

  // The reset values of the write register form the first clear write, so
  // the clear walks the words from 0 while clearing is set and needs no
  // counter of its own.
  logic                    clearing;
  logic [MACROS-1:0]       write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ENTRIES-1:0]      write_select;
  logic [RECORD_BITS-1:0]  write_data;
  logic                    clear_last;

  assign clear_last = &write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      write_enable  <= '1;
      write_address <= '0;
      write_select  <= '1;
      write_data    <= '0;
    end else if (clearing) begin
      clearing      <= ~clear_last;
      write_enable  <= {MACROS{~clear_last}};
      write_address <= write_address + 1'b1;
    end else begin
      write_enable  <= {MACROS{write_valid}} & decode(write_handle[HANDLE_BITS-1:MACRO_LSB]);
      write_address <= write_handle[MACRO_LSB-1:ENTRY_BITS];
      write_select  <= decode(write_handle[ENTRY_BITS-1:0]);
      write_data    <= write_entry;
    end
  end

  assign clear_done = ~clearing;

  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] write_mask;

  assign write_word = {ENTRIES{write_data}};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write_mask[e*RECORD_BITS +: RECORD_BITS] = {RECORD_BITS{write_select[e]}};
    end
  end

  // --------------------------------------------------------------------------
  // Release input register
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]       read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ENTRY_BITS-1:0]   read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_ready   <= 1'b0;
      read_enable <= '0;
    end else begin
      rel_ready   <= ~clearing;
      read_enable <= {MACROS{rel_valid}} & decode(rel_handle[HANDLE_BITS-1:MACRO_LSB]);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= rel_handle[MACRO_LSB-1:ENTRY_BITS];
    read_entry   <= rel_handle[ENTRY_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Record SRAMs
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] read_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    anther_record_sram u_record_sram (
      .clk           (clk),
      .read_enable   (read_enable[m]),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_word),
      .write_mask    (write_mask)
    );
  end

  // --------------------------------------------------------------------------
  // Fetch stage
  // --------------------------------------------------------------------------

  logic                  fetch_valid;
  logic [MACROS-1:0]     fetch_macro;
  logic [ENTRY_BITS-1:0] fetch_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= |read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro <= read_enable;
    fetch_entry <= read_entry;
  end

  // --------------------------------------------------------------------------
  // Release entry register
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0]   fetch_word;
  logic [RECORD_BITS-1:0] fetch_record;

  // Unread macros may hold stale words, so the one-hot macro select masks them
  always_comb begin
    fetch_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      fetch_word = fetch_word | (read_data[m] & {WORD_BITS{fetch_macro[m]}});
    end
  end

  assign fetch_record = fetch_word[fetch_entry*RECORD_BITS +: RECORD_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= fetch_valid;
    end
  end

  logic entry_clk;

  anther_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    release_entry <= fetch_record;
  end

endmodule
