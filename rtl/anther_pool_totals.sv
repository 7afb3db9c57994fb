// ============================================================================
// anther_pool_totals.sv
// Pool totals and shared free space
// ============================================================================

module anther_pool_totals
  import anther_pkg::*;
(
  input  logic                                    clk,
  input  logic [PARTITIONS*GROUPS*COUNT_BITS-1:0] pool_count,
  input  logic [GROUPS*TOTAL_BITS-1:0]            pool_size,
  output logic [GROUPS*TOTAL_BITS-1:0]            pool_total,
  output logic [GROUPS*TOTAL_BITS-1:0]            pool_free,
  output logic [GROUPS-1:0]                       pool_exceeded
);

  // ==========================================================================
  // Partition count input registers
  // ==========================================================================

  logic [PARTITIONS*GROUPS*COUNT_BITS-1:0] count_q;

  always_ff @(posedge clk) begin
    count_q <= pool_count;
  end

  for (genvar pool = 0; pool < GROUPS; pool++) begin : g_pool

    // ========================================================================
    // Sum of four counters
    // ========================================================================

    logic [TOTAL_BITS-1:0] count_0;
    logic [TOTAL_BITS-1:0] count_1;
    logic [TOTAL_BITS-1:0] count_2;
    logic [TOTAL_BITS-1:0] count_3;
    logic [TOTAL_BITS-1:0] total_q;

    assign count_0 = TOTAL_BITS'(count_q[(0*GROUPS + pool)*COUNT_BITS +: COUNT_BITS]);
    assign count_1 = TOTAL_BITS'(count_q[(1*GROUPS + pool)*COUNT_BITS +: COUNT_BITS]);
    assign count_2 = TOTAL_BITS'(count_q[(2*GROUPS + pool)*COUNT_BITS +: COUNT_BITS]);
    assign count_3 = TOTAL_BITS'(count_q[(3*GROUPS + pool)*COUNT_BITS +: COUNT_BITS]);

    // Two carry-save levels and one carry-propagate add, so that the
    // four-operand sum fits one cycle.
    logic [TOTAL_BITS-1:0] save_sum;
    logic [TOTAL_BITS-1:0] save_carry;
    logic [TOTAL_BITS-1:0] final_sum;
    logic [TOTAL_BITS-1:0] final_carry;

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

    logic [TOTAL_BITS:0]   difference;
    logic [TOTAL_BITS-1:0] free_q;

    assign difference = {1'b0, pool_size[pool*TOTAL_BITS +: TOTAL_BITS]} - {1'b0, total_q};

    always_ff @(posedge clk) begin
      if (difference[TOTAL_BITS]) begin
        free_q <= '0;
      end else begin
        free_q <= difference[TOTAL_BITS-1:0];
      end
    end

    assign pool_total[pool*TOTAL_BITS +: TOTAL_BITS] = total_q;
    assign pool_free[pool*TOTAL_BITS +: TOTAL_BITS]  = free_q;
    assign pool_exceeded[pool]                       = difference[TOTAL_BITS];
  end

endmodule
