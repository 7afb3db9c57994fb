// ============================================================================
// anther_group_limits.sv
// Free space, LIMIT and XON of every group
// ============================================================================

module anther_group_limits
  import anther_pkg::*;
(
  input  logic                                clk,
  input  logic [GROUPS*TOTAL_BITS-1:0]        pool_free,
  input  logic [GROUPS*COUNT_BITS-1:0]        cfg_min,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [GROUPS*COUNT_BITS-1:0]        cfg_xon_offset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [GROUPS*3-1:0]                 cfg_alpha,
  output logic [GROUPS*TOTAL_BITS-1:0]        shifted_free,
  output logic [GROUPS*LIMIT_BITS-1:0]        limit,
  output logic [LOSSLESS_TAGS*LIMIT_BITS-1:0] pfc_limit,
  output logic [LOSSLESS_TAGS*LIMIT_BITS-1:0] pfc_xon
);

  // ==========================================================================
  // Partition input register
  // ==========================================================================

  logic [GROUPS*TOTAL_BITS-1:0] free_q;

  always_ff @(posedge clk) begin
    free_q <= pool_free;
  end

  // ==========================================================================
  // Scaled free space, LIMIT, XOFF and XON
  // ==========================================================================

  // Right shift by alpha as three fixed steps. A shift operator here would be
  // shared between the two pools by synthesis and put behind their compare.
  function automatic logic [TOTAL_BITS-1:0] scale(input logic [TOTAL_BITS-1:0] free,
                                                  input logic [2:0]            shift);
    logic [TOTAL_BITS-1:0] step_1;
    logic [TOTAL_BITS-1:0] step_2;
    step_1 = shift[0] ? {1'b0, free[TOTAL_BITS-1:1]} : free;
    step_2 = shift[1] ? {2'b0, step_1[TOTAL_BITS-1:2]} : step_1;
    return shift[2] ? {4'b0, step_2[TOTAL_BITS-1:4]} : step_2;
  endfunction

  // A lossless group takes the smaller free space of its own pool and the
  // next. Both pools are carried through the shift and the sums, and the
  // compare of the two selects at the end, because the minimum commutes with
  // the shift and with adding MIN.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int NEXT_POOL = (g + 1 < LOSSLESS_TAGS) ? g + 1 : g;
    localparam int BRANCHES  = (NEXT_POOL != g) ? 2 : 1;

    logic [COUNT_BITS-1:0] minimum;
    logic [2:0]            alpha;
    logic                  own_smaller;

    assign minimum = cfg_min[g*COUNT_BITS +: COUNT_BITS];
    assign alpha   = cfg_alpha[g*3 +: 3];

    if (BRANCHES == 2) begin : g_pair
      assign own_smaller = free_q[g*TOTAL_BITS +: TOTAL_BITS] <= free_q[NEXT_POOL*TOTAL_BITS +: TOTAL_BITS];
    end else begin : g_single
      assign own_smaller = 1'b1;
    end

    logic [BRANCHES-1:0][TOTAL_BITS-1:0] scaled;
    logic [BRANCHES-1:0][LIMIT_BITS-1:0] branch_limit;

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
      localparam int POOL = (b == 0) ? g : NEXT_POOL;

      assign scaled[b]       = scale(free_q[POOL*TOTAL_BITS +: TOTAL_BITS], alpha);
      assign branch_limit[b] = LIMIT_BITS'(minimum) + LIMIT_BITS'(scaled[b]);
    end

    assign shifted_free[g*TOTAL_BITS +: TOTAL_BITS] = own_smaller ? scaled[0] : scaled[BRANCHES-1];
    assign limit[g*LIMIT_BITS +: LIMIT_BITS]         = own_smaller ? branch_limit[0] : branch_limit[BRANCHES-1];

    // PFC exists for lossless groups only.
    if (g < LOSSLESS_TAGS) begin : g_pfc
      logic [COUNT_BITS-1:0] offset;
      logic [COUNT_BITS-1:0] offset_q;
      logic [COUNT_BITS-1:0] minimum_q;
      logic [COUNT_BITS:0]   lowered_minimum;
      logic [BRANCHES-1:0][LIMIT_BITS-1:0] branch_xon;

      assign offset = cfg_xon_offset[g*COUNT_BITS +: COUNT_BITS];

      // MIN less the XON offset is registered so that XON is a two-operand
      // sum behind the shift. MIN and the offset are registered beside it,
      // so that every term of XON comes from the same thresholds; a
      // threshold write reaches XON one edge later.
      always_ff @(posedge clk) begin
        lowered_minimum <= (COUNT_BITS+1)'(minimum) - (COUNT_BITS+1)'(offset);
        offset_q        <= offset;
        minimum_q       <= minimum;
      end

      for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        logic [LIMIT_BITS-1:0] lowered;
        logic                  covers_offset;

        // XON = max(MIN, LIMIT - offset), and LIMIT - offset >= MIN exactly
        // when the scaled free space covers the offset.
        assign lowered       = LIMIT_BITS'($signed(lowered_minimum)) + LIMIT_BITS'(scaled[b]);
        assign covers_offset = LIMIT_BITS'(scaled[b]) >= LIMIT_BITS'(offset_q);
        assign branch_xon[b] = covers_offset ? lowered : LIMIT_BITS'(minimum_q);
      end

      always_ff @(posedge clk) begin
        pfc_limit[g*LIMIT_BITS +: LIMIT_BITS] <= own_smaller ? branch_limit[0] : branch_limit[BRANCHES-1];
        pfc_xon[g*LIMIT_BITS +: LIMIT_BITS]   <= own_smaller ? branch_xon[0] : branch_xon[BRANCHES-1];
      end
    end
  end

endmodule
