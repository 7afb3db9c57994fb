// ============================================================================
// reset_x_tb.sv
// Unknown control outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Reset held for RESET_CYCLES, then outputs watched for WATCH_CYCLES,
  // which covers the 128-cycle record clear.
  localparam integer RESET_CYCLES = 16;
  localparam integer SETTLE       = 3;
  localparam integer WATCH_CYCLES = 300;

  logic           clk = 1'b0;
  logic           axi_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           axi_rst_n = 1'b0;
  logic [7:0]     ing_valid = '0;
  logic [511:0]   ing_desc = '0;
  logic [7:0]     ing_ready;
  logic [255:0]   pfc_xoff;
  logic [7:0]     enq_valid;
  logic [7:0]     enq_admit;
  logic [23:0]    enq_priority;
  logic [511:0]   enq_desc;
  logic [7:0]     rel_valid = '0;
  logic [87:0]    rel_handle = '0;
  logic [7:0]     rel_ready;
  logic           s_axi_awvalid = 1'b0;
  logic           s_axi_awready;
  logic [15:0]    s_axi_awaddr = '0;
  logic [2:0]     s_axi_awprot = '0;
  logic           s_axi_wvalid = 1'b0;
  logic           s_axi_wready;
  logic [31:0]    s_axi_wdata = '0;
  logic [3:0]     s_axi_wstrb = '0;
  logic           s_axi_bvalid;
  logic           s_axi_bready = 1'b1;
  logic [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  logic           s_axi_arready;
  logic [15:0]    s_axi_araddr = '0;
  logic [2:0]     s_axi_arprot = '0;
  logic           s_axi_rvalid;
  logic           s_axi_rready = 1'b1;
  logic [31:0]    s_axi_rdata;
  logic [1:0]     s_axi_rresp;
  logic           scan_en = 1'b0;
  logic [19:0]    scan_in = '0;
  logic [19:0]    scan_out;

  anther_mmu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk rises with every other rising edge of clk
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1.0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Data outputs qualified by a valid (enq_desc, enq_priority, s_axi_rdata)
  // and the scan outputs are not watched.
  localparam integer WATCHED = 12;

  string  names [WATCHED] = '{"ing_ready", "rel_ready", "enq_valid", "enq_admit", "pfc_xoff",
                              "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                              "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
  integer unknown [WATCHED];
  integer first_cycle [WATCHED];
  logic   watching = 1'b0;
  integer cycle = 0;
  integer edges = 0;
  integer errors = 0;

  function automatic logic has_x(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic note(input integer index, input logic [255:0] value, input integer width);
    logic [255:0] mask;
    mask = (256'd1 << width) - 1;
    if (has_x(value & mask)) begin
      if (unknown[index] == 0) begin
        first_cycle[index] = edges;
      end
      unknown[index] = unknown[index] + 1;
    end
  endtask

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // Sampled just before each rising edge of clk
  always @(negedge clk) begin
    if (watching) begin
      note(0, 256'(ing_ready), 8);
      note(1, 256'(rel_ready), 8);
      note(2, 256'(enq_valid), 8);
      note(3, 256'(enq_admit), 8);
      note(4, pfc_xoff, 256);
      note(5, 256'(s_axi_awready), 1);
      note(6, 256'(s_axi_wready), 1);
      note(7, 256'(s_axi_bvalid), 1);
      note(8, 256'(s_axi_bresp), 2);
      note(9, 256'(s_axi_arready), 1);
      note(10, 256'(s_axi_rvalid), 1);
      note(11, 256'(s_axi_rresp), 2);
    end
    cycle = cycle + 1;
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hf;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycle < 4 * WATCH_CYCLES);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1 && cycle < 4 * WATCH_CYCLES);
  endtask

  task automatic axi_read(input logic [15:0] address);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1 && cycle < 4 * WATCH_CYCLES);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1 && cycle < 4 * WATCH_CYCLES);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      unknown[i] = 0;
      first_cycle[i] = -1;
    end

    // Both resets are low before the first edge. The core is in reset after
    // edge 3 at the latest, and outputs are watched from then on.
    repeat (SETTLE) @(posedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk);

    // Both released at one axi_clk edge, then one write and one read in the
    // first axi_clk cycle after the reset ends
    @(posedge axi_clk);
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    @(posedge axi_clk);
    axi_write(16'h0010, 32'd1000);
    axi_read(16'h0000);
    axi_read(16'h8004);

    while (cycle < RESET_CYCLES + WATCH_CYCLES) @(posedge clk);

    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("RESET X FAIL %s unknown in %0d cycles, first after clk edge %0d", names[i], unknown[i], first_cycle[i]);
        errors++;
      end
    end
    $display("RESET X DONE %0d outputs unknown, %0d cycles watched, %0d controls", errors, edges - SETTLE, WATCHED);
    $finish;
  end

endmodule
