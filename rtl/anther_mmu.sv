// ============================================================================
// anther_mmu.sv
// Block top: spine and four partitions
// ============================================================================

module anther_mmu
  import anther_pkg::*;
(
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,

  // Ingress and PFC
  input  logic [7:0]     ing_valid,
  input  logic [511:0]   ing_desc,
  output logic [7:0]     ing_ready,
  output logic [255:0]   pfc_xoff,

  // Enqueue and release
  output logic [7:0]     enq_valid,
  output logic [7:0]     enq_admit,
  output logic [23:0]    enq_priority,
  output logic [511:0]   enq_desc,
  input  logic [7:0]     rel_valid,
  input  logic [87:0]    rel_handle,
  output logic [7:0]     rel_ready,

  // AXI4-Lite
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [15:0]    s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [15:0]    s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // Scan
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]    scan_out
);

  localparam int LANE_COUNT = PARTITIONS * LANES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [PARTITIONS-1:0] partition_rst_n;
  logic                  north_rst_n;
  logic                  south_rst_n;
  logic                  ready_rst_n;
  logic                  spine_rst_n;
  logic                  totals_rst_n;
  logic                  upper_rst_n;
  logic                  bridge_rst_n;
  logic                  axi_entry_rst_n;

  anther_reset_dist u_reset_dist (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .partition_rst_n (partition_rst_n),
    .north_rst_n     (north_rst_n),
    .south_rst_n     (south_rst_n),
    .ready_rst_n     (ready_rst_n),
    .spine_rst_n     (spine_rst_n),
    .totals_rst_n    (totals_rst_n),
    .upper_rst_n     (upper_rst_n),
    .bridge_rst_n    (bridge_rst_n),
    .axi_entry_rst_n (axi_entry_rst_n)
  );

  // ==========================================================================
  // Partition side nets
  // ==========================================================================

  logic [LANE_COUNT-1:0]                  part_ing_valid;
  logic [LANE_COUNT*DESC_BITS-1:0]        part_ing_desc;
  logic [LANE_COUNT-1:0]                  part_ing_ready;
  logic [PARTITIONS*LOCAL_PORTS*8-1:0]    part_pfc_xoff;
  logic [LANE_COUNT-1:0]                  part_enq_valid;
  logic [LANE_COUNT-1:0]                  part_enq_admit;
  logic [LANE_COUNT*3-1:0]                part_enq_priority;
  logic [LANE_COUNT*DESC_BITS-1:0]        part_enq_desc;
  logic [LANE_COUNT-1:0]                  part_rel_valid;
  logic [LANE_COUNT*HANDLE_BITS-1:0]      part_rel_handle;
  logic [LANE_COUNT-1:0]                  part_rel_ready;
  logic [PARTITIONS*GROUPS*POOL_PORT_BITS-1:0] part_pool_count;
  logic [GROUPS*TOTAL_BITS-1:0]           pool_free;

  logic [PARTITIONS-1:0]                  cfg_req_valid;
  logic                                   cfg_req_write;
  logic [CFG_ADDR_BITS-1:0]               cfg_req_addr;
  logic [31:0]                            cfg_req_wdata;
  logic [CFG_TAG_BITS-1:0]                cfg_req_tag;
  logic [PARTITIONS-1:0]                  cfg_rsp_valid;
  logic [PARTITIONS-1:0]                  cfg_rsp_err;
  logic [PARTITIONS*32-1:0]               cfg_rsp_rdata;
  logic [PARTITIONS*CFG_TAG_BITS-1:0]     cfg_rsp_tag;

  // ==========================================================================
  // North and south port registers
  // ==========================================================================

  anther_north_ports u_north_ports (
    .clk            (clk),
    .rst_n          (north_rst_n),
    .ready_rst_n    (ready_rst_n),
    .ing_valid      (ing_valid),
    .ing_desc       (ing_desc),
    .ing_ready      (ing_ready),
    .pfc_xoff       (pfc_xoff),
    .part_ing_valid (part_ing_valid),
    .part_ing_desc  (part_ing_desc),
    .part_ing_ready (part_ing_ready),
    .part_pfc_xoff  (part_pfc_xoff)
  );

  anther_south_ports u_south_ports (
    .clk               (clk),
    .rst_n             (south_rst_n),
    .ready_rst_n       (ready_rst_n),
    .enq_valid         (enq_valid),
    .enq_admit         (enq_admit),
    .enq_priority      (enq_priority),
    .enq_desc          (enq_desc),
    .rel_valid         (rel_valid),
    .rel_handle        (rel_handle),
    .rel_ready         (rel_ready),
    .part_enq_valid    (part_enq_valid),
    .part_enq_admit    (part_enq_admit),
    .part_enq_priority (part_enq_priority),
    .part_enq_desc     (part_enq_desc),
    .part_rel_valid    (part_rel_valid),
    .part_rel_handle   (part_rel_handle),
    .part_rel_ready    (part_rel_ready)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        req_toggle;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_strobe_full;
  logic        ack_toggle;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        spine_req_valid;
  logic        spine_rsp_err;
  logic [31:0] spine_rsp_rdata;

  anther_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .rst_n           (axi_entry_rst_n),
    .rst_pin_n       (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .ack_toggle      (ack_toggle),
    .ack_err         (ack_err),
    .ack_rdata       (ack_rdata)
  );

  anther_reg_bridge u_reg_bridge (
    .clk             (clk),
    .core_rst_n      (bridge_rst_n),
    .axi_rst_n       (axi_entry_rst_n),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strobe_full (req_strobe_full),
    .ack_toggle      (ack_toggle),
    .ack_err         (ack_err),
    .ack_rdata       (ack_rdata),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_req_tag     (cfg_req_tag),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_err     (cfg_rsp_err),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .cfg_rsp_tag     (cfg_rsp_tag),
    .spine_req_valid (spine_req_valid),
    .spine_rsp_err   (spine_rsp_err),
    .spine_rsp_rdata (spine_rsp_rdata)
  );

  // ==========================================================================
  // Spine registers and pool totals
  // ==========================================================================

  logic [GROUPS*TOTAL_BITS-1:0]     pool_size;
  logic [GROUPS*POOL_SUM_BITS-1:0] pool_total;
  logic [GROUPS-1:0]                pool_exceeded;

  anther_spine_regs u_spine_regs (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .totals_rst_n  (totals_rst_n),
    .scan_en       (scan_en),
    .req_valid     (spine_req_valid),
    .req_write     (cfg_req_write),
    .req_addr      (cfg_req_addr),
    .req_wdata     (cfg_req_wdata),
    .rsp_err       (spine_rsp_err),
    .rsp_rdata     (spine_rsp_rdata),
    .pool_size     (pool_size),
    .pool_total    (pool_total),
    .pool_free     (pool_free),
    .pool_exceeded (pool_exceeded)
  );

  anther_pool_totals u_pool_totals (
    .clk           (clk),
    .rst_n         (upper_rst_n),
    .pool_count    (part_pool_count),
    .pool_size     (pool_size),
    .pool_total    (pool_total),
    .pool_free     (pool_free),
    .pool_exceeded (pool_exceeded)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  anther_partition u_part_nw (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .ing_valid     (part_ing_valid[0*LANES +: LANES]),
    .ing_desc      (part_ing_desc[0*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .ing_ready     (part_ing_ready[0*LANES +: LANES]),
    .enq_valid     (part_enq_valid[0*LANES +: LANES]),
    .enq_admit     (part_enq_admit[0*LANES +: LANES]),
    .enq_priority  (part_enq_priority[0*LANES*3 +: LANES*3]),
    .enq_desc      (part_enq_desc[0*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .rel_valid     (part_rel_valid[0*LANES +: LANES]),
    .rel_handle    (part_rel_handle[0*LANES*HANDLE_BITS +: LANES*HANDLE_BITS]),
    .rel_ready     (part_rel_ready[0*LANES +: LANES]),
    .pfc_xoff      (part_pfc_xoff[0*LOCAL_PORTS*8 +: LOCAL_PORTS*8]),
    .pool_count    (part_pool_count[0*GROUPS*POOL_PORT_BITS +: GROUPS*POOL_PORT_BITS]),
    .pool_free     (pool_free),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_err   (cfg_rsp_err[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0*32 +: 32]),
    .cfg_rsp_tag   (cfg_rsp_tag[0*CFG_TAG_BITS +: CFG_TAG_BITS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  anther_partition u_part_ne (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .ing_valid     (part_ing_valid[1*LANES +: LANES]),
    .ing_desc      (part_ing_desc[1*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .ing_ready     (part_ing_ready[1*LANES +: LANES]),
    .enq_valid     (part_enq_valid[1*LANES +: LANES]),
    .enq_admit     (part_enq_admit[1*LANES +: LANES]),
    .enq_priority  (part_enq_priority[1*LANES*3 +: LANES*3]),
    .enq_desc      (part_enq_desc[1*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .rel_valid     (part_rel_valid[1*LANES +: LANES]),
    .rel_handle    (part_rel_handle[1*LANES*HANDLE_BITS +: LANES*HANDLE_BITS]),
    .rel_ready     (part_rel_ready[1*LANES +: LANES]),
    .pfc_xoff      (part_pfc_xoff[1*LOCAL_PORTS*8 +: LOCAL_PORTS*8]),
    .pool_count    (part_pool_count[1*GROUPS*POOL_PORT_BITS +: GROUPS*POOL_PORT_BITS]),
    .pool_free     (pool_free),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_err   (cfg_rsp_err[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1*32 +: 32]),
    .cfg_rsp_tag   (cfg_rsp_tag[1*CFG_TAG_BITS +: CFG_TAG_BITS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  anther_partition u_part_sw (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .ing_valid     (part_ing_valid[2*LANES +: LANES]),
    .ing_desc      (part_ing_desc[2*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .ing_ready     (part_ing_ready[2*LANES +: LANES]),
    .enq_valid     (part_enq_valid[2*LANES +: LANES]),
    .enq_admit     (part_enq_admit[2*LANES +: LANES]),
    .enq_priority  (part_enq_priority[2*LANES*3 +: LANES*3]),
    .enq_desc      (part_enq_desc[2*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .rel_valid     (part_rel_valid[2*LANES +: LANES]),
    .rel_handle    (part_rel_handle[2*LANES*HANDLE_BITS +: LANES*HANDLE_BITS]),
    .rel_ready     (part_rel_ready[2*LANES +: LANES]),
    .pfc_xoff      (part_pfc_xoff[2*LOCAL_PORTS*8 +: LOCAL_PORTS*8]),
    .pool_count    (part_pool_count[2*GROUPS*POOL_PORT_BITS +: GROUPS*POOL_PORT_BITS]),
    .pool_free     (pool_free),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_err   (cfg_rsp_err[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[2*32 +: 32]),
    .cfg_rsp_tag   (cfg_rsp_tag[2*CFG_TAG_BITS +: CFG_TAG_BITS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  anther_partition u_part_se (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .ing_valid     (part_ing_valid[3*LANES +: LANES]),
    .ing_desc      (part_ing_desc[3*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .ing_ready     (part_ing_ready[3*LANES +: LANES]),
    .enq_valid     (part_enq_valid[3*LANES +: LANES]),
    .enq_admit     (part_enq_admit[3*LANES +: LANES]),
    .enq_priority  (part_enq_priority[3*LANES*3 +: LANES*3]),
    .enq_desc      (part_enq_desc[3*LANES*DESC_BITS +: LANES*DESC_BITS]),
    .rel_valid     (part_rel_valid[3*LANES +: LANES]),
    .rel_handle    (part_rel_handle[3*LANES*HANDLE_BITS +: LANES*HANDLE_BITS]),
    .rel_ready     (part_rel_ready[3*LANES +: LANES]),
    .pfc_xoff      (part_pfc_xoff[3*LOCAL_PORTS*8 +: LOCAL_PORTS*8]),
    .pool_count    (part_pool_count[3*GROUPS*POOL_PORT_BITS +: GROUPS*POOL_PORT_BITS]),
    .pool_free     (pool_free),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_err   (cfg_rsp_err[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[3*32 +: 32]),
    .cfg_rsp_tag   (cfg_rsp_tag[3*CFG_TAG_BITS +: CFG_TAG_BITS]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Top chains are stitched by the flow.
  assign scan_out[TOP_CHAINS-1:PARTITIONS*PART_CHAINS] = '0;

endmodule
