// ============================================================================
// anther_admission.sv
// Admission check, counters and PFC state
// ============================================================================

module anther_admission
  import anther_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [LANES-1:0]                         s4_valid,
  input  logic [LANES*DESC_BITS-1:0]               s4_desc,
  input  logic [LANES*8-1:0]                       s4_entry,
  input  logic [LANES-1:0]                         release_valid,
  input  logic [LANES*RECORD_BITS-1:0]             release_entry,
  output logic [LANES-1:0]                         s6_valid,
  output logic [LANES-1:0]                         s6_admit,
  output logic [LANES*DESC_BITS-1:0]               s6_desc,
  output logic [LANES*3-1:0]                       s6_priority,
  output logic [LANES*RECORD_BITS-1:0]             s6_record,
  input  logic [GROUPS*TOTAL_BITS-1:0]             pool_free,
  output logic [GROUPS*COUNT_BITS-1:0]             pool_count,
  input  logic                                     enable,
  input  logic [GROUPS*COUNT_BITS-1:0]             cfg_min,
  input  logic [GROUPS*COUNT_BITS-1:0]             cfg_headroom,
  input  logic [GROUPS*COUNT_BITS-1:0]             cfg_xon_offset,
  input  logic [GROUPS*3-1:0]                      cfg_alpha,
  output logic [LOCAL_PORTS*8-1:0]                 pfc_xoff,
  output logic [LOCAL_PORTS*GROUPS*COUNT_BITS-1:0] pg_count,
  output logic [GROUPS*LIMIT_BITS-1:0]             limit,
  output logic [3:0]                               error_pulse
);

  // ==========================================================================
  // Group limits
  // ==========================================================================

  logic [GROUPS*TOTAL_BITS-1:0]        shifted_free;
  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0] pfc_limit;
  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0] pfc_xon;

  anther_group_limits u_group_limits (
    .clk            (clk),
    .pool_free      (pool_free),
    .cfg_min        (cfg_min),
    .cfg_xon_offset (cfg_xon_offset),
    .cfg_alpha      (cfg_alpha),
    .shifted_free   (shifted_free),
    .limit          (limit),
    .pfc_limit      (pfc_limit),
    .pfc_xon        (pfc_xon)
  );

  // ==========================================================================
  // Release register
  // ==========================================================================

  // The length of an invalid release is cleared so that it changes nothing.
  // The pool counters take the released cells of each pool, summed here.
  logic [LANES*RECORD_BITS-1:0] release_q;
  logic [GROUPS*9-1:0]          release_pool_length;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      release_q[l*RECORD_BITS+RECORD_POOL_LSB +: RECORD_BITS-RECORD_POOL_LSB] <= release_entry[l*RECORD_BITS+RECORD_POOL_LSB +: RECORD_BITS-RECORD_POOL_LSB];
      if (!rst_n || !release_valid[l]) begin
        release_q[l*RECORD_BITS+RECORD_LENGTH_LSB +: 8] <= '0;
      end else begin
        release_q[l*RECORD_BITS+RECORD_LENGTH_LSB +: 8] <= release_entry[l*RECORD_BITS+RECORD_LENGTH_LSB +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      logic [8:0] total;
      total = '0;
      for (int l = 0; l < LANES; l++) begin
        if (rst_n && release_valid[l] && release_entry[l*RECORD_BITS+RECORD_POOL_LSB +: GROUP_BITS] == GROUP_BITS'(p)) begin
          total = total + 9'(release_entry[l*RECORD_BITS+RECORD_LENGTH_LSB +: 8]);
        end
      end
      release_pool_length[p*9 +: 9] <= total;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                        admit;
  logic [LANES*GROUPS-1:0]                 charge_pool;
  logic [LANES*8-1:0]                      charge_length;
  logic [LANES*LANE_PORTS*LOSSLESS_TAGS-1:0] pfc_next;
  logic [LANES-1:0]                        pg_underflow;
  logic [LANES-1:0]                        pg_overflow;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    anther_admission_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .s4_valid      (s4_valid[l]),
      .s4_desc       (s4_desc[l*DESC_BITS +: DESC_BITS]),
      .s4_entry      (s4_entry[l*8 +: 8]),
      .release_entry (release_entry[l*RECORD_BITS +: RECORD_BITS]),
      .release_valid (release_valid[l]),
      .release_q     (release_q[l*RECORD_BITS +: RECORD_BITS]),
      .shifted_free  (shifted_free),
      .pfc_limit     (pfc_limit),
      .pfc_xon       (pfc_xon),
      .cfg_min       (cfg_min),
      .cfg_headroom  (cfg_headroom),
      .s6_valid      (s6_valid[l]),
      .s6_admit      (s6_admit[l]),
      .s6_desc       (s6_desc[l*DESC_BITS +: DESC_BITS]),
      .s6_priority   (s6_priority[l*3 +: 3]),
      .s6_record     (s6_record[l*RECORD_BITS +: RECORD_BITS]),
      .admit         (admit[l]),
      .charge_pool   (charge_pool[l*GROUPS +: GROUPS]),
      .charge_length (charge_length[l*8 +: 8]),
      .pfc_next      (pfc_next[l*LANE_PORTS*LOSSLESS_TAGS +: LANE_PORTS*LOSSLESS_TAGS]),
      .pg_count      (pg_count[l*LANE_PORTS*GROUPS*COUNT_BITS +: LANE_PORTS*GROUPS*COUNT_BITS]),
      .underflow     (pg_underflow[l]),
      .overflow      (pg_overflow[l])
    );
  end

  // ==========================================================================
  // Pool counters
  // ==========================================================================

  logic pool_underflow;
  logic pool_overflow;

  anther_pool_counters u_pool_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .charge_pool   (charge_pool),
    .charge_length (charge_length),
    .admit         (admit),
    .release_length (release_pool_length),
    .pool_count    (pool_count),
    .underflow     (pool_underflow),
    .overflow      (pool_overflow)
  );

  // ==========================================================================
  // Error pulses and PFC outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= '0;
    end else begin
      error_pulse <= {pool_overflow, pool_underflow, |pg_overflow, |pg_underflow};
    end
  end

  // Lossless priorities pause while the partition is disabled. The output
  // register takes the next PFC state, so the pins follow the state flops
  // in the same cycle and stay a register output.
  always_ff @(posedge clk) begin
    for (int lp = 0; lp < LOCAL_PORTS; lp++) begin
      for (int t = 0; t < 8; t++) begin
        if (t >= LOSSLESS_TAGS) begin
          pfc_xoff[lp*8+t] <= 1'b0;
        end else if (!rst_n) begin
          pfc_xoff[lp*8+t] <= 1'b1;
        end else begin
          pfc_xoff[lp*8+t] <= pfc_next[lp*LOSSLESS_TAGS+t] | ~enable;
        end
      end
    end
  end

endmodule
