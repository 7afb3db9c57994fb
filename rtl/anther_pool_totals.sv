// ============================================================================
// anther_pool_totals.sv
// Pool totals and shared free space
// ============================================================================

module anther_pool_totals
  import anther_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PARTITIONS*GROUPS*POOL_PORT_BITS-1:0] pool_count,
  input  logic [GROUPS*TOTAL_BITS-1:0]                pool_size,
  output logic [GROUPS*POOL_SUM_BITS-1:0]             pool_total,
  output logic [GROUPS*TOTAL_BITS-1:0]                pool_free,
  output logic [GROUPS-1:0]                           pool_exceeded
);

  localparam int UPPER_BITS = COUNT_BITS - POOL_PORT_BITS;

  // ==========================================================================
  // Partition count input registers
  // ==========================================================================

  logic [PARTITIONS*GROUPS*POOL_PORT_BITS-1:0] count_q;

  always_ff @(posedge clk) begin
    count_q <= pool_count;
  end

  // ==========================================================================
  // Upper count bits
  // ==========================================================================

  // Outside a core reset a pool count moves by at most 510 cells an edge,
  // so a wrap of the low bits shows as their top two bits going from 11 to
  // 00 (up) or from 00 to 11 (down). At a core reset a count falls to 0 in
  // one edge: rst_n (the third delay register of the core reset) is low at
  // the edge at which the cleared counts first reach count_q, so that fall
  // is not taken as a wrap, and the upper bits are 0 from then on, however
  // short the reset.
  logic [PARTITIONS*GROUPS*UPPER_BITS-1:0] upper_q;

  for (genvar k = 0; k < PARTITIONS*GROUPS; k++) begin : g_upper
    logic [1:0] old_top;
    logic [1:0] new_top;

    assign old_top = count_q[k*POOL_PORT_BITS + POOL_PORT_BITS-2 +: 2];
    assign new_top = pool_count[k*POOL_PORT_BITS + POOL_PORT_BITS-2 +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_q[k*UPPER_BITS +: UPPER_BITS] <= '0;
      end else if (old_top == 2'b11 && new_top == 2'b00) begin
        upper_q[k*UPPER_BITS +: UPPER_BITS] <= upper_q[k*UPPER_BITS +: UPPER_BITS] + 1'b1;
      end else if (old_top == 2'b00 && new_top == 2'b11) begin
        upper_q[k*UPPER_BITS +: UPPER_BITS] <= upper_q[k*UPPER_BITS +: UPPER_BITS] - 1'b1;
      end
    end
  end

  for (genvar pool = 0; pool < GROUPS; pool++) begin : g_pool

    // ========================================================================
    // Sum of four counters
    // ========================================================================

    logic [POOL_SUM_BITS-1:0] count_0;
    logic [POOL_SUM_BITS-1:0] count_1;
    logic [POOL_SUM_BITS-1:0] count_2;
    logic [POOL_SUM_BITS-1:0] count_3;
    logic [POOL_SUM_BITS-1:0] total_q;

    assign count_0 = POOL_SUM_BITS'({upper_q[(0*GROUPS + pool)*UPPER_BITS +: UPPER_BITS], count_q[(0*GROUPS + pool)*POOL_PORT_BITS +: POOL_PORT_BITS]});
    assign count_1 = POOL_SUM_BITS'({upper_q[(1*GROUPS + pool)*UPPER_BITS +: UPPER_BITS], count_q[(1*GROUPS + pool)*POOL_PORT_BITS +: POOL_PORT_BITS]});
    assign count_2 = POOL_SUM_BITS'({upper_q[(2*GROUPS + pool)*UPPER_BITS +: UPPER_BITS], count_q[(2*GROUPS + pool)*POOL_PORT_BITS +: POOL_PORT_BITS]});
    assign count_3 = POOL_SUM_BITS'({upper_q[(3*GROUPS + pool)*UPPER_BITS +: UPPER_BITS], count_q[(3*GROUPS + pool)*POOL_PORT_BITS +: POOL_PORT_BITS]});

    // Two carry-save levels and one carry-propagate add, so that the
    // four-operand sum fits one cycle.
    logic [POOL_SUM_BITS-1:0] save_sum;
    logic [POOL_SUM_BITS-1:0] save_carry;
    logic [POOL_SUM_BITS-1:0] final_sum;
    logic [POOL_SUM_BITS-1:0] final_carry;

    assign save_sum    = count_0 ^ count_1 ^ count_2;
    assign save_carry  = ((count_0 & count_1) | (count_0 & count_2) | (count_1 & count_2)) << 1;
    assign final_sum   = save_sum ^ save_carry ^ count_3;
    assign final_carry = ((save_sum & save_carry) | (save_sum & count_3) | (save_carry & count_3)) << 1;

    always_ff @(posedge clk) begin
      total_q <= final_sum + final_carry;
    end

    // ========================================================================
    // Free space clamped at zero
    // ========================================================================

    logic [POOL_SUM_BITS:0] difference;
    logic [TOTAL_BITS-1:0]  free_q;

    assign difference = (POOL_SUM_BITS+1)'(pool_size[pool*TOTAL_BITS +: TOTAL_BITS]) - {1'b0, total_q};

    always_ff @(posedge clk) begin
      if (difference[POOL_SUM_BITS]) begin
        free_q <= '0;
      end else begin
        free_q <= difference[TOTAL_BITS-1:0];
      end
    end

    assign pool_total[pool*POOL_SUM_BITS +: POOL_SUM_BITS] = total_q;
    assign pool_free[pool*TOTAL_BITS +: TOTAL_BITS]        = free_q;
    assign pool_exceeded[pool]                             = difference[POOL_SUM_BITS];
  end

endmodule
