// ============================================================================
// anther_pool_counters.sv
// Pool counters charged and released by both lanes
// ============================================================================

module anther_pool_counters
  import anther_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES*GROUPS-1:0]        charge_pool,
  input  logic [LANES*8-1:0]             charge_length,
  input  logic [LANES-1:0]               admit,
  input  logic [GROUPS*9-1:0]            release_length,
  output logic [GROUPS*COUNT_BITS-1:0]   pool_count,
  output logic                           underflow,
  output logic                           overflow
);

  localparam int SUM_BITS = COUNT_BITS + 2;

  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic [GROUPS-1:0] pool_under;
  logic [GROUPS-1:0] pool_over;

  // Sum of three operands as a carry-save pair, with a carry into the free
  // low bit of the carry word
  function automatic logic [2*SUM_BITS-1:0] carry_save(input logic [SUM_BITS-1:0] a,
                                                      input logic [SUM_BITS-1:0] b,
                                                      input logic [SUM_BITS-1:0] c,
                                                      input logic                carry_in);
    logic [SUM_BITS-1:0] half_sum;
    logic [SUM_BITS-1:0] carry;
    half_sum = a ^ b ^ c;
    carry    = {(a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]), carry_in};
    return {carry, half_sum};
  endfunction

  for (genvar p = 0; p < GROUPS; p++) begin : g_pool
    logic [COUNT_BITS-1:0] count;
    logic [SUM_BITS-1:0]   released;

    assign count    = pool_count[p*COUNT_BITS +: COUNT_BITS];
    assign released = ~SUM_BITS'(release_length[p*9 +: 9]);

    // One candidate for each pair of admit bits, count + charges - releases
    logic [3:0][COUNT_BITS-1:0] value;
    logic [3:0]                 under;
    logic [3:0]                 over;

    for (genvar k = 0; k < 4; k++) begin : g_candidate
      logic [SUM_BITS-1:0]   first;
      logic [SUM_BITS-1:0]   second;
      logic [2*SUM_BITS-1:0] level_1;
      logic [2*SUM_BITS-1:0] level_2;
      logic [SUM_BITS-1:0]   sum;

      assign first   = (k % 2 == 1) ? SUM_BITS'(charge_length[7:0] & {8{charge_pool[p]}}) : '0;
      assign second  = (k / 2 == 1) ? SUM_BITS'(charge_length[15:8] & {8{charge_pool[GROUPS+p]}}) : '0;
      assign level_1 = carry_save(SUM_BITS'(count), first, second, 1'b1);
      assign level_2 = carry_save(level_1[SUM_BITS-1:0], level_1[2*SUM_BITS-1:SUM_BITS], released, 1'b0);
      assign sum     = level_2[SUM_BITS-1:0] + level_2[2*SUM_BITS-1:SUM_BITS];

      assign under[k] = sum[SUM_BITS-1];
      assign over[k]  = ~sum[SUM_BITS-1] & sum[COUNT_BITS];

      always_comb begin
        value[k] = sum[COUNT_BITS-1:0];
        if (under[k]) begin
          value[k] = '0;
        end else if (over[k]) begin
          value[k] = COUNT_MAX;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_count[p*COUNT_BITS +: COUNT_BITS] <= '0;
      end else begin
        pool_count[p*COUNT_BITS +: COUNT_BITS] <= value[admit];
      end
    end

    assign pool_under[p] = under[admit];
    assign pool_over[p]  = over[admit];
  end

  assign underflow = |pool_under;
  assign overflow  = |pool_over;

endmodule
