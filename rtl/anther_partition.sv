// ============================================================================
// anther_partition.sv
// Admission partition, two lanes
// ============================================================================

module anther_partition
  import anther_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Ingress
  input  logic [LANES-1:0]                 ing_valid,
  input  logic [LANES*DESC_BITS-1:0]       ing_desc,
  output logic [LANES-1:0]                 ing_ready,

  // Enqueue
  output logic [LANES-1:0]                 enq_valid,
  output logic [LANES-1:0]                 enq_admit,
  output logic [LANES*3-1:0]               enq_priority,
  output logic [LANES*DESC_BITS-1:0]       enq_desc,

  // Release
  input  logic [LANES-1:0]                 rel_valid,
  input  logic [LANES*HANDLE_BITS-1:0]     rel_handle,
  output logic [LANES-1:0]                 rel_ready,

  // PFC and pools
  output logic [LOCAL_PORTS*8-1:0]         pfc_xoff,
  output logic [GROUPS*POOL_PORT_BITS-1:0] pool_count,
  input  logic [GROUPS*TOTAL_BITS-1:0]     pool_free,

  // Register bus
  input  logic                             cfg_req_valid,
  input  logic                             cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0]         cfg_req_addr,
  input  logic [31:0]                      cfg_req_wdata,
  input  logic [CFG_TAG_BITS-1:0]          cfg_req_tag,
  output logic                             cfg_rsp_valid,
  output logic                             cfg_rsp_err,
  output logic [31:0]                      cfg_rsp_rdata,
  output logic [CFG_TAG_BITS-1:0]          cfg_rsp_tag,

  // Scan
  input  logic                             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PART_CHAINS-1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_CHAINS-1:0]           scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                                     enable;
  logic [GROUPS*COUNT_BITS-1:0]             cfg_min;
  logic [GROUPS*COUNT_BITS-1:0]             cfg_headroom;
  logic [GROUPS*COUNT_BITS-1:0]             cfg_xon_offset;
  logic [GROUPS*3-1:0]                      cfg_alpha;
  logic [LANES-1:0]                         rule_start;
  logic                                     rule_write;
  logic [7:0]                               rule_word;
  logic [127:0]                             rule_data;
  logic [LANES-1:0]                         rule_done;
  logic [LANES*128-1:0]                     rule_read_data;
  logic [LANES-1:0]                         clear_done;
  logic [LANES-1:0]                         drop;
  logic [LANES-1:0]                         release_valid;
  logic [LANES*RECORD_BITS-1:0]             release_entry;
  logic [LANES*8-1:0]                       release_length;
  logic [3:0]                               error_pulse;
  logic [LOCAL_PORTS*GROUPS*COUNT_BITS-1:0] pg_count;
  logic [GROUPS*COUNT_BITS-1:0]             pool_count_full;
  logic [GROUPS*LIMIT_BITS-1:0]             limit;

  // Pool counts to the spine, low bits of each
  for (genvar g = 0; g < GROUPS; g++) begin : g_pool_port
    assign pool_count[g*POOL_PORT_BITS +: POOL_PORT_BITS] = pool_count_full[g*COUNT_BITS +: POOL_PORT_BITS];
  end

  anther_part_regs u_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_req_tag    (cfg_req_tag),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_err    (cfg_rsp_err),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .cfg_rsp_tag    (cfg_rsp_tag),
    .enable         (enable),
    .cfg_min        (cfg_min),
    .cfg_headroom   (cfg_headroom),
    .cfg_xon_offset (cfg_xon_offset),
    .cfg_alpha      (cfg_alpha),
    .rule_start     (rule_start),
    .rule_write     (rule_write),
    .rule_word      (rule_word),
    .rule_data      (rule_data),
    .rule_done      (rule_done),
    .rule_read_data (rule_read_data),
    .clear_done     (clear_done),
    .drop           (drop),
    .release_valid  (release_valid),
    .release_length (release_length),
    .error_pulse    (error_pulse),
    .pfc_xoff       (pfc_xoff),
    .pg_count       (pg_count),
    .pool_count     (pool_count_full),
    .limit          (limit)
  );

  // ==========================================================================
  // Lane front end and record
  // ==========================================================================

  logic [LANES-1:0]                 s4_valid;
  logic [LANES*DESC_BITS-1:0]       s4_desc;
  logic [LANES*8-1:0]               s4_entry;
  logic [LANES-1:0]                 s6_valid;
  logic [LANES-1:0]                 s6_admit;
  logic [LANES*3-1:0]               s6_priority;
  logic [LANES*DESC_BITS-1:0]       s6_desc;
  logic [LANES*RECORD_BITS-1:0]     s6_record;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 desc_valid;
    logic [DESC_BITS-1:0] desc;

    anther_lane_input u_input (
      .clk        (clk),
      .rst_n      (reset_n),
      .ing_valid  (ing_valid[l]),
      .ing_desc   (ing_desc[l*DESC_BITS +: DESC_BITS]),
      .ing_ready  (ing_ready[l]),
      .lane_open  (enable & clear_done[l]),
      .rule_hold  (rule_start[l]),
      .desc_valid (desc_valid),
      .desc       (desc)
    );

    anther_rule_lookup u_lookup (
      .clk             (clk),
      .rst_n           (reset_n),
      .ing_valid       (ing_valid[l]),
      .ing_desc        (ing_desc[l*DESC_BITS +: DESC_BITS]),
      .desc_valid      (desc_valid),
      .desc            (desc),
      .rule_start      (rule_start[l]),
      .rule_write      (rule_write),
      .rule_word       (rule_word),
      .rule_write_data (rule_data),
      .rule_read_data  (rule_read_data[l*128 +: 128]),
      .rule_done       (rule_done[l]),
      .s4_valid        (s4_valid[l]),
      .s4_desc         (s4_desc[l*DESC_BITS +: DESC_BITS]),
      .s4_entry        (s4_entry[l*8 +: 8])
    );

    anther_record u_record (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .write_valid   (s6_valid[l]),
      .write_handle  (s6_desc[l*DESC_BITS + DESC_HANDLE_LSB +: HANDLE_BITS]),
      .write_entry   (s6_record[l*RECORD_BITS +: RECORD_BITS]),
      .rel_valid     (rel_valid[l]),
      .rel_handle    (rel_handle[l*HANDLE_BITS +: HANDLE_BITS]),
      .rel_ready     (rel_ready[l]),
      .release_valid (release_valid[l]),
      .release_entry (release_entry[l*RECORD_BITS +: RECORD_BITS]),
      .clear_done    (clear_done[l])
    );

    assign drop[l]                = s6_valid[l] & ~s6_admit[l];
    assign release_length[8*l +: 8] = release_entry[l*RECORD_BITS + RECORD_LENGTH_LSB +: 8];
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  anther_admission u_admission (
    .clk            (clk),
    .rst_n          (reset_n),
    .s4_valid       (s4_valid),
    .s4_desc        (s4_desc),
    .s4_entry       (s4_entry),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .s6_valid       (s6_valid),
    .s6_admit       (s6_admit),
    .s6_desc        (s6_desc),
    .s6_priority    (s6_priority),
    .s6_record      (s6_record),
    .pool_free      (pool_free),
    .pool_count     (pool_count_full),
    .enable         (enable),
    .cfg_min        (cfg_min),
    .cfg_headroom   (cfg_headroom),
    .cfg_xon_offset (cfg_xon_offset),
    .cfg_alpha      (cfg_alpha),
    .pfc_xoff       (pfc_xoff),
    .pg_count       (pg_count),
    .limit          (limit),
    .error_pulse    (error_pulse)
  );

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  anther_enqueue u_enqueue (
    .clk          (clk),
    .rst_n        (reset_n),
    .s6_valid     (s6_valid),
    .s6_admit     (s6_admit),
    .s6_priority  (s6_priority),
    .s6_desc      (s6_desc),
    .enq_valid    (enq_valid),
    .enq_admit    (enq_admit),
    .enq_priority (enq_priority),
    .enq_desc     (enq_desc)
  );

endmodule
