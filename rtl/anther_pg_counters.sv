// ============================================================================
// anther_pg_counters.sv
// Priority group counters of one lane
// ============================================================================

module anther_pg_counters
  import anther_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [LANE_PORTS*GROUPS-1:0]            select,
  input  logic [LANE_PORTS*GROUPS-1:0]            release_next_select,
  input  logic [LANE_PORTS*GROUPS-1:0]            charge_select,
  input  logic                                    admit,
  input  logic [9:0]                              admit_delta,
  input  logic                                    release_same,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RECORD_BITS-1:0]                  release_entry,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_PORTS*GROUPS*COUNT_BITS-1:0] pg_count,
  output logic [COUNT_BITS-1:0]                   charge_count,
  output logic                                    underflow,
  output logic                                    overflow
);

  localparam int COUNTERS = LANE_PORTS * GROUPS;
  localparam int SUM_BITS = COUNT_BITS + 2;

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [1:0]            release_port;
  logic [GROUP_BITS-1:0] release_group;
  logic [7:0]            release_length;

  assign release_port   = release_entry[RECORD_PORT_MSB:RECORD_PORT_LSB];
  assign release_group  = release_entry[RECORD_GROUP_MSB:RECORD_GROUP_LSB];
  assign release_length = release_entry[RECORD_LENGTH_MSB:RECORD_LENGTH_LSB];

  // ==========================================================================
  // Counter select
  // ==========================================================================

  logic [COUNTERS-1:0]   release_select;
  logic [COUNT_BITS-1:0] release_count;
  logic [COUNT_BITS-1:0] held_count;
  logic [COUNT_BITS-1:0] held_release_count;
  logic                  forward_charge;
  logic                  forward_release;
  logic                  release_forward_charge;
  logic                  release_forward_release;

  always_comb begin
    held_count              = '0;
    held_release_count      = '0;
    forward_charge          = 1'b0;
    forward_release         = 1'b0;
    release_forward_charge  = 1'b0;
    release_forward_release = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      release_select[i]       = (release_port == 2'(i / GROUPS)) && (release_group == GROUP_BITS'(i % GROUPS));
      held_count              = held_count | (pg_count[i*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{select[i]}});
      held_release_count      = held_release_count | (pg_count[i*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{release_next_select[i]}});
      forward_charge          = forward_charge | (select[i] & charge_select[i]);
      forward_release         = forward_release | (select[i] & release_select[i]);
      release_forward_charge  = release_forward_charge | (release_next_select[i] & charge_select[i]);
      release_forward_release = release_forward_release | (release_next_select[i] & release_select[i]);
    end
  end

  // ==========================================================================
  // Update candidates
  // ==========================================================================

  // The charged counter also takes the release when both name it, which the
  // admit delta already holds.
  logic [SUM_BITS-1:0]   admitted_sum;
  logic [SUM_BITS-1:0]   dropped_sum;
  logic [SUM_BITS-1:0]   released_sum;
  logic [COUNT_BITS-1:0] same_length;

  assign same_length  = release_same ? COUNT_BITS'(release_length) : '0;
  assign admitted_sum = SUM_BITS'(charge_count) + {{(SUM_BITS-10){admit_delta[9]}}, admit_delta};
  assign dropped_sum  = SUM_BITS'(charge_count) - SUM_BITS'(same_length);
  assign released_sum = SUM_BITS'(release_count) - SUM_BITS'(release_length);

  logic                  admitted_under;
  logic                  admitted_over;
  logic                  dropped_under;
  logic                  released_under;
  logic [COUNT_BITS-1:0] admitted_value;
  logic [COUNT_BITS-1:0] dropped_value;
  logic [COUNT_BITS-1:0] released_value;

  assign admitted_under = admitted_sum[SUM_BITS-1];
  assign admitted_over  = ~admitted_sum[SUM_BITS-1] & admitted_sum[COUNT_BITS];
  assign dropped_under  = dropped_sum[SUM_BITS-1];
  assign released_under = released_sum[SUM_BITS-1];

  always_comb begin
    admitted_value = admitted_sum[COUNT_BITS-1:0];
    if (admitted_under) begin
      admitted_value = '0;
    end else if (admitted_over) begin
      admitted_value = COUNT_MAX;
    end
  end

  assign dropped_value  = dropped_under ? '0 : dropped_sum[COUNT_BITS-1:0];
  assign released_value = released_under ? '0 : released_sum[COUNT_BITS-1:0];

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The admit bit arrives last, so it selects between the admitted value and
  // everything else at each counter.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        pg_count[i*COUNT_BITS +: COUNT_BITS] <= '0;
      end else if (admit && charge_select[i]) begin
        pg_count[i*COUNT_BITS +: COUNT_BITS] <= admitted_value;
      end else if (charge_select[i]) begin
        pg_count[i*COUNT_BITS +: COUNT_BITS] <= dropped_value;
      end else if (release_select[i]) begin
        pg_count[i*COUNT_BITS +: COUNT_BITS] <= released_value;
      end
    end
  end

  // Count of the next charged group after this edge, forwarded from the
  // updates so that stage 6 starts from a register. Both forwarded counts
  // are reset with the counters, because an idle release slot still writes
  // its forwarded count back to the counter that the stale entry names.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_count <= '0;
    end else if (admit && forward_charge) begin
      charge_count <= admitted_value;
    end else if (forward_charge) begin
      charge_count <= dropped_value;
    end else if (forward_release) begin
      charge_count <= released_value;
    end else begin
      charge_count <= held_count;
    end
  end

  // Count of the next released group after this edge, forwarded likewise
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else if (admit && release_forward_charge) begin
      release_count <= admitted_value;
    end else if (release_forward_charge) begin
      release_count <= dropped_value;
    end else if (release_forward_release) begin
      release_count <= released_value;
    end else begin
      release_count <= held_release_count;
    end
  end

  // A release on the charged counter is judged with the charge.
  assign underflow = (admit ? admitted_under : dropped_under) | (released_under & ~release_same);
  assign overflow  = admit & admitted_over;

endmodule
