// ============================================================================
// anther_part_regs.sv
// Partition register bus and registers
// ============================================================================

module anther_part_regs
  import anther_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // Register bus
  input  logic                                     cfg_req_valid,
  input  logic                                     cfg_req_write,
  input  logic [CFG_ADDR_BITS-1:0]                 cfg_req_addr,
  input  logic [31:0]                              cfg_req_wdata,
  input  logic [CFG_TAG_BITS-1:0]                  cfg_req_tag,
  output logic                                     cfg_rsp_valid,
  output logic                                     cfg_rsp_err,
  output logic [31:0]                              cfg_rsp_rdata,
  output logic [CFG_TAG_BITS-1:0]                  cfg_rsp_tag,

  // Configuration
  output logic                                     enable,
  output logic [GROUPS*COUNT_BITS-1:0]             cfg_min,
  output logic [GROUPS*COUNT_BITS-1:0]             cfg_headroom,
  output logic [GROUPS*COUNT_BITS-1:0]             cfg_xon_offset,
  output logic [GROUPS*3-1:0]                      cfg_alpha,

  // Rule commands
  output logic [LANES-1:0]                         rule_start,
  output logic                                     rule_write,
  output logic [7:0]                               rule_word,
  output logic [127:0]                             rule_data,
  input  logic [LANES-1:0]                         rule_done,
  input  logic [LANES*128-1:0]                     rule_read_data,

  // Status and counts
  input  logic [LANES-1:0]                         clear_done,
  input  logic [LANES-1:0]                         drop,
  input  logic [LANES-1:0]                         release_valid,
  input  logic [LANES*8-1:0]                       release_length,
  input  logic [3:0]                               error_pulse,
  input  logic [LOCAL_PORTS*8-1:0]                 pfc_xoff,
  input  logic [LOCAL_PORTS*GROUPS*COUNT_BITS-1:0] pg_count,
  input  logic [GROUPS*COUNT_BITS-1:0]             pool_count,
  input  logic [GROUPS*LIMIT_BITS-1:0]             limit
);

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam int ADDR_CTRL       = 'h000;
  localparam int ADDR_STATUS     = 'h001;
  localparam int ADDR_ERROR      = 'h002;
  localparam int ADDR_REL_EMPTY  = 'h003;
  localparam int ADDR_DROP_COUNT = 'h004;
  localparam int ADDR_PFC_STATE  = 'h008;
  localparam int ADDR_THRESHOLD  = 'h010;
  localparam int ADDR_RULE_INDEX = 'h040;
  localparam int ADDR_RULE_CMD   = 'h041;
  localparam int ADDR_RULE_DATA  = 'h044;
  localparam int ADDR_PG_COUNT   = 'h080;
  localparam int ADDR_POOL_COUNT = 'h0C0;
  localparam int ADDR_LIMIT      = 'h0C8;

  localparam int RULE_WORDS      = 4;
  localparam int REL_EMPTY_BITS  = 16;

  localparam logic [31:0] RULE_CMD_READ  = 32'd1;
  localparam logic [31:0] RULE_CMD_WRITE = 32'd2;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic                     request_valid;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_address;
  logic [31:0]              request_data;
  logic [CFG_TAG_BITS-1:0]  request_tag;
  logic                     request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  // The fields hold until the next request, so writes and the response tag
  // use them directly.
  anther_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cfg_req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data    <= cfg_req_wdata;
    request_tag     <= cfg_req_tag;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                    hit_ctrl;
  logic                    hit_status;
  logic                    hit_error;
  logic                    hit_rel_empty;
  logic [LANES-1:0]        hit_drop_count;
  logic [LANES-1:0]        hit_pfc_state;
  logic [GROUPS-1:0]       hit_min;
  logic [GROUPS-1:0]       hit_headroom;
  logic [GROUPS-1:0]       hit_xon_offset;
  logic [GROUPS-1:0]       hit_alpha;
  logic                    hit_rule_index;
  logic                    hit_rule_cmd;
  logic [RULE_WORDS-1:0]   hit_rule_data;
  logic [LOCAL_PORTS-1:0]  hit_pg_port;
  logic [GROUPS-1:0]       hit_pg_group;
  logic                    hit_pg_window;
  logic [GROUPS-1:0]       hit_pool_count;
  logic [GROUPS-1:0]       hit_limit;
  logic                    hit_any;

  assign hit_ctrl       = request_address == CFG_ADDR_BITS'(ADDR_CTRL);
  assign hit_status     = request_address == CFG_ADDR_BITS'(ADDR_STATUS);
  assign hit_error      = request_address == CFG_ADDR_BITS'(ADDR_ERROR);
  assign hit_rel_empty  = request_address == CFG_ADDR_BITS'(ADDR_REL_EMPTY);
  assign hit_rule_index = request_address == CFG_ADDR_BITS'(ADDR_RULE_INDEX);
  assign hit_rule_cmd   = request_address == CFG_ADDR_BITS'(ADDR_RULE_CMD);

  for (genvar l = 0; l < LANES; l++) begin : g_lane_hit
    assign hit_drop_count[l] = request_address == CFG_ADDR_BITS'(ADDR_DROP_COUNT + l);
    assign hit_pfc_state[l]  = request_address == CFG_ADDR_BITS'(ADDR_PFC_STATE + l);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_hit
    assign hit_min[g]        = request_address == CFG_ADDR_BITS'(ADDR_THRESHOLD + 4 * g);
    assign hit_headroom[g]   = request_address == CFG_ADDR_BITS'(ADDR_THRESHOLD + 4 * g + 1);
    assign hit_xon_offset[g] = request_address == CFG_ADDR_BITS'(ADDR_THRESHOLD + 4 * g + 2);
    assign hit_alpha[g]      = request_address == CFG_ADDR_BITS'(ADDR_THRESHOLD + 4 * g + 3);
    assign hit_pool_count[g] = request_address == CFG_ADDR_BITS'(ADDR_POOL_COUNT + g);
    assign hit_limit[g]      = request_address == CFG_ADDR_BITS'(ADDR_LIMIT + g);
    assign hit_pg_group[g]   = request_address[2:0] == 3'(g);
  end

  for (genvar k = 0; k < RULE_WORDS; k++) begin : g_rule_hit
    assign hit_rule_data[k] = request_address == CFG_ADDR_BITS'(ADDR_RULE_DATA + k);
  end

  // PG_COUNT word address is {2'b10, port, group}
  assign hit_pg_window = request_address[CFG_ADDR_BITS-1:6] == (CFG_ADDR_BITS - 6)'(ADDR_PG_COUNT >> 6);

  for (genvar p = 0; p < LOCAL_PORTS; p++) begin : g_port_hit
    assign hit_pg_port[p] = hit_pg_window & (request_address[5:3] == 3'(p));
  end

  assign hit_any = hit_ctrl | hit_status | hit_error | hit_rel_empty
                 | (|hit_drop_count) | (|hit_pfc_state)
                 | (|hit_min) | (|hit_headroom) | (|hit_xon_offset) | (|hit_alpha)
                 | hit_rule_index | hit_rule_cmd | (|hit_rule_data)
                 | (hit_pg_window & (|hit_pg_group))
                 | (|hit_pool_count) | (|hit_limit);

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic                  request_read;
  logic                  request_store;
  logic                  rule_command;
  logic                  write_ctrl;
  logic                  write_error;
  logic                  write_rel_empty;
  logic [LANES-1:0]      write_drop_count;
  logic [GROUPS-1:0]     write_min;
  logic [GROUPS-1:0]     write_headroom;
  logic [GROUPS-1:0]     write_xon_offset;
  logic [GROUPS-1:0]     write_alpha;
  logic                  write_rule_index;
  logic [RULE_WORDS-1:0] write_rule_data;
  logic                  respond;
  logic                  respond_error;
  logic [8:0]            rule_index;

  assign request_read  = request_valid & ~request_write;
  assign request_store = request_valid & request_write;
  assign rule_command  = request_store & hit_rule_cmd
                       & ((request_data == RULE_CMD_READ) | (request_data == RULE_CMD_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ctrl       <= 1'b0;
      write_error      <= 1'b0;
      write_rel_empty  <= 1'b0;
      write_drop_count <= '0;
      write_min        <= '0;
      write_headroom   <= '0;
      write_xon_offset <= '0;
      write_alpha      <= '0;
      write_rule_index <= 1'b0;
      write_rule_data  <= '0;
      rule_start       <= '0;
      respond          <= 1'b0;
      respond_error    <= 1'b0;
    end else begin
      write_ctrl       <= request_store & hit_ctrl;
      write_error      <= request_store & hit_error;
      write_rel_empty  <= request_store & hit_rel_empty;
      write_drop_count <= {LANES{request_store}} & hit_drop_count;
      write_min        <= {GROUPS{request_store}} & hit_min;
      write_headroom   <= {GROUPS{request_store}} & hit_headroom;
      write_xon_offset <= {GROUPS{request_store}} & hit_xon_offset;
      write_alpha      <= {GROUPS{request_store}} & hit_alpha;
      write_rule_index <= request_store & hit_rule_index;
      write_rule_data  <= {RULE_WORDS{request_store}} & hit_rule_data;
      for (int l = 0; l < LANES; l++) begin
        rule_start[l] <= rule_command & (rule_index[8] == 1'(l));
      end
      respond          <= request_valid & ~rule_command;
      respond_error    <= ~hit_any;
    end
  end

  // Command type holds for the whole SRAM access
  always_ff @(posedge clk) begin
    if (rule_command) begin
      rule_write <= request_data == RULE_CMD_WRITE;
    end
  end

  // ==========================================================================
  // Control and thresholds
  // ==========================================================================

  logic reset_active;

  // Gated banks also open during reset so that the synchronous reset lands
  assign reset_active = ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= request_data[0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_threshold
    logic min_clk;
    logic headroom_clk;
    logic xon_offset_clk;

    anther_clock_gate u_min_gate (
      .clk       (clk),
      .enable    (write_min[g] | reset_active),
      .scan_en   (scan_en),
      .gated_clk (min_clk)
    );

    anther_clock_gate u_headroom_gate (
      .clk       (clk),
      .enable    (write_headroom[g] | reset_active),
      .scan_en   (scan_en),
      .gated_clk (headroom_clk)
    );

    anther_clock_gate u_xon_offset_gate (
      .clk       (clk),
      .enable    (write_xon_offset[g] | reset_active),
      .scan_en   (scan_en),
      .gated_clk (xon_offset_clk)
    );

    logic [COUNT_BITS-1:0] min_value;
    logic [COUNT_BITS-1:0] headroom_value;
    logic [COUNT_BITS-1:0] xon_offset_value;
    logic [2:0]            alpha_value;

    always_ff @(posedge min_clk) begin
      if (!rst_n) begin
        min_value <= '0;
      end else begin
        min_value <= request_data[COUNT_BITS-1:0];
      end
    end

    always_ff @(posedge headroom_clk) begin
      if (!rst_n) begin
        headroom_value <= '0;
      end else begin
        headroom_value <= request_data[COUNT_BITS-1:0];
      end
    end

    always_ff @(posedge xon_offset_clk) begin
      if (!rst_n) begin
        xon_offset_value <= '0;
      end else begin
        xon_offset_value <= request_data[COUNT_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alpha_value <= '0;
      end else if (write_alpha[g]) begin
        alpha_value <= request_data[2:0];
      end
    end

    assign cfg_min[g*COUNT_BITS +: COUNT_BITS]        = min_value;
    assign cfg_headroom[g*COUNT_BITS +: COUNT_BITS]   = headroom_value;
    assign cfg_xon_offset[g*COUNT_BITS +: COUNT_BITS] = xon_offset_value;
    assign cfg_alpha[g*3 +: 3]                        = alpha_value;
  end

  // ==========================================================================
  // Rule index and staging registers
  // ==========================================================================

  logic       rule_index_clk;
  logic       rule_capture;
  logic [127:0] rule_read_word;

  anther_clock_gate u_rule_index_gate (
    .clk       (clk),
    .enable    (write_rule_index | reset_active),
    .scan_en   (scan_en),
    .gated_clk (rule_index_clk)
  );

  always_ff @(posedge rule_index_clk) begin
    if (!rst_n) begin
      rule_index <= '0;
    end else begin
      rule_index <= request_data[8:0];
    end
  end

  assign rule_word = rule_index[7:0];

  // Only one command is outstanding, so the lane that finishes owns the word
  assign rule_capture   = (|rule_done) & ~rule_write;
  assign rule_read_word = rule_done[1] ? rule_read_data[255:128] : rule_read_data[127:0];

  for (genvar k = 0; k < RULE_WORDS; k++) begin : g_rule_data
    logic        data_clk;
    logic [31:0] data_value;

    anther_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_rule_data[k] | rule_capture | reset_active),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data_value <= '0;
      end else if (rule_capture) begin
        data_value <= rule_read_word[32*k +: 32];
      end else begin
        data_value <= request_data;
      end
    end

    assign rule_data[32*k +: 32] = data_value;
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic [3:0]                error_flags;
  logic [REL_EMPTY_BITS-1:0] rel_empty_count [LANES];
  logic [31:0]               drop_count      [LANES];

  // A new error pulse wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_pulse | (error_flags & ~({4{write_error}} & request_data[3:0]));
    end
  end

  // An event in the clearing cycle is counted after the clear
  for (genvar l = 0; l < LANES; l++) begin : g_lane_count
    logic empty_release;

    assign empty_release = release_valid[l] & (release_length[8*l +: 8] == 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rel_empty_count[l] <= '0;
      end else if (write_rel_empty) begin
        rel_empty_count[l] <= REL_EMPTY_BITS'(empty_release);
      end else if (empty_release & ~(&rel_empty_count[l])) begin
        rel_empty_count[l] <= rel_empty_count[l] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count[l] <= '0;
      end else if (write_drop_count[l]) begin
        drop_count[l] <= 32'(drop[l]);
      end else if (drop[l] & ~(&drop_count[l])) begin
        drop_count[l] <= drop_count[l] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // One-hot AND-OR selects; an unmapped address selects nothing and reads 0
  logic [31:0]                control_read;
  logic [COUNT_BITS-1:0]      count_read;
  logic [LIMIT_BITS-1:0]      limit_read;
  logic [31:0]                lane_read;
  logic [COUNT_BITS-1:0]      threshold_read;
  logic [2:0]                 alpha_read;
  logic [31:0]                rule_data_read;

  always_comb begin
    lane_read = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_read = lane_read
                | ({32{hit_drop_count[l]}} & drop_count[l])
                | ({32{hit_pfc_state[l]}} & pfc_xoff[32*l +: 32]);
    end
  end

  always_comb begin
    threshold_read = '0;
    alpha_read     = '0;
    for (int g = 0; g < GROUPS; g++) begin
      threshold_read = threshold_read
                     | ({COUNT_BITS{hit_min[g]}} & cfg_min[g*COUNT_BITS +: COUNT_BITS])
                     | ({COUNT_BITS{hit_headroom[g]}} & cfg_headroom[g*COUNT_BITS +: COUNT_BITS])
                     | ({COUNT_BITS{hit_xon_offset[g]}} & cfg_xon_offset[g*COUNT_BITS +: COUNT_BITS]);
      alpha_read     = alpha_read | ({3{hit_alpha[g]}} & cfg_alpha[g*3 +: 3]);
    end
  end

  always_comb begin
    rule_data_read = '0;
    for (int k = 0; k < RULE_WORDS; k++) begin
      rule_data_read = rule_data_read | ({32{hit_rule_data[k]}} & rule_data[32*k +: 32]);
    end
  end

  assign control_read = lane_read
                      | rule_data_read
                      | 32'(threshold_read)
                      | 32'(alpha_read)
                      | ({32{hit_rel_empty}} & {rel_empty_count[1], rel_empty_count[0]})
                      | ({32{hit_rule_index}} & 32'(rule_index))
                      | ({32{hit_error}} & 32'(error_flags))
                      | 32'(hit_ctrl & enable)
                      | 32'(hit_status & (&clear_done));

  always_comb begin
    count_read = '0;
    for (int p = 0; p < LOCAL_PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        count_read = count_read
                   | ({COUNT_BITS{hit_pg_port[p] & hit_pg_group[g]}}
                      & pg_count[(p*GROUPS + g)*COUNT_BITS +: COUNT_BITS]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      count_read = count_read
                 | ({COUNT_BITS{hit_pool_count[g]}} & pool_count[g*COUNT_BITS +: COUNT_BITS]);
    end
  end

  // LIMIT comes combinationally from the free-space arithmetic, so it gets
  // a short select of its own ahead of the holding register.
  always_comb begin
    limit_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      limit_read = limit_read | ({LIMIT_BITS{hit_limit[g]}} & limit[g*LIMIT_BITS +: LIMIT_BITS]);
    end
  end

  // Read holding register, loaded once for each request. Only the selected
  // source is nonzero, so the response ORs the three parts.
  logic                       read_clk;
  logic [31:0]                control_value;
  logic [COUNT_BITS-1:0]      count_value;
  logic [LIMIT_BITS-1:0]      limit_value;
  logic                       select_read;

  anther_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    control_value  <= control_read;
    count_value    <= count_read;
    limit_value    <= limit_read;
    select_read    <= request_read;
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic response;
  logic response_clk;

  assign response = respond | (|rule_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_err   <= 1'b0;
    end else begin
      cfg_rsp_valid <= response;
      cfg_rsp_err   <= respond & respond_error;
    end
  end

  anther_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rsp_tag   <= request_tag;
    cfg_rsp_rdata <= {32{respond & select_read}} & (control_value | 32'(count_value) | 32'(limit_value));
  end

endmodule
