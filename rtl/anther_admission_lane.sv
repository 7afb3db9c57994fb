// ============================================================================
// anther_admission_lane.sv
// Margins, decision and group accounts of one lane
// ============================================================================

module anther_admission_lane
  import anther_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          s4_valid,
  input  logic [DESC_BITS-1:0]                          s4_desc,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                                    s4_entry,
  input  logic [RECORD_BITS-1:0]                        release_entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                          release_valid,
  input  logic [RECORD_BITS-1:0]                        release_q,
  input  logic [GROUPS*TOTAL_BITS-1:0]                  shifted_free,
  input  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0]           pfc_limit,
  input  logic [LOSSLESS_TAGS*LIMIT_BITS-1:0]           pfc_xon,
  input  logic [GROUPS*COUNT_BITS-1:0]                  cfg_min,
  input  logic [GROUPS*COUNT_BITS-1:0]                  cfg_headroom,
  output logic                                          s6_valid,
  output logic                                          s6_admit,
  output logic [DESC_BITS-1:0]                          s6_desc,
  output logic [2:0]                                    s6_priority,
  output logic [RECORD_BITS-1:0]                        s6_record,
  output logic                                          admit,
  output logic [GROUPS-1:0]                             charge_pool,
  output logic [7:0]                                    charge_length,
  output logic [LANE_PORTS*LOSSLESS_TAGS-1:0]           pfc_next,
  output logic [LANE_PORTS*GROUPS*COUNT_BITS-1:0]       pg_count,
  output logic                                          underflow,
  output logic                                          overflow
);

  localparam int COUNTERS     = LANE_PORTS * GROUPS;
  localparam int STATES       = LANE_PORTS * LOSSLESS_TAGS;
  localparam int BASE_BITS    = COUNT_BITS + 2;
  localparam int DYNAMIC_BITS = BASE_BITS + 1;

  localparam logic [GROUP_BITS-1:0] LOSSY_GROUP = GROUP_BITS'(LOSSLESS_TAGS);

  logic [CEILING_BITS*STATES-1:0] ceiling_next;
  logic [STATES-1:0]              pfc;

  // ==========================================================================
  // Stage 5: tag, group and counter select
  // ==========================================================================

  logic [2:0]            tag;
  logic [2:0]            new_tag;
  logic [2:0]            egress_priority;
  logic [GROUP_BITS-1:0] group;
  logic [1:0]            port;
  logic [7:0]            length;
  logic                  lossless;

  assign tag    = s4_desc[DESC_TAG_MSB:DESC_TAG_LSB];
  assign port   = s4_desc[DESC_INGRESS_LSB +: 2];
  assign length = s4_desc[DESC_LENGTH_MSB:DESC_LENGTH_LSB];

  anther_tag_rewrite u_tag_rewrite (
    .tag             (tag),
    .bounce          (s4_entry[0]),
    .rule_priority   (s4_entry[3:1]),
    .new_tag         (new_tag),
    .egress_priority (egress_priority),
    .group           (group)
  );

  assign lossless = group != LOSSY_GROUP;

  logic [COUNTERS-1:0]     select;
  logic [COUNTERS-1:0]     release_next_select;
  logic [GROUPS-1:0]       pool_select;
  logic [CEILING_BITS-1:0] ceiling;

  always_comb begin
    ceiling = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      select[i]              = s4_valid && (port == 2'(i / GROUPS)) && (group == GROUP_BITS'(i % GROUPS));
      release_next_select[i] = (release_entry[RECORD_PORT_MSB:RECORD_PORT_LSB] == 2'(i / GROUPS))
                            && (release_entry[RECORD_GROUP_MSB:RECORD_GROUP_LSB] == GROUP_BITS'(i % GROUPS));
    end
    for (int p = 0; p < LANE_PORTS; p++) begin
      for (int g = 0; g < LOSSLESS_TAGS; g++) begin
        ceiling = ceiling | (ceiling_next[(p*LOSSLESS_TAGS+g)*CEILING_BITS +: CEILING_BITS] & {CEILING_BITS{select[p*GROUPS+g]}});
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      pool_select[g] = lossless ? (new_tag == 3'(g)) : (g == LOSSLESS_TAGS);
    end
  end

  // Release on the same counter, folded into the admitted update
  logic       release_same;
  logic [7:0] release_length;
  logic [9:0] admit_delta;

  assign release_length = release_entry[RECORD_LENGTH_MSB:RECORD_LENGTH_LSB];
  assign release_same   = s4_valid & release_valid
                        & (release_entry[RECORD_PORT_MSB:RECORD_PORT_LSB] == port)
                        & (release_entry[RECORD_GROUP_MSB:RECORD_GROUP_LSB] == group);
  assign admit_delta    = 10'(length) - (release_same ? 10'(release_length) : 10'd0);

  // ==========================================================================
  // Stage 5: thresholds
  // ==========================================================================

  logic [COUNT_BITS-1:0] minimum;
  logic [COUNT_BITS-1:0] headroom;
  logic [TOTAL_BITS-1:0] free_scaled;
  logic [COUNT_BITS:0]   minimum_margin;
  logic [BASE_BITS-1:0]  dynamic_base;

  // A demoted descriptor stays in group L-1 but charges the lossy pool, so
  // its shared term comes from the lossy pool's scaled free space.
  logic [GROUP_BITS-1:0] free_pool;

  assign free_pool = pool_select[LOSSLESS_TAGS] ? LOSSY_GROUP : group;

  assign minimum     = cfg_min[group*COUNT_BITS +: COUNT_BITS];
  assign headroom    = cfg_headroom[group*COUNT_BITS +: COUNT_BITS];
  assign free_scaled = shifted_free[free_pool*TOTAL_BITS +: TOTAL_BITS];

  // The minimum margin is complete here. The dynamic limit is kept as the
  // scaled free space and the rest of LIMIT plus headroom less the length,
  // because the free space arrives too late for the sum.
  assign minimum_margin = (COUNT_BITS+1)'(minimum) - (COUNT_BITS+1)'(length);
  assign dynamic_base   = BASE_BITS'(minimum) + (lossless ? BASE_BITS'(headroom) : '0) - BASE_BITS'(length);

  // ==========================================================================
  // Stage 5 register
  // ==========================================================================

  logic                    s5_valid;
  logic [DESC_BITS-1:0]    s5_desc;
  logic [2:0]              s5_priority;
  logic [GROUP_BITS-1:0]   s5_group;
  logic [COUNTERS-1:0]     s5_select;
  logic [GROUPS-1:0]       s5_pool_select;
  logic                    s5_release_same;
  logic [9:0]              s5_admit_delta;
  logic                    s5_minimum_negative;
  logic                    s5_headroom_fits;
  logic [COUNT_BITS-1:0]   s5_minimum_margin;
  logic [TOTAL_BITS-1:0]   s5_free_scaled;
  logic [BASE_BITS-1:0]    s5_dynamic_base;
  logic [CEILING_BITS-1:0] s5_ceiling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid  <= 1'b0;
      s5_select <= '0;
    end else begin
      s5_valid  <= s4_valid;
      s5_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    s5_desc                            <= s4_desc;
    s5_desc[DESC_TAG_MSB:DESC_TAG_LSB] <= new_tag;
    s5_priority                        <= egress_priority;
    s5_group                           <= group;
    s5_pool_select                     <= pool_select;
    s5_release_same                    <= release_same;
    s5_admit_delta                     <= admit_delta;
    s5_minimum_negative                <= minimum_margin[COUNT_BITS];
    s5_minimum_margin                  <= minimum_margin[COUNT_BITS-1:0];
    s5_headroom_fits                   <= COUNT_BITS'(length) <= headroom;
    s5_free_scaled                     <= free_scaled;
    s5_dynamic_base                    <= dynamic_base;
    s5_ceiling                         <= ceiling;
  end

  // ==========================================================================
  // Stage 6: decision
  // ==========================================================================

  logic [COUNT_BITS-1:0]     count;
  logic [7:0]                charge_length_q;
  logic                      held;
  logic                      lossless_charge;
  logic [LIMIT_BITS-1:0]     charge_limit;
  logic [LIMIT_BITS-1:0]     charge_xon;
  logic                      above_xoff;
  logic                      at_or_below_xon;
  logic                      paused;
  logic                      minimum_fits;
  logic                      dynamic_fits;
  logic                      ceiling_fits;

  // The decision at edge D takes the PFC state and ceiling after D. The
  // state that D sets is worked out here for the charged group alone, from
  // the forwarded count and the group's registered XOFF and XON, which are
  // the operands of the PFC state update, so that no comparator of the
  // eight group counts lies ahead of the admit bit. Where the state rises
  // at D, the ceiling that D latches is C + HEADROOM, so C + n <= ceiling
  // is n <= HEADROOM, known a stage earlier.
  always_comb begin
    held = 1'b0;
    for (int p = 0; p < LANE_PORTS; p++) begin
      for (int g = 0; g < LOSSLESS_TAGS; g++) begin
        held = held | (pfc[p*LOSSLESS_TAGS+g] & s5_select[p*GROUPS+g]);
      end
    end
  end

  always_comb begin
    lossless_charge = 1'b0;
    charge_limit    = '0;
    charge_xon      = '0;
    for (int g = 0; g < LOSSLESS_TAGS; g++) begin
      if (s5_group == GROUP_BITS'(g)) begin
        lossless_charge = 1'b1;
        charge_limit    = pfc_limit[g*LIMIT_BITS +: LIMIT_BITS];
        charge_xon      = pfc_xon[g*LIMIT_BITS +: LIMIT_BITS];
      end
    end
  end

  assign above_xoff      = LIMIT_BITS'(count) > charge_limit;
  assign at_or_below_xon = LIMIT_BITS'(count) <= charge_xon;
  assign paused          = lossless_charge & (above_xoff | (held & ~at_or_below_xon));

  assign charge_length_q = s5_desc[DESC_LENGTH_MSB:DESC_LENGTH_LSB];

  // The dynamic and ceiling checks are signs of three-operand sums. They are
  // written as one carry-save layer and one carry chain to keep the count
  // register one adder away from the decision.
  function automatic logic sum_negative(input logic [DYNAMIC_BITS-1:0] a,
                                        input logic [DYNAMIC_BITS-1:0] b,
                                        input logic [DYNAMIC_BITS-1:0] c,
                                        input logic                    carry_in);
    logic [DYNAMIC_BITS-1:0] half_sum;
    logic [DYNAMIC_BITS-1:0] carry;
    logic [DYNAMIC_BITS-1:0] total;
    half_sum = a ^ b ^ c;
    carry    = {((a[DYNAMIC_BITS-2:0] & b[DYNAMIC_BITS-2:0]) | (a[DYNAMIC_BITS-2:0] & c[DYNAMIC_BITS-2:0]) | (b[DYNAMIC_BITS-2:0] & c[DYNAMIC_BITS-2:0])), carry_in};
    total    = half_sum + carry;
    return total[DYNAMIC_BITS-1];
  endfunction

  // count <= free + base, as free + base + ~count + 1 >= 0
  assign dynamic_fits = ~sum_negative(DYNAMIC_BITS'(s5_free_scaled),
                                      {{(DYNAMIC_BITS-BASE_BITS){s5_dynamic_base[BASE_BITS-1]}}, s5_dynamic_base},
                                      ~DYNAMIC_BITS'(count), 1'b1);

  // count + length <= ceiling, as count + length + ~ceiling < 0
  assign ceiling_fits = sum_negative(DYNAMIC_BITS'(count), DYNAMIC_BITS'(charge_length_q), ~DYNAMIC_BITS'(s5_ceiling), 1'b0);

  assign minimum_fits = ~s5_minimum_negative & (count <= s5_minimum_margin);

  assign admit = s5_valid & (minimum_fits | (~paused & dynamic_fits)
                           | (paused & (held ? ceiling_fits : s5_headroom_fits)));

  assign charge_pool   = s5_pool_select;
  assign charge_length = charge_length_q;

  // ==========================================================================
  // Group accounts
  // ==========================================================================

  anther_pg_counters u_pg_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .select              (select),
    .release_next_select (release_next_select),
    .charge_select (s5_select),
    .admit         (admit),
    .admit_delta   (s5_admit_delta),
    .release_same  (s5_release_same),
    .release_entry (release_q),
    .pg_count      (pg_count),
    .charge_count  (count),
    .underflow     (underflow),
    .overflow      (overflow)
  );

  anther_pfc_state u_pfc_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .pg_count     (pg_count),
    .cfg_headroom (cfg_headroom),
    .pfc_limit    (pfc_limit),
    .pfc_xon      (pfc_xon),
    .pfc          (pfc),
    .pfc_next     (pfc_next),
    .ceiling_next (ceiling_next)
  );

  // ==========================================================================
  // Stage 6 register
  // ==========================================================================

  logic [GROUP_BITS-1:0] s6_group;
  logic [GROUP_BITS-1:0] s6_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_admit <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_admit <= admit;
    end
  end

  always_ff @(posedge clk) begin
    s6_desc     <= s5_desc;
    s6_priority <= s5_priority;
    s6_group    <= s5_group;
  end

  // Record entry, empty for a drop
  assign s6_pool   = (s6_group == LOSSY_GROUP) ? LOSSY_GROUP : s6_desc[DESC_TAG_LSB +: GROUP_BITS];
  assign s6_record = {s6_desc[DESC_INGRESS_LSB +: 2], s6_group, s6_pool,
                      s6_desc[DESC_LENGTH_MSB:DESC_LENGTH_LSB] & {8{s6_admit}}};

endmodule
