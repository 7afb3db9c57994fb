// ============================================================================
// anther_reg_bridge.sv
// Register bus bridge to partitions and spine
// ============================================================================

module anther_reg_bridge
  import anther_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic                                axi_rst_n,

  // Request from the AXI4-Lite slave
  input  logic                                req_toggle,
  input  logic                                req_write,
  input  logic [13:0]                         req_addr,
  input  logic [31:0]                         req_wdata,
  input  logic                                req_strobe_full,

  // Acknowledge to the AXI4-Lite slave
  output logic                                ack_toggle,
  output logic                                ack_err,
  output logic [31:0]                         ack_rdata,

  // Partition register bus
  output logic [PARTITIONS-1:0]               cfg_req_valid,
  output logic                                cfg_req_write,
  output logic [CFG_ADDR_BITS-1:0]            cfg_req_addr,
  output logic [31:0]                         cfg_req_wdata,
  output logic [CFG_TAG_BITS-1:0]             cfg_req_tag,
  input  logic [PARTITIONS-1:0]               cfg_rsp_valid,
  input  logic [PARTITIONS-1:0]               cfg_rsp_err,
  input  logic [PARTITIONS*32-1:0]            cfg_rsp_rdata,
  input  logic [PARTITIONS*CFG_TAG_BITS-1:0]  cfg_rsp_tag,

  // Spine registers
  output logic                                spine_req_valid,
  input  logic                                spine_rsp_err,
  input  logic [31:0]                         spine_rsp_rdata
);

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic                    in_reset;
  logic                    issued_part_q;
  logic                    pending;
  logic                    new_request;
  logic                    window_spine;
  logic                    window_part;
  logic [1:0]              target;
  logic                    local_err;
  logic                    issue_spine;
  logic                    issue_part;
  logic                    bus_busy_q;
  logic [1:0]              bus_part_q;
  logic [CFG_TAG_BITS-1:0] bus_tag_q;

  // The slave holds the request until the acknowledge toggles back, so the
  // request is a level here whatever the phase of the register clock.
  assign in_reset     = ~core_rst_n;
  assign pending      = (req_toggle ^ ack_toggle) & axi_rst_n;
  assign new_request  = pending & ~issued_part_q & ~spine_req_valid;
  assign window_spine = req_addr[13:10] == 4'b0000;
  assign window_part  = req_addr[13:12] == 2'b10;
  assign target       = req_addr[11:10];
  assign local_err    = in_reset | (req_write & ~req_strobe_full) | ~(window_spine | window_part);
  assign issue_spine  = new_request & ~local_err & window_spine;
  assign issue_part   = new_request & ~local_err & window_part & ~bus_busy_q;

  // ==========================================================================
  // Partition response
  // ==========================================================================

  logic                    response_valid;
  logic                    response_err;
  logic [31:0]             response_rdata;
  logic [CFG_TAG_BITS-1:0] response_tag;
  logic                    response_hit;

  assign response_valid = cfg_rsp_valid[bus_part_q];
  assign response_err   = cfg_rsp_err[bus_part_q];
  assign response_rdata = cfg_rsp_rdata[bus_part_q*32 +: 32];
  assign response_tag   = cfg_rsp_tag[bus_part_q*CFG_TAG_BITS +: CFG_TAG_BITS];
  assign response_hit   = bus_busy_q & response_valid & (response_tag == bus_tag_q);

  // ==========================================================================
  // Register bus
  // ==========================================================================

  // An abandoned access still occupies the bus until its response returns,
  // because a partition takes only one request at a time.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bus_busy_q <= 1'b0;
      bus_tag_q  <= '0;
    end else if (issue_part) begin
      bus_busy_q <= 1'b1;
      bus_tag_q  <= bus_tag_q + 1'b1;
    end else if (response_hit) begin
      bus_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_part) begin
      bus_part_q <= target;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      cfg_req_valid[p] <= issue_part & (target == 2'(p));
    end
    spine_req_valid <= issue_spine;
    cfg_req_write   <= req_write;
    cfg_req_addr    <= req_addr[CFG_ADDR_BITS-1:0];
    cfg_req_wdata   <= req_wdata;
  end

  assign cfg_req_tag = bus_tag_q;

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  logic ack_local;
  logic ack_abort;
  logic ack_spine;
  logic ack_part;
  logic ack;

  assign ack_local = new_request & local_err;
  assign ack_abort = (issued_part_q | spine_req_valid) & in_reset;
  assign ack_spine = spine_req_valid & ~in_reset;
  assign ack_part  = issued_part_q & response_hit & ~in_reset;
  assign ack       = ack_local | ack_abort | ack_spine | ack_part;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      issued_part_q <= 1'b0;
      ack_toggle    <= 1'b0;
    end else begin
      if (issue_part) begin
        issued_part_q <= 1'b1;
      end else if (ack) begin
        issued_part_q <= 1'b0;
      end

      if (ack) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack) begin
      ack_err <= ack_local | ack_abort | (ack_spine & spine_rsp_err) | (ack_part & response_err);
      if (ack_spine) begin
        ack_rdata <= spine_rsp_rdata;
      end else if (ack_part) begin
        ack_rdata <= response_rdata;
      end else begin
        ack_rdata <= '0;
      end
    end
  end

endmodule
