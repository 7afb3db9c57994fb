// ============================================================================
// anther_axi_slave.sv
// AXI4-Lite slave on the register clock
// ============================================================================

module anther_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Request to the bridge, held until acknowledged
  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_strobe_full,

  // Acknowledge from the bridge, held until the next request
  input  logic        ack_toggle,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  logic write_ready_q;
  logic read_ready_q;
  logic outstanding_q;
  logic response_err_q;
  logic idle;
  logic write_both;
  logic write_take;
  logic read_take;
  logic take;
  logic response;

  assign idle       = ~(write_ready_q | read_ready_q | outstanding_q | s_axi_bvalid | s_axi_rvalid);
  assign write_both = s_axi_awvalid & s_axi_wvalid;
  assign write_take = write_ready_q & write_both;
  assign read_take  = read_ready_q & s_axi_arvalid;
  assign take       = write_take | read_take;
  assign response   = outstanding_q & (req_toggle == ack_toggle);

  // The handshake state takes the reset at the edge at which the pin is low
  // as well as from the entry register, so that no ready or valid output is
  // high after an edge at which the reset is sampled, and no response of an
  // access abandoned by the reset is ever shown.
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n & rst_pin_n;

  // A write waiting with both channels wins over a waiting read.
  always_ff @(posedge axi_clk) begin
    if (!handshake_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      outstanding_q <= 1'b0;
      req_toggle    <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      write_ready_q <= idle & write_both;
      read_ready_q  <= idle & ~write_both & s_axi_arvalid;

      if (take) begin
        outstanding_q <= 1'b1;
        req_toggle    <= ~req_toggle;
      end else if (response) begin
        outstanding_q <= 1'b0;
      end

      if (response & req_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (response & ~req_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Request and response data
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (take) begin
      req_write       <= write_take;
      req_addr        <= write_take ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      req_wdata       <= s_axi_wdata;
      req_strobe_full <= &s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!handshake_rst_n) begin
      response_err_q <= 1'b0;
    end else if (response) begin
      response_err_q <= ack_err;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (response) begin
      s_axi_rdata <= ack_rdata;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready  = write_ready_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_bresp   = {response_err_q, 1'b0};
  assign s_axi_rresp   = {response_err_q, 1'b0};

endmodule
