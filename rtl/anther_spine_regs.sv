// ============================================================================
// anther_spine_regs.sv
// Spine registers: pool sizes, totals, free space
// ============================================================================

module anther_spine_regs
  import anther_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            totals_rst_n,
  input  logic                            scan_en,

  // Register request from the bridge
  input  logic                            req_valid,
  input  logic                            req_write,
  input  logic [CFG_ADDR_BITS-1:0]        req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                     req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            rsp_err,
  output logic [31:0]                     rsp_rdata,

  // Pool totals
  output logic [GROUPS*TOTAL_BITS-1:0]    pool_size,
  input  logic [GROUPS*POOL_SUM_BITS-1:0] pool_total,
  input  logic [GROUPS*TOTAL_BITS-1:0]    pool_free,
  input  logic [GROUPS-1:0]               pool_exceeded
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ID         = 10'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_OVERCOMMIT = 10'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_POOL_SIZE  = 10'h004;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_POOL_TOTAL = 10'h010;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_POOL_FREE  = 10'h018;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_POOL_PEAK  = 10'h020;

  localparam logic [31:0] ID_VALUE = {16'h414D, 12'h000, 4'(LOSSLESS_TAGS)};

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic              select_id;
  logic              select_overcommit;
  logic [GROUPS-1:0] select_size;
  logic [GROUPS-1:0] select_total;
  logic [GROUPS-1:0] select_free;
  logic [GROUPS-1:0] select_peak;
  logic              write;

  assign select_id         = req_addr == ADDR_ID;
  assign select_overcommit = req_addr == ADDR_OVERCOMMIT;

  for (genvar pool = 0; pool < GROUPS; pool++) begin : g_decode
    assign select_size[pool]  = req_addr == ADDR_POOL_SIZE + CFG_ADDR_BITS'(pool);
    assign select_total[pool] = req_addr == ADDR_POOL_TOTAL + CFG_ADDR_BITS'(pool);
    assign select_free[pool]  = req_addr == ADDR_POOL_FREE + CFG_ADDR_BITS'(pool);
    assign select_peak[pool]  = req_addr == ADDR_POOL_PEAK + CFG_ADDR_BITS'(pool);
  end

  assign write   = req_valid & req_write;
  assign rsp_err = ~(select_id | select_overcommit | (|select_size) | (|select_total) | (|select_free) | (|select_peak));

  // ==========================================================================
  // Pool sizes
  // ==========================================================================

  for (genvar pool = 0; pool < GROUPS; pool++) begin : g_size
    logic                  size_clk;
    logic [TOTAL_BITS-1:0] size_q;

    anther_clock_gate u_size_gate (
      .clk       (clk),
      .enable    ((write & select_size[pool]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (size_clk)
    );

    always_ff @(posedge size_clk) begin
      if (!rst_n) begin
        size_q <= '0;
      end else begin
        size_q <= req_wdata[TOTAL_BITS-1:0];
      end
    end

    assign pool_size[pool*TOTAL_BITS +: TOTAL_BITS] = size_q;
  end

  // ==========================================================================
  // Overcommit and peak
  // ==========================================================================

  logic [GROUPS-1:0] overcommit_q;

  always_ff @(posedge clk) begin
    if (!totals_rst_n) begin
      overcommit_q <= '0;
    end else begin
      overcommit_q <= (overcommit_q & ~({GROUPS{write & select_overcommit}} & req_wdata[GROUPS-1:0])) | pool_exceeded;
    end
  end

  logic [GROUPS*POOL_SUM_BITS-1:0] pool_peak;

  for (genvar pool = 0; pool < GROUPS; pool++) begin : g_peak
    logic [POOL_SUM_BITS-1:0] total;
    logic [POOL_SUM_BITS-1:0] peak_q;

    assign total = pool_total[pool*POOL_SUM_BITS +: POOL_SUM_BITS];

    always_ff @(posedge clk) begin
      if (!totals_rst_n || (write && select_peak[pool])) begin
        peak_q <= '0;
      end else if (total > peak_q) begin
        peak_q <= total;
      end
    end

    assign pool_peak[pool*POOL_SUM_BITS +: POOL_SUM_BITS] = peak_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The selects are exclusive, so the read data is an AND-OR of the words.
  always_comb begin
    rsp_rdata = {32{select_id}} & ID_VALUE;
    rsp_rdata = rsp_rdata | ({32{select_overcommit}} & 32'(overcommit_q));
    for (int pool = 0; pool < GROUPS; pool++) begin
      rsp_rdata = rsp_rdata | ({32{select_size[pool]}} & 32'(pool_size[pool*TOTAL_BITS +: TOTAL_BITS]));
      rsp_rdata = rsp_rdata | ({32{select_total[pool]}} & 32'(pool_total[pool*POOL_SUM_BITS +: POOL_SUM_BITS]));
      rsp_rdata = rsp_rdata | ({32{select_free[pool]}} & 32'(pool_free[pool*TOTAL_BITS +: TOTAL_BITS]));
      rsp_rdata = rsp_rdata | ({32{select_peak[pool]}} & 32'(pool_peak[pool*POOL_SUM_BITS +: POOL_SUM_BITS]));
    end
  end

endmodule
