// ============================================================================
// anther_tb.sv
// Self-checking top-level testbench of the block
// ============================================================================

module anther_tb;

  import anther_model_pkg::*;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int PART_WINDOW   = 'h8000;
  localparam int REG_ID        = 'h000;
  localparam int REG_OVERCOMMIT= 'h008;
  localparam int REG_POOL_SIZE = 'h010;
  localparam int REG_TOTAL     = 'h040;
  localparam int REG_FREE      = 'h060;
  localparam int REG_PEAK      = 'h080;
  localparam int REG_CTRL      = 'h000;
  localparam int REG_STATUS    = 'h004;
  localparam int REG_ERROR     = 'h008;
  localparam int REG_REL_EMPTY = 'h00C;
  localparam int REG_DROP      = 'h010;
  localparam int REG_PFC_STATE = 'h020;
  localparam int REG_MIN       = 'h040;
  localparam int REG_HEADROOM  = 'h044;
  localparam int REG_XON       = 'h048;
  localparam int REG_ALPHA     = 'h04C;
  localparam int REG_RULE_INDEX= 'h100;
  localparam int REG_RULE_CMD  = 'h104;
  localparam int REG_RULE_DATA = 'h110;
  localparam int REG_PG_COUNT  = 'h200;
  localparam int REG_POOL_COUNT= 'h300;
  localparam int REG_LIMIT     = 'h320;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LATENCY       = 7;
  localparam int CLEAR_CYCLES  = 128;
  localparam int OVERSHOOT     = 8 * 6 * 255;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================
  logic          clk;
  logic          axi_clk;
  logic          rst_n;
  logic          axi_rst_n;

  logic [7:0]    ing_valid;
  logic [511:0]  ing_desc;
  logic [7:0]    ing_ready;
  logic [255:0]  pfc_xoff;
  logic [7:0]    enq_valid;
  logic [7:0]    enq_admit;
  logic [23:0]   enq_priority;
  logic [511:0]  enq_desc;
  logic [7:0]    rel_valid;
  logic [87:0]   rel_handle;
  logic [7:0]    rel_ready;

  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;

  anther_mmu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ing_valid     (ing_valid),
    .ing_desc      (ing_desc),
    .ing_ready     (ing_ready),
    .pfc_xoff      (pfc_xoff),
    .enq_valid     (enq_valid),
    .enq_admit     (enq_admit),
    .enq_priority  (enq_priority),
    .enq_desc      (enq_desc),
    .rel_valid     (rel_valid),
    .rel_handle    (rel_handle),
    .rel_ready     (rel_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    logic [63:0] desc;
    longint      arrival;
  } pending_t;

  typedef struct {
    logic [63:0] desc;
    bit          admitted;
    longint      eligible;
    bit          old;
  } held_t;

  typedef struct {
    logic [10:0] handle;
    bit          free_after;
  } forced_t;

  anther_model   model;
  longint        cycle;
  int            failures;
  int            failures_before;
  int            seed;
  string         test_name;
  longint        watchdog_cycles;
  bit            monitor_on;
  logic [255:0]  pfc_previous;

  // Core reset edges: e is the first edge with rst_n low, f the first high
  longint        reset_low_edge;
  longint        reset_high_edge;
  bit            enable_issued   [PARTS];
  bit            clear_seen      [LANES];

  // Ingress offers and traffic shape
  bit            offer_valid     [LANES];
  logic [63:0]   offer_desc      [LANES];
  bit            offer_scripted  [LANES];
  bit            lane_active     [LANES];
  int            lane_rate       [LANES];
  logic [3:0]    lane_ports      [LANES];
  logic [7:0]    lane_tags       [LANES];
  int            length_min      [LANES];
  int            length_max      [LANES];
  bit            random_upper_ingress;
  int            lane_words      [LANES][4][$];
  int            word_blocked    [LANES][WORDS];
  logic [63:0]   script          [LANES][$];
  int            free_handles    [LANES][$];
  pending_t      pending         [LANES][$];
  int            latency_slack   [LANES];

  // Queue manager
  held_t         held            [LANES][$];
  forced_t       forced          [LANES][$];
  bit            qm_active       [LANES];
  int            qm_rate         [LANES];
  int            qm_backlog      [LANES];
  bit            qm_oldest_first [LANES];
  bit            release_offer_valid  [LANES];
  logic [10:0]   release_offer_handle [LANES];
  bit            release_offer_free   [LANES];
  bit            release_offer_old    [LANES];
  bit            handle_used          [LANES][HANDLES];
  bit            release_log_valid    [32][LANES];
  logic [10:0]   release_log_handle   [32][LANES];
  int            releases_after_enqueue;

  // Readiness and rule-command accounting
  bit            expect_ing_ready [LANES];
  bit            expect_rel_ready [LANES];
  bit            ready_drops_allowed;
  longint        ready_low        [LANES];
  int            rule_commands    [LANES];

  // Masks for PFC and configuration windows
  longint        pfc_mask_until   [PARTS];
  int            pfc_mask_open    [PARTS];
  longint        config_from      [PARTS];
  longint        config_until     [PARTS];
  int            config_open      [PARTS];

  // Decisions taken from the design while a write in traffic switches
  int            follow_open      [PARTS];
  longint        follow_until     [PARTS];

  // Senders that obey PFC, and a queue manager that reuses handles
  int            lane_pause_bit   [LANES];
  bit            reuse_handles    [LANES];

  // Throughput window
  longint        window_first;
  longint        window_last;
  longint        window_desc      [PARTS];
  longint        window_rel       [PARTS];

  // Scenario records
  longint        first_pfc_edge   [PARTS][PORTS][G];
  longint        first_drop_edge  [PARTS][PORTS][G];
  int            rise_decisions   [LANES];
  int            fall_decisions   [LANES];
  int            priority_checks;
  int            ambiguous_lookups;
  int            bounce_demotions;
  int            lossy_bounces;

  // Rule words whose bounce flags change in traffic
  bit            bounce_changes;
  int            resolved_old;
  int            resolved_new;
  bit            read_new_seen    [LANES][WORDS];

  // Loop bounds inside tasks are variables, so that Verilator does not
  // unroll loops around register accesses into thousands of call sites
  int            part_count;
  int            group_count;
  int            port_count;
  int            lane_count;
  int            word_parts;
  int            entry_count;
  int            word_count;
  int            handle_count;
  int            lossless_count;
  int            pulse_count;

  // AXI master
  bit            axi_lock;
  bit            axi_abandon;
  bit            axi_immediate;

  // ==========================================================================
  // Failure report
  // ==========================================================================
  // At most 60 failures are printed for each test of a run
  function automatic void fail(string message);
    failures++;
    if (failures - failures_before <= 60)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  // axi_clk toggles on every rising edge of clk, so its rising edges are
  // aligned with every other rising edge of clk.
  real half_period;

  initial begin
    real period;
    half_period = 0.5;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(half_period);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk     = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(negedge clk) begin
    if (monitor_on && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Small helpers
  // ==========================================================================
  function automatic int spine(int offset);
    return offset;
  endfunction

  function automatic int part(int p, int offset);
    return PART_WINDOW + 'h1000 * p + offset;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int ingress_of(int lane, int port);
    if (random_upper_ingress)
      return {3'($urandom), 2'(port)};
    return 4 * lane + port;
  endfunction

  function automatic logic [63:0] make_desc(int handle, int length, int tag, int egress, int ingress, logic [29:0] metadata);
    logic [63:0] desc;
    desc[63:53] = 11'(handle);
    desc[52:45] = 8'(length);
    desc[44:42] = 3'(tag);
    desc[41:35] = 7'(egress);
    desc[34:30] = 5'(ingress);
    desc[29:0]  = metadata;
    return desc;
  endfunction

  // ==========================================================================
  // Monitor: runs after every rising edge E of clk, at the falling edge
  // ==========================================================================
  // The pins seen here hold their values from edge E to E+1. Inputs set here
  // are taken at E+1. Enqueue outputs seen here were decided at E-2, so the
  // model steps edge E-2, and the PFC pins after E-1 show P(E-2).
  always @(negedge clk) begin
    if (monitor_on) begin
      check_reset_pins();
      check_axi_reset_pins();
      score_step();
      check_pfc();
      drive_ingress();
      drive_release();
      pfc_previous = pfc_xoff;
      apply_reset_request();
    end
  end

  // ==========================================================================
  // Scan inputs in the functional mode
  // ==========================================================================
  // scan_en stays low in every test, so the scan inputs must not reach any
  // register. They take a new value from a 20-bit LFSR at every falling edge
  // of clk, so that a netlist whose scan path leaks into the function fails
  // the comparison with the model. The LFSR keeps the bench's random
  // sequence as it was.
  logic [19:0] scan_lfsr = 20'h5a3c1;

  always @(negedge clk) begin
    if (monitor_on && !scan_en) begin
      scan_lfsr = {scan_lfsr[18:0], scan_lfsr[19] ^ scan_lfsr[16]};
      scan_in   = scan_lfsr;
    end
  end

  // --------------------------------------------------------------------------
  // AXI slave outputs while its registered reset acts
  // --------------------------------------------------------------------------
  // The slave's handshake state takes the reset at every axi_clk edge with
  // the pin low and at the next edge, from the entry register, so its ready
  // and valid outputs are low after both.
  bit axi_reset_sampled;
  bit axi_slave_in_reset;

  always @(posedge axi_clk) begin
    axi_slave_in_reset <= !axi_rst_n || !axi_reset_sampled;
    axi_reset_sampled  <= axi_rst_n;
  end

  function automatic void check_axi_reset_pins();
    if (!judged() || axi_clk !== 1'b1 || !axi_slave_in_reset)
      return;
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail($sformatf("AXI slave in reset: awready=%b wready=%b arready=%b bvalid=%b rvalid=%b, all must be low",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  function automatic bit in_reset_window();
    return (reset_low_edge >= 0) && (cycle >= reset_low_edge + 2) && (reset_high_edge < reset_low_edge);
  endfunction

  // ing_ready and rel_ready are low after edge e+1, and a reset of one edge
  // keeps them low after e+2 as well
  function automatic bit in_ready_reset();
    return (reset_low_edge >= 0) && (cycle >= reset_low_edge + 1) &&
           (reset_high_edge < reset_low_edge || cycle <= reset_low_edge + 2);
  endfunction

  // Nothing is judged before the first reset has acted
  function automatic bit judged();
    return cycle >= 4;
  endfunction

  // --------------------------------------------------------------------------
  // Ready and valid rules around the core reset
  // --------------------------------------------------------------------------
  function automatic void check_reset_pins();
    if (!judged())
      return;
    if ($isunknown(ing_ready) || $isunknown(rel_ready) || $isunknown(enq_valid) || $isunknown(pfc_xoff))
      fail($sformatf("unknown control output ing_ready=%b rel_ready=%b enq_valid=%b", ing_ready, rel_ready, enq_valid));
    if (reset_low_edge >= 0 && cycle == reset_low_edge + 1) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        clear_seen[lane]       = 0;
        expect_ing_ready[lane] = 0;
        expect_rel_ready[lane] = 0;
      end
      for (int p = 0; p < part_count; p++)
        enable_issued[p] = 0;
    end
    if (in_reset_window()) begin
      if (ing_ready != 0 || rel_ready != 0 || enq_valid != 0)
        fail($sformatf("core in reset since edge %0d: ing_ready=%b rel_ready=%b enq_valid=%b", reset_low_edge, ing_ready, rel_ready, enq_valid));
      return;
    end
    if (in_ready_reset()) begin
      if (ing_ready != 0 || rel_ready != 0)
        fail($sformatf("rst_n low at edge %0d: after edge %0d ing_ready=%b rel_ready=%b, both must be low", reset_low_edge, cycle,
                       ing_ready, rel_ready));
      return;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (ing_ready[lane] && !enable_issued[lane / 2])
        fail($sformatf("lane %0d ing_ready high before its partition's enable was written", lane));
      if (rel_ready[lane] && !clear_seen[lane]) begin
        if (cycle < reset_high_edge + CLEAR_CYCLES)
          fail($sformatf("lane %0d rel_ready high %0d cycles after the reset ended, before the 128-cycle clear", lane, cycle - reset_high_edge));
        clear_seen[lane] = 1;
        expect_rel_ready[lane] = 1;
      end
      if (expect_rel_ready[lane] && !rel_ready[lane])
        fail($sformatf("lane %0d rel_ready low after the clear", lane));
      if (enable_issued[lane / 2] && ing_ready[lane] && !ready_drops_allowed && clear_seen[lane])
        expect_ing_ready[lane] = 1;
      if (!ing_ready[lane] && clear_seen[lane] && enable_issued[lane / 2] && expect_ing_ready[lane]) begin
        ready_low[lane]++;
        if (!ready_drops_allowed)
          fail($sformatf("lane %0d ing_ready low with no rule-table access", lane));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Enqueue scoreboard and model step
  // --------------------------------------------------------------------------
  function automatic void flush_for_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      while (pending[lane].size() != 0) begin
        pending_t entry;
        entry = pending[lane].pop_front();
        if (entry.arrival <= reset_low_edge - 7)
          fail($sformatf("lane %0d descriptor %h taken at edge %0d never reached the enqueue outputs before the reset", lane, entry.desc, entry.arrival));
        free_handles[lane].push_back(int'(entry.desc[63:53]));
      end
      for (int i = 0; i < held[lane].size(); i++)
        held[lane][i].old = 1;
      if (release_offer_valid[lane])
        release_offer_old[lane] = 1;
    end
    for (int slot = 0; slot < 32; slot++)
      for (int lane = 0; lane < lane_count; lane++)
        release_log_valid[slot][lane] = 0;
  endfunction

  function automatic void score_step();
    longint decision_edge;
    decision_edge = cycle - 2;

    if (reset_low_edge >= 0 && cycle == reset_low_edge + 2) begin
      flush_for_reset();
      model.reset_core();
    end

    for (int lane = 0; lane < lane_count; lane++) begin
      model.decide_valid[lane] = 0;
      if (judged() && enq_valid[lane] === 1'b1) begin
        if (pending[lane].size() == 0) begin
          fail($sformatf("lane %0d enqueue output %h with no descriptor outstanding", lane, enq_desc[64*lane +: 64]));
        end else begin
          pending_t    entry;
          logic [63:0] seen;
          int          delay;
          int          p;
          entry = pending[lane].pop_front();
          seen  = enq_desc[64*lane +: 64];
          delay = int'(cycle - entry.arrival) - LATENCY;
          p     = lane / 2;
          if ({seen[63:45], seen[41:0]} !== {entry.desc[63:45], entry.desc[41:0]})
            fail($sformatf("lane %0d enqueue descriptor %h, expected %h (tag aside)", lane, seen, entry.desc));
          if (delay < 0 || delay > latency_slack[lane])
            fail($sformatf("lane %0d descriptor taken at edge %0d reached the enqueue outputs at edge %0d (latency %0d, expected %0d)",
                           lane, entry.arrival, cycle, cycle - entry.arrival, LATENCY));
          if (follow_open[p] != 0 || decision_edge <= follow_until[p]) begin
            model.follow_valid[lane] = 1;
            model.follow_admit[lane] = enq_admit[lane];
          end else if (config_open[p] != 0 || (decision_edge >= config_from[p] - 2 && decision_edge <= config_until[p])) begin
            fail($sformatf("bench: lane %0d decision at edge %0d during a threshold or pool-size write", lane, decision_edge));
          end
          model.decide_valid[lane]   = 1;
          model.decide_desc[lane]    = entry.desc;
          model.decide_arrival[lane] = entry.arrival;
          model.resolve_valid[lane]  = bounce_changes;
          model.resolve_tag[lane]    = seen[44:42];
        end
      end
      while (pending[lane].size() != 0 && pending[lane][0].arrival + LATENCY + latency_slack[lane] < cycle) begin
        pending_t entry;
        entry = pending[lane].pop_front();
        fail($sformatf("lane %0d descriptor %h taken at edge %0d missing at the enqueue outputs", lane, entry.desc, entry.arrival));
        free_handles[lane].push_back(int'(entry.desc[63:53]));
      end
    end

    for (int lane = 0; lane < lane_count; lane++) begin
      int slot;
      slot = int'((decision_edge - 5) % 32);
      model.release_valid[lane] = 0;
      if (decision_edge - 5 >= 0 && release_log_valid[slot][lane]) begin
        model.release_valid[lane]  = 1;
        model.release_handle[lane] = release_log_handle[slot][lane];
        release_log_valid[slot][lane] = 0;
      end
    end

    model.step(decision_edge);

    for (int lane = 0; lane < lane_count; lane++) begin
      if (judged() && enq_valid[lane] === 1'b1) begin
        logic [63:0] seen;
        logic [2:0]  priority_seen;
        lookup_t     result;
        held_t       item;
        int          p;
        int          lp;
        int          g;
        if (!model.decide_valid_last[lane])
          continue;
        seen          = enq_desc[64*lane +: 64];
        priority_seen = enq_priority[3*lane +: 3];
        result        = model.out_lookup[lane];
        p             = lane / 2;
        lp            = 4 * (lane % 2) + int'(seen[31:30]);
        g             = result.group;
        if (result.bounce_conflict && !bounce_changes)
          fail($sformatf("bench: lane %0d descriptor %h judged on a rule entry whose bounce flag was being rewritten", lane, seen));
        if (result.bounce_conflict && bounce_changes && !result.resolved)
          fail($sformatf("lane %0d descriptor %h: enqueue tag %0d fits neither the old nor the new rule entry", lane, seen, seen[44:42]));
        if (result.bounce_conflict && result.resolved)
          check_read_order(lane, model.decide_desc[lane], result.read_new);
        if (enq_admit[lane] !== model.out_admit[lane])
          fail($sformatf("lane %0d descriptor %h decided at edge %0d: admit=%b, model %b (group %0d count %0d limit %0d pfc %0b ceiling %0d)",
                         lane, seen, decision_edge, enq_admit[lane], model.out_admit[lane], g,
                         model.last_count[lane], model.last_limit[lane], model.last_pfc[lane], model.last_ceiling[lane]));
        if (seen[44:42] !== result.tag)
          fail($sformatf("lane %0d descriptor %h: enqueue tag %0d, model %0d", lane, seen, seen[44:42], result.tag));
        if (priority_seen !== result.priority_value && !(result.ambiguous && priority_seen === result.priority_other))
          fail($sformatf("lane %0d descriptor %h: priority %0d, model %0d", lane, seen, priority_seen, result.priority_value));
        priority_checks++;
        if (result.ambiguous)
          ambiguous_lookups++;
        if (model.decide_desc[lane][44:42] == 3'(L - 1) && result.demoted && model.last_bounce[lane])
          bounce_demotions++;
        if (int'(model.decide_desc[lane][44:42]) >= L && model.last_bounce[lane])
          lossy_bounces++;
        if (!enq_admit[lane] && first_drop_edge[p][lp][g] < 0)
          first_drop_edge[p][lp][g] = decision_edge;
        if (model.last_pfc[lane] && !model.last_held[lane])
          rise_decisions[lane]++;
        if (!model.last_pfc[lane] && model.last_held[lane])
          fall_decisions[lane]++;
        item.desc     = seen;
        item.admitted = enq_admit[lane];
        item.eligible = cycle + 1;
        item.old      = 0;
        held[lane].push_back(item);
      end
    end
  endfunction

  // Once a lookup has read the new word, no later lookup may read the old one
  function automatic void check_read_order(int lane, logic [63:0] desc, bit read_new);
    int word;
    word = {desc[31:30], desc[41:36]};
    if (read_new) begin
      resolved_new++;
      read_new_seen[lane][word] = 1;
    end else begin
      resolved_old++;
      if (read_new_seen[lane][word])
        fail($sformatf("lane %0d descriptor %h read the old rule word %0d after an earlier descriptor read the new one", lane, desc, word));
    end
  endfunction

  // --------------------------------------------------------------------------
  // PFC pins against the model
  // --------------------------------------------------------------------------
  function automatic void check_pfc();
    longint model_edge;
    model_edge = cycle - 2;
    if (!judged() || cycle == reset_low_edge + 2)
      return;
    for (int p = 0; p < part_count; p++) begin
      logic [63:0] expected;
      logic [63:0] seen;
      expected = model.pfc_pins(p);
      seen     = pfc_previous[64*p +: 64];
      if (pfc_mask_open[p] != 0 || model_edge <= pfc_mask_until[p])
        continue;
      for (int lp = 0; lp < port_count; lp++)
        for (int t = 0; t < lossless_count; t++)
          if (seen[8*lp + t] === 1'b1 && first_pfc_edge[p][lp][t] < 0 && model.enable[p])
            first_pfc_edge[p][lp][t] = model_edge;
      if (seen !== expected)
        fail($sformatf("partition %0d pfc_xoff after edge %0d = %h, model %h", p, cycle - 1, seen, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------
  function automatic bit new_offer(int lane, output logic [63:0] desc, output bit scripted);
    int port;
    int tag;
    int word;
    int egress;
    int choices;
    int handle;
    scripted = 0;
    if (free_handles[lane].size() == 0 && reuse_handles[lane] && held[lane].size() != 0) begin
      held_t oldest;
      oldest = held[lane].pop_front();
      free_handles[lane].push_back(int'(oldest.desc[63:53]));
    end
    if (free_handles[lane].size() == 0)
      return 0;
    if (script[lane].size() != 0) begin
      desc        = script[lane].pop_front();
      handle      = free_handles[lane].pop_front();
      desc[63:53] = 11'(handle);
      scripted    = 1;
      handle_used[lane][handle] = 1;
      return 1;
    end
    if (lane_paused(lane))
      return 0;
    if (!lane_active[lane] || int'($urandom % 100) >= lane_rate[lane])
      return 0;
    for (int tries = 0; tries < 16; tries++) begin
      // A sender that obeys PFC offers on every edge from its one port
      if (lane_pause_bit[lane] >= 0)
        port = (lane_pause_bit[lane] / 8) % 4;
      else
        port = int'($urandom % 4);
      if (!lane_ports[lane][port])
        continue;
      choices = lane_words[lane][port].size();
      if (choices == 0)
        continue;
      word = lane_words[lane][port][$urandom % choices];
      if (word_blocked[lane][{port[1:0], word[5:0]}] != 0)
        continue;
      do
        tag = int'($urandom % 8);
      while (!lane_tags[lane][tag]);
      egress = {word[5:0], 1'($urandom)};
      handle = free_handles[lane].pop_front();
      handle_used[lane][handle] = 1;
      desc   = make_desc(handle, random_range(length_min[lane], length_max[lane]), tag, egress,
                         ingress_of(lane, port), 30'($urandom));
      return 1;
    end
    return 0;
  endfunction

  // A sender that obeys PFC offers nothing while its pfc_xoff bit is high
  function automatic bit lane_paused(int lane);
    return lane_pause_bit[lane] >= 0 && pfc_xoff[lane_pause_bit[lane]] === 1'b1;
  endfunction

  function automatic void drive_ingress();
    for (int lane = 0; lane < lane_count; lane++) begin
      bit take;
      if (offer_valid[lane] && !offer_scripted[lane] && (!lane_active[lane] || lane_paused(lane))) begin
        free_handles[lane].push_front(int'(offer_desc[lane][63:53]));
        offer_valid[lane] = 0;
      end
      if (!offer_valid[lane]) begin
        logic [63:0] desc;
        bit          scripted;
        if (new_offer(lane, desc, scripted)) begin
          offer_valid[lane]    = 1;
          offer_desc[lane]     = desc;
          offer_scripted[lane] = scripted;
        end
      end
      ing_valid[lane]           = offer_valid[lane];
      ing_desc[64*lane +: 64]   = offer_valid[lane] ? offer_desc[lane] : 64'h0;
      take = offer_valid[lane] && ing_ready[lane] === 1'b1;
      if (take) begin
        pending_t entry;
        entry.desc    = offer_desc[lane];
        entry.arrival = cycle + 1;
        pending[lane].push_back(entry);
        offer_valid[lane] = 0;
        if (cycle + 1 >= window_first && cycle + 1 <= window_last)
          window_desc[lane / 2]++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Queue manager: returns every handle once, after its enqueue output
  // --------------------------------------------------------------------------
  function automatic void drive_release();
    for (int lane = 0; lane < lane_count; lane++) begin
      bit take;
      if (!release_offer_valid[lane]) begin
        if (forced[lane].size() != 0) begin
          forced_t item;
          item = forced[lane].pop_front();
          release_offer_valid[lane]  = 1;
          release_offer_handle[lane] = item.handle;
          release_offer_free[lane]   = item.free_after;
          release_offer_old[lane]    = 0;
        end else if (held[lane].size() != 0) begin
          int  eligible;
          int  pick;
          bit  old_waiting;
          eligible    = 0;
          old_waiting = held[lane][0].old;
          for (int i = 0; i < held[lane].size(); i++)
            if (held[lane][i].eligible <= cycle + 1)
              eligible++;
          if (eligible != 0 && (old_waiting || (qm_active[lane] && held[lane].size() > qm_backlog[lane] &&
                                int'($urandom % 100) < qm_rate[lane]))) begin
            if (qm_oldest_first[lane] || old_waiting)
              pick = 0;
            else
              pick = int'($urandom % eligible);
            if (held[lane][pick].eligible == cycle + 1)
              releases_after_enqueue++;
            release_offer_valid[lane]  = 1;
            release_offer_handle[lane] = held[lane][pick].desc[63:53];
            release_offer_free[lane]   = 1;
            release_offer_old[lane]    = held[lane][pick].old;
            held[lane].delete(pick);
          end
        end
      end
      rel_valid[lane]              = release_offer_valid[lane];
      rel_handle[11*lane +: 11]    = release_offer_valid[lane] ? release_offer_handle[lane] : 11'h0;
      take = release_offer_valid[lane] && rel_ready[lane] === 1'b1;
      if (take) begin
        int slot;
        slot = int'((cycle + 1) % 32);
        release_log_valid[slot][lane]  = 1;
        release_log_handle[slot][lane] = release_offer_handle[lane];
        if (release_offer_free[lane])
          free_handles[lane].push_back(int'(release_offer_handle[lane]));
        release_offer_valid[lane] = 0;
        release_offer_old[lane]   = 0;
        if (cycle + 1 >= window_first && cycle + 1 <= window_last)
          window_rel[lane / 2]++;
      end
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Every step waits for the falling edge of clk just after a rising edge of
  // axi_clk. Inputs set there are taken at the next axi_clk edge.
  task automatic axi_edge();
    do
      @(negedge clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic axi_acquire();
    while (axi_lock)
      @(negedge clk);
    axi_lock = 1;
  endtask

  // One process drives the pins; each access posts a request and waits for
  // it. Verilator inlines every task at its call sites, so keeping the pin
  // sequence in one place keeps the build small.
  bit          request_pending;
  bit          request_write;
  int          request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] result_data;
  logic [1:0]  result_response;
  bit          result_done;

  initial begin
    request_pending = 0;
    forever begin
      wait (request_pending);
      serve_access();
      request_pending = 0;
    end
  end

  task automatic serve_access();
    longint start;
    bit     taken;
    if (axi_immediate)
      axi_immediate = 0;
    else
      axi_edge();
    result_done     = 0;
    result_data     = 'x;
    result_response = 2'bxx;
    start           = cycle;
    if (request_write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = 16'(request_address);
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = request_data;
      s_axi_wstrb   = request_strobe;
      s_axi_bready  = 1'b1;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = 16'(request_address);
      s_axi_rready  = 1'b1;
    end
    forever begin
      if (s_axi_awready !== s_axi_wready)
        fail($sformatf("AXI awready=%b and wready=%b differ", s_axi_awready, s_axi_wready));
      if (request_write)
        taken = (s_axi_awready === 1'b1) && (s_axi_wready === 1'b1);
      else
        taken = (s_axi_arready === 1'b1);
      axi_edge();
      if (taken || axi_abandon || cycle - start > 4000)
        break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (taken) begin
      forever begin
        taken = request_write ? (s_axi_bvalid === 1'b1) : (s_axi_rvalid === 1'b1);
        if (taken) begin
          result_response = request_write ? s_axi_bresp : s_axi_rresp;
          result_data     = s_axi_rdata;
        end
        axi_edge();
        if (taken || axi_abandon || cycle - start > 4000)
          break;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    result_done = taken;
    if (!taken && !axi_abandon)
      fail($sformatf("AXI %s of %h hangs", request_write ? "write" : "read", request_address));
  endtask

  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    axi_acquire();
    request_write   = 1;
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_pending = 1;
    wait (!request_pending);
    response = result_response;
    done     = result_done;
    axi_lock = 0;
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] response, output bit done);
    axi_acquire();
    request_write   = 0;
    request_address = address;
    request_pending = 1;
    wait (!request_pending);
    data     = result_data;
    response = result_response;
    done     = result_done;
    axi_lock = 0;
  endtask

  // ==========================================================================
  // Register access with the expected outcome
  // ==========================================================================
  task automatic direct_write(input int address, input logic [31:0] data);
    logic [1:0] response;
    bit         done;
    axi_write(address, data, 4'b1111, response, done);
    if (done && response !== OKAY)
      fail($sformatf("write of %h to %h: response %b, expected OKAY", data, address, response));
  endtask

  task automatic direct_read(input int address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    axi_read(address, data, response, done);
    if (done && response !== OKAY)
      fail($sformatf("read of %h: response %b, expected OKAY", address, response));
  endtask

  task automatic direct_check(input int address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    direct_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", name, address, data, expected, mask));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Register jobs
  // ==========================================================================
  // Composite register sequences run in one process, so that each is built
  // once instead of at every call site.
  typedef enum int {
    JOB_POOL_SIZE,
    JOB_GROUP,
    JOB_MIN,
    JOB_ENABLE,
    JOB_WRITE_RULE,
    JOB_CHECK_RULE,
    JOB_PARTITION,
    JOB_SPINE,
    JOB_POOL_GROUPS,
    JOB_WRITE,
    JOB_READ,
    JOB_CHECK
  } job_t;

  bit           job_pending;
  bit           job_lock;
  job_t         job_kind;
  int           job_arg [6];
  logic [127:0] job_data;
  string        job_name;
  logic [31:0]  job_result;

  initial begin
    job_pending = 0;
    job_lock    = 0;
    forever begin
      wait (job_pending);
      case (job_kind)
        JOB_POOL_SIZE:   do_set_pool_size(job_arg[0], job_arg[1]);
        JOB_GROUP:       do_set_group(job_arg[0], job_arg[1], job_arg[2], job_arg[3], job_arg[4], job_arg[5]);
        JOB_MIN:         do_set_min(job_arg[0], job_arg[1], job_arg[2]);
        JOB_ENABLE:      do_set_enable(job_arg[0], job_arg[1] != 0);
        JOB_WRITE_RULE:  do_write_rule(job_arg[0], job_arg[1], job_data);
        JOB_CHECK_RULE:  do_check_rule(job_arg[0], job_arg[1]);
        JOB_PARTITION:   do_check_partition(job_arg[0]);
        JOB_SPINE:       do_check_spine();
        JOB_WRITE:       direct_write(job_arg[0], job_data[31:0]);
        JOB_READ:        direct_read(job_arg[0], job_result);
        JOB_CHECK:       direct_check(job_arg[0], job_data[31:0], job_data[63:32], job_name);
        default:         do_check_pool_and_groups(job_arg[0], job_arg[1]);
      endcase
      job_pending = 0;
    end
  end

  task automatic run_job(input job_t kind, input int a0, input int a1, input int a2, input int a3, input int a4, input int a5,
                         input logic [127:0] data);
    while (job_lock)
      @(negedge clk);
    job_lock    = 1;
    job_kind    = kind;
    job_arg[0]  = a0;
    job_arg[1]  = a1;
    job_arg[2]  = a2;
    job_arg[3]  = a3;
    job_arg[4]  = a4;
    job_arg[5]  = a5;
    job_data    = data;
    job_pending = 1;
    wait (!job_pending);
    job_lock    = 0;
  endtask

  task automatic set_pool_size(input int g, input int size);
    run_job(JOB_POOL_SIZE, g, size, 0, 0, 0, 0, '0);
  endtask

  task automatic set_group(input int p, input int g, input int minimum, input int head, input int offset, input int shift);
    run_job(JOB_GROUP, p, g, minimum, head, offset, shift, '0);
  endtask

  task automatic set_min(input int p, input int g, input int minimum);
    run_job(JOB_MIN, p, g, minimum, 0, 0, 0, '0);
  endtask

  task automatic set_enable(input int p, input bit value);
    run_job(JOB_ENABLE, p, int'(value), 0, 0, 0, 0, '0);
  endtask

  task automatic write_rule(input int lane, input int word, input logic [127:0] data);
    run_job(JOB_WRITE_RULE, lane, word, 0, 0, 0, 0, data);
  endtask

  task automatic check_rule(input int lane, input int word);
    run_job(JOB_CHECK_RULE, lane, word, 0, 0, 0, 0, '0);
  endtask

  task automatic check_partition(input int p);
    run_job(JOB_PARTITION, p, 0, 0, 0, 0, 0, '0);
  endtask

  task automatic check_spine();
    run_job(JOB_SPINE, 0, 0, 0, 0, 0, 0, '0);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    run_job(JOB_WRITE, address, 0, 0, 0, 0, 0, {96'h0, data});
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    run_job(JOB_READ, address, 0, 0, 0, 0, 0, '0);
    data = job_result;
  endtask

  task automatic reg_check(input int address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    job_name = name;
    run_job(JOB_CHECK, address, 0, 0, 0, 0, 0, {64'h0, mask, expected});
  endtask

  task automatic check_pool_and_groups(input int p, input int g);
    run_job(JOB_POOL_GROUPS, p, g, 0, 0, 0, 0, '0);
  endtask

  // ==========================================================================
  // Configuration, mirrored into the model
  // ==========================================================================
  task automatic config_begin(input int p);
    for (int q = 0; q < part_count; q++)
      if (p < 0 || p == q) begin
        config_open[q]++;
        pfc_mask_open[q]++;
        config_from[q] = cycle;
      end
  endtask

  // A change reaches the limits through the free-space lag, so no decision
  // is judged within 12 cycles of the write response.
  task automatic config_end(input int p);
    wait_cycles(12);
    for (int q = 0; q < part_count; q++)
      if (p < 0 || p == q) begin
        config_open[q]--;
        pfc_mask_open[q]--;
        config_until[q]   = cycle;
        pfc_mask_until[q] = cycle;
      end
  endtask

  task automatic do_set_pool_size(input int g, input int size);
    config_begin(-1);
    direct_write(spine(REG_POOL_SIZE + 4 * g), 32'(size));
    model.pool_size[g] = size;
    config_end(-1);
  endtask

  task automatic do_set_group(input int p, input int g, input int minimum, input int head, input int offset, input int shift);
    config_begin(p);
    direct_write(part(p, REG_HEADROOM + 16 * g), 32'(head));
    model.headroom[p][g] = head;
    direct_write(part(p, REG_XON + 16 * g), 32'(offset));
    model.xon_offset[p][g] = offset;
    direct_write(part(p, REG_ALPHA + 16 * g), 32'(shift));
    model.alpha[p][g] = shift;
    direct_write(part(p, REG_MIN + 16 * g), 32'(minimum));
    model.min_guarantee[p][g] = minimum;
    config_end(p);
  endtask

  task automatic do_set_min(input int p, input int g, input int minimum);
    config_begin(p);
    direct_write(part(p, REG_MIN + 16 * g), 32'(minimum));
    model.min_guarantee[p][g] = minimum;
    config_end(p);
  endtask

  task automatic set_all_groups(input int minimum, input int head, input int offset, input int shift);
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < group_count; g++)
        set_group(p, g, minimum, head, offset, shift);
  endtask

  function automatic int old_handles();
    int count;
    count = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < held[lane].size(); i++)
        if (held[lane][i].old)
          count++;
      if (release_offer_valid[lane] && release_offer_old[lane])
        count++;
    end
    return count;
  endfunction

  task automatic do_set_enable(input int p, input bit value);
    if (value && old_handles() != 0)
      fail($sformatf("bench: enable of partition %0d written with %0d handles from before the reset still out", p, old_handles()));
    pfc_mask_open[p]++;
    if (value)
      enable_issued[p] = 1;
    direct_write(part(p, REG_CTRL), {31'h0, value});
    model.enable[p] = value;
    if (!value)
      enable_issued[p] = 0;
    wait_cycles(8);
    pfc_mask_open[p]--;
    pfc_mask_until[p] = cycle;
  endtask

  // ==========================================================================
  // Rule table
  // ==========================================================================
  function automatic logic [127:0] random_rule_word(input int bounce_percent);
    logic [127:0] word;
    for (int k = 0; k < 16; k++) begin
      word[8*k + 7 -: 4] = 4'($urandom);
      word[8*k + 3 -: 3] = 3'($urandom);
      word[8*k]          = int'($urandom % 100) < bounce_percent;
    end
    return word;
  endfunction

  task automatic do_write_rule(input int lane, input int word, input logic [127:0] data);
    int     p;
    longint first;
    p = lane / 2;
    for (int k = 0; k < word_parts; k++)
      direct_write(part(p, REG_RULE_DATA + 4 * k), data[32*k +: 32]);
    direct_write(part(p, REG_RULE_INDEX), {23'h0, 1'(lane % 2), 8'(word)});
    first = cycle;
    read_new_seen[lane][word] = 0;
    model.write_rule(lane, word, data, first - 8, 64'h7FFF_FFFF_FFFF_FFFF);
    direct_write(part(p, REG_RULE_CMD), 32'd2);
    rule_commands[lane]++;
    model.change_last[lane][word] = cycle + 2;
  endtask

  task automatic read_rule(input int lane, input int word, output logic [127:0] data);
    int p;
    p = lane / 2;
    direct_write(part(p, REG_RULE_INDEX), {23'h0, 1'(lane % 2), 8'(word)});
    direct_write(part(p, REG_RULE_CMD), 32'd1);
    rule_commands[lane]++;
    for (int k = 0; k < word_parts; k++)
      direct_read(part(p, REG_RULE_DATA + 4 * k), data[32*k +: 32]);
  endtask

  task automatic do_check_rule(input int lane, input int word);
    logic [127:0] data;
    read_rule(lane, word, data);
    if (data !== model.rule[lane][word])
      fail($sformatf("lane %0d rule word %0d reads %h, written %h", lane, word, data, model.rule[lane][word]));
  endtask

  // Words that traffic uses: count of e[6:1] values for each local port
  task automatic program_rules(input int count, input int bounce_percent);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int port = 0; port < word_parts; port++) begin
        lane_words[lane][port].delete();
        for (int i = 0; i < count; i++) begin
          int e61;
          e61 = (lane * 11 + port * 17 + i * 23 + int'($urandom % 3)) % 64;
          if (i != 0 && e61 == lane_words[lane][port][0])
            e61 = (e61 + 32) % 64;
          lane_words[lane][port].push_back(e61);
          write_rule(lane, {port[1:0], e61[5:0]}, random_rule_word(bounce_percent));
        end
      end
    end
  endtask

  // ==========================================================================
  // Traffic control
  // ==========================================================================
  task automatic traffic(input bit on, input int rate, input int low, input int high, input logic [7:0] tags);
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_active[lane] = on;
      lane_rate[lane]   = rate;
      length_min[lane]  = low;
      length_max[lane]  = high;
      lane_tags[lane]   = tags;
      lane_ports[lane]  = 4'hF;
    end
  endtask

  task automatic queue_manager(input bit on, input int rate, input int backlog);
    for (int lane = 0; lane < lane_count; lane++) begin
      qm_active[lane]  = on;
      qm_rate[lane]    = rate;
      qm_backlog[lane] = backlog;
    end
  endtask

  function automatic bit ingress_idle();
    for (int lane = 0; lane < lane_count; lane++)
      if (offer_valid[lane] || pending[lane].size() != 0 || script[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    for (int lane = 0; lane < lane_count; lane++)
      count += held[lane].size() + forced[lane].size() + int'(release_offer_valid[lane]);
    return count;
  endfunction

  task automatic stop_traffic();
    for (int lane = 0; lane < lane_count; lane++)
      lane_active[lane] = 0;
    while (!ingress_idle())
      @(negedge clk);
    wait_cycles(12);
  endtask

  task automatic drain();
    stop_traffic();
    queue_manager(1, 100, 0);
    while (held_count() != 0)
      @(negedge clk);
    wait_cycles(16);
  endtask

  task automatic wait_scripts();
    while (!ingress_idle())
      @(negedge clk);
    wait_cycles(12);
  endtask

  function automatic int find_held(input int lane, input logic [29:0] metadata);
    for (int i = 0; i < held[lane].size(); i++)
      if (held[lane][i].desc[29:0] == metadata)
        return i;
    return -1;
  endfunction

  // Takes a handle out of the queue manager and releases it now
  task automatic release_marked(input int lane, input logic [29:0] metadata, input bit free_after, output logic [10:0] handle);
    int      index;
    forced_t item;
    index = find_held(lane, metadata);
    if (index < 0) begin
      fail($sformatf("bench: lane %0d has no outstanding descriptor with metadata %h", lane, metadata));
      handle = 0;
      return;
    end
    handle = held[lane][index].desc[63:53];
    held[lane].delete(index);
    item.handle     = handle;
    item.free_after = free_after;
    forced[lane].push_back(item);
  endtask

  task automatic release_handle(input int lane, input logic [10:0] handle);
    forced_t item;
    item.handle     = handle;
    item.free_after = 0;
    forced[lane].push_back(item);
  endtask

  task automatic send(input int lane, input int port, input int tag, input int length, input int word, input logic [29:0] metadata);
    script[lane].push_back(make_desc(0, length, tag, {word[5:0], 1'b0}, ingress_of(lane, port), metadata));
  endtask

  // ==========================================================================
  // Counter and status checks against the model at a quiescent point
  // ==========================================================================
  task automatic do_check_partition(input int p);
    direct_check(part(p, REG_CTRL), {31'h0, model.enable[p]}, 32'hFFFF_FFFF, $sformatf("partition %0d CTRL", p));
    direct_check(part(p, REG_ERROR), {28'h0, model.error_bits[p]}, 32'hFFFF_FFFF, $sformatf("partition %0d ERROR", p));
    direct_check(part(p, REG_REL_EMPTY), {16'(model.rel_empty[p][1]), 16'(model.rel_empty[p][0])}, 32'hFFFF_FFFF,
              $sformatf("partition %0d REL_EMPTY", p));
    for (int l = 0; l < 2; l++) begin
      direct_check(part(p, REG_DROP + 4 * l), 32'(model.drop_count[p][l]), 32'hFFFF_FFFF, $sformatf("partition %0d DROP_COUNT lane %0d", p, l));
      direct_check(part(p, REG_PFC_STATE + 4 * l), model.pfc_pins(p) >> (32 * l), 32'hFFFF_FFFF, $sformatf("partition %0d PFC_STATE %0d", p, l));
    end
    for (int g = 0; g < group_count; g++) begin
      direct_check(part(p, REG_POOL_COUNT + 4 * g), 32'(model.pool_count[p][g]), 32'hFFFF_FFFF, $sformatf("partition %0d POOL_COUNT %0d", p, g));
      direct_check(part(p, REG_LIMIT + 4 * g), 32'(model.limit(p, g)), 32'hFFFF_FFFF, $sformatf("partition %0d LIMIT %0d", p, g));
      for (int lp = 0; lp < port_count; lp++)
        direct_check(part(p, REG_PG_COUNT + 4 * (8 * lp + g)), 32'(model.pg_count[p][lp][g]), 32'hFFFF_FFFF,
                  $sformatf("partition %0d PG_COUNT port %0d group %0d", p, lp, g));
    end
  endtask

  task automatic do_check_spine();
    logic [31:0] overcommit;
    overcommit = '0;
    for (int g = 0; g < group_count; g++) begin
      overcommit[g] = model.overcommit[g];
      direct_check(spine(REG_POOL_SIZE + 4 * g), 32'(model.pool_size[g]), 32'hFFFF_FFFF, $sformatf("POOL_SIZE %0d", g));
      direct_check(spine(REG_TOTAL + 4 * g), 32'(model.total[g]), 32'hFFFF_FFFF, $sformatf("POOL_TOTAL %0d", g));
      direct_check(spine(REG_FREE + 4 * g), 32'(model.free_space[g]), 32'hFFFF_FFFF, $sformatf("POOL_FREE %0d", g));
      direct_check(spine(REG_PEAK + 4 * g), 32'(model.peak[g]), 32'hFFFF_FFFF, $sformatf("POOL_PEAK %0d", g));
    end
    direct_check(spine(REG_OVERCOMMIT), overcommit, 32'hFFFF_FFFF, "OVERCOMMIT");
  endtask

  task automatic check_all();
    check_spine();
    for (int p = 0; p < part_count; p++)
      check_partition(p);
  endtask

  task automatic do_check_pool_and_groups(input int p, input int g);
    direct_check(part(p, REG_POOL_COUNT + 4 * g), 32'(model.pool_count[p][g]), 32'hFFFF_FFFF, $sformatf("partition %0d POOL_COUNT %0d", p, g));
    direct_check(part(p, REG_LIMIT + 4 * g), 32'(model.limit(p, g)), 32'hFFFF_FFFF, $sformatf("partition %0d LIMIT %0d", p, g));
    for (int lp = 0; lp < port_count; lp++)
      direct_check(part(p, REG_PG_COUNT + 4 * (8 * lp + g)), 32'(model.pg_count[p][lp][g]), 32'hFFFF_FFFF,
                $sformatf("partition %0d PG_COUNT port %0d group %0d", p, lp, g));
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  // The monitor applies rst_n after it has sampled the pins, so that the
  // change never races the sampling in the same time step.
  bit reset_request;
  bit reset_value;

  function automatic void apply_reset_request();
    if (!reset_request)
      return;
    reset_request = 0;
    rst_n = reset_value;
    if (!reset_value) begin
      reset_low_edge  = cycle + 1;
      for (int lane = 0; lane < lane_count; lane++) begin
        expect_ing_ready[lane] = 0;
        expect_rel_ready[lane] = 0;
      end
      note($sformatf("rst_n low from edge %0d", reset_low_edge));
    end else begin
      reset_high_edge = cycle + 1;
      note($sformatf("rst_n high from edge %0d", reset_high_edge));
    end
  endfunction

  task automatic assert_core_reset();
    reset_value   = 0;
    reset_request = 1;
    wait (!reset_request);
  endtask

  task automatic release_core_reset();
    reset_value   = 1;
    reset_request = 1;
    wait (!reset_request);
  endtask

  task automatic wait_clear();
    longint start;
    bit     all;
    start = cycle;
    do begin
      @(negedge clk);
      all = 1;
      for (int lane = 0; lane < lane_count; lane++)
        all &= clear_seen[lane];
      if (cycle - start > CLEAR_CYCLES + 200) begin
        fail($sformatf("rel_ready still low %0d cycles after the reset ended", cycle - reset_high_edge));
        break;
      end
    end while (!all);
  endtask

  // Bench state that every test starts from
  function automatic void init_bench_state();
    for (int p = 0; p < part_count; p++) begin
      enable_issued[p]  = 0;
      pfc_mask_until[p] = -1;
      pfc_mask_open[p]  = 0;
      config_from[p]    = -100;
      config_until[p]   = -100;
      config_open[p]    = 0;
      follow_open[p]    = 0;
      follow_until[p]   = -100;
      window_desc[p]    = 0;
      window_rel[p]     = 0;
      for (int lp = 0; lp < port_count; lp++)
        for (int g = 0; g < group_count; g++) begin
          first_pfc_edge[p][lp][g]  = -1;
          first_drop_edge[p][lp][g] = -1;
        end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      offer_valid[lane]         = 0;
      offer_desc[lane]          = '0;
      offer_scripted[lane]      = 0;
      lane_active[lane]         = 0;
      lane_rate[lane]           = 100;
      lane_ports[lane]          = 4'hF;
      lane_tags[lane]           = 8'hFF;
      length_min[lane]          = 1;
      length_max[lane]          = 255;
      latency_slack[lane]       = 0;
      qm_active[lane]           = 0;
      qm_rate[lane]             = 100;
      qm_backlog[lane]          = 0;
      qm_oldest_first[lane]     = 0;
      release_offer_valid[lane] = 0;
      release_offer_handle[lane]= '0;
      release_offer_free[lane]  = 0;
      release_offer_old[lane]   = 0;
      lane_pause_bit[lane]      = -1;
      reuse_handles[lane]       = 0;
      rise_decisions[lane]      = 0;
      fall_decisions[lane]      = 0;
      held[lane].delete();
      forced[lane].delete();
      pending[lane].delete();
      script[lane].delete();
      for (int h = 0; h < handle_count; h++)
        handle_used[lane][h] = 0;
      expect_ing_ready[lane]    = 0;
      expect_rel_ready[lane]    = 0;
      clear_seen[lane]          = 0;
      ready_low[lane]           = 0;
      rule_commands[lane]       = 0;
      free_handles[lane].delete();
      for (int h = 0; h < handle_count; h++)
        free_handles[lane].push_back(h);
      for (int w = 0; w < word_count; w++)
        word_blocked[lane][w] = 0;
      for (int slot = 0; slot < 32; slot++)
        release_log_valid[slot][lane] = 0;
    end
    random_upper_ingress   = 0;
    ready_drops_allowed    = 0;
    window_first           = -1;
    window_last            = -2;
    releases_after_enqueue = 0;
    priority_checks        = 0;
    ambiguous_lookups      = 0;
    bounce_demotions       = 0;
    lossy_bounces          = 0;
    bounce_changes         = 0;
    resolved_old           = 0;
    resolved_new           = 0;
    axi_lock               = 0;
    axi_abandon            = 0;
    axi_immediate          = 0;
  endfunction

  task automatic start_bench();
    init_bench_state();
    ing_valid      = '0;
    ing_desc       = '0;
    rel_valid      = '0;
    rel_handle     = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_awprot   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_arprot   = '0;
    s_axi_rready   = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    pfc_previous   = '0;
    reset_low_edge  = -1;
    reset_high_edge = -1;
    reset_request   = 0;

    // Both resets from time zero
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    @(negedge clk);
    reset_low_edge = 1;
    monitor_on = 1;
    wait_cycles(10);
    axi_rst_n = 1'b1;
    release_core_reset();
    wait_clear();
  endtask

  // The next test of a run starts from both resets, as at time zero. The
  // rule tables keep their words through the core reset.
  task automatic restart_bench();
    drain();
    queue_manager(0, 0, 0);
    axi_rst_n = 1'b0;
    assert_core_reset();
    wait_cycles(10);
    init_bench_state();
    model.clear_scenario();
    axi_rst_n = 1'b1;
    release_core_reset();
    wait_clear();
  endtask

  // Lossless and lossy thresholds that admit ordinary traffic
  task automatic open_config(input int size);
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, size);
    set_all_groups(1000, 3000, 500, 1);
  endtask

  task automatic enable_all();
    for (int p = 0; p < part_count; p++)
      set_enable(p, 1);
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Test: sustained workload on all lanes
  // ==========================================================================
  task automatic test_workload();
    longint window_start;
    longint window_length;
    real    descriptors;
    real    releases;
    open_config(400000);
    program_rules(2, 40);
    enable_all();

    traffic(1, 100, 1, 255, 8'hFF);
    queue_manager(1, 100, 40);
    wait_cycles(300);

    window_length = 2000;
    window_start  = cycle + 4;
    window_first  = window_start;
    window_last   = window_start + window_length - 1;
    wait_cycles(int'(window_length) + 8);
    descriptors   = 1.0e9;
    releases      = 1.0e9;
    for (int p = 0; p < part_count; p++) begin
      if (real'(window_desc[p]) / real'(window_length) < descriptors)
        descriptors = real'(window_desc[p]) / real'(window_length);
      if (real'(window_rel[p]) / real'(window_length) < releases)
        releases = real'(window_rel[p]) / real'(window_length);
    end
    $display("FIGURE descriptors_per_cycle_per_partition %.3f", descriptors);
    $display("FIGURE releases_per_cycle_per_partition %.3f", releases);
    $display("FIGURE workload_window_start_ns %0d", longint'(2.0 * half_period * real'(window_start)));
    $display("FIGURE workload_window_end_ns %0d", longint'(2.0 * half_period * real'(window_last + 1)));
    if (descriptors < 2.0 || releases < 2.0)
      fail($sformatf("throughput %.3f descriptors and %.3f releases per cycle per partition, 2.0 required", descriptors, releases));

    drain();
    check_all();
    if (model.admits_by_min + model.admits_by_limit == 0)
      fail("bench: workload admitted nothing");
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================
  bit background_on;
  bit background_idle;

  task automatic background_registers();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    background_idle = 0;
    while (background_on) begin
      int p;
      p = int'($urandom % PARTS);
      case ($urandom % 4)
        0: axi_read(part(p, REG_PG_COUNT + 4 * (8 * int'($urandom % PORTS) + int'($urandom % G))), data, response, done);
        1: axi_read(spine(REG_TOTAL + 4 * int'($urandom % G)), data, response, done);
        2: axi_write(part(p, REG_RULE_DATA + 4 * int'($urandom % 4)), $urandom, 4'hF, response, done);
        default: axi_read(part(p, REG_STATUS), data, response, done);
      endcase
      if (done && response !== OKAY && rst_n)
        fail($sformatf("background access in traffic: response %b", response));
    end
    background_idle = 1;
  endtask

  // Runs the register traffic while a test holds background_on high. A
  // static process is used, because a fork with join_none inside the test
  // task breaks Verilator's code generation when its functions are split.
  initial begin : background_process
    forever begin
      wait (background_on);
      background_registers();
    end
  end

  // Reset watchers
  // Each waits for a handshake of the access that the test makes and then
  // resets one domain, so the access is in flight when the reset comes.
  typedef enum int {
    WATCH_NONE,
    WATCH_WRITE_CORE,
    WATCH_READ_CORE,
    WATCH_READ_AXI,
    WATCH_WRITE_AXI,
    WATCH_READY_AXI,
    WATCH_ADDRESS_AXI,
    WATCH_WRITE_PULSE
  } watch_t;

  watch_t watch_kind  = WATCH_NONE;
  int     watch_delay = 0;

  initial begin : reset_watcher
    forever begin
      wait (watch_kind != WATCH_NONE);
      case (watch_kind)
        WATCH_WRITE_CORE: begin
          while (!(s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
            @(negedge clk);
          wait_cycles(2);
          assert_core_reset();
        end
        WATCH_READ_CORE: begin
          while (!(s_axi_arvalid && s_axi_arready === 1'b1))
            @(negedge clk);
          wait_cycles(2);
          assert_core_reset();
        end
        WATCH_READ_AXI: begin
          while (!(s_axi_arvalid && s_axi_arready === 1'b1))
            @(negedge clk);
          axi_reset_pulse();
        end
        WATCH_WRITE_AXI: begin
          while (!(s_axi_awvalid && s_axi_awready === 1'b1))
            @(negedge clk);
          axi_reset_pulse();
        end
        WATCH_WRITE_PULSE: begin
          while (!(s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
            @(negedge clk);
          wait_cycles(watch_delay);
          assert_core_reset();
          release_core_reset();
        end
        WATCH_READY_AXI: begin
          // The master is reset with the slave, so its valids fall with the
          // ready still high and the write is never taken
          while (!(s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
            @(negedge clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          axi_reset_pulse();
        end
        default: begin
          while (!s_axi_arvalid)
            @(negedge clk);
          axi_reset_pulse();
        end
      endcase
      watch_kind = WATCH_NONE;
    end
  end

  function automatic bit clear_before_release();
    for (int lane = 0; lane < lane_count; lane++)
      if (clear_seen[lane])
        return 0;
    return 1;
  endfunction

  task automatic reset_mid_traffic(input bit outstanding_write, input int reset_length);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          old;
    int          returned_before;
    int          expected_empty[PARTS][2];
    int          rule_lane;
    int          rule_word;

    // Live traffic with AXI reads and writes
    traffic(1, 90, 1, 255, 8'hFF);
    queue_manager(1, 60, 24);
    background_on = 1;
    wait_cycles(400);
    background_on = 0;
    while (!background_idle)
      @(negedge clk);

    // One access on the register bus when rst_n falls
    rule_lane = 3;
    rule_word = {2'(0), 6'(lane_words[3][0][0])};
    if (outstanding_write) begin
      for (int k = 0; k < word_parts; k++)
        reg_write(part(1, REG_RULE_DATA + 4 * k), $urandom);
      reg_write(part(1, REG_RULE_INDEX), {23'h0, 1'b1, 8'(rule_word)});
      watch_kind = WATCH_WRITE_CORE;
      axi_write(part(1, REG_RULE_CMD), 32'd2, 4'hF, response, done);
      wait (watch_kind == WATCH_NONE);
      if (!done)
        fail("write outstanding at the core reset never completed");
      else if (response !== SLVERR)
        fail($sformatf("write outstanding at the core reset completed with %b, expected SLVERR", response));
      // The word may or may not have been written; traffic avoids it until rewritten
      word_blocked[rule_lane][rule_word]++;
    end else begin
      watch_kind = WATCH_READ_CORE;
      axi_read(part(1, REG_PG_COUNT + 4 * 3), data, response, done);
      wait (watch_kind == WATCH_NONE);
      if (!done)
        fail("read outstanding at the core reset never completed");
      else if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read outstanding at the core reset completed with %b data %h, expected SLVERR and 0", response, data));
    end

    // Accesses while the core is in reset
    wait_cycles(4);
    axi_read(part(2, REG_CTRL), data, response, done);
    if (response !== SLVERR || data !== 0)
      fail($sformatf("read during core reset: response %b data %h, expected SLVERR and 0", response, data));
    axi_write(part(2, REG_MIN), 32'h1234, 4'hF, response, done);
    if (response !== SLVERR)
      fail($sformatf("write during core reset: response %b, expected SLVERR", response));
    axi_read(spine(REG_ID), data, response, done);
    if (response !== SLVERR || data !== 0)
      fail($sformatf("spine read during core reset: response %b data %h, expected SLVERR and 0", response, data));
    while (cycle < reset_low_edge + reset_length)
      @(negedge clk);

    // Descriptor, release and AXI access in the first cycle after the reset
    old = old_handles();
    if (old == 0)
      fail("bench: no handles outstanding at the core reset");
    axi_acquire();
    axi_edge();
    axi_lock = 0;
    release_core_reset();
    axi_immediate = 1;
    for (int lane = 0; lane < lane_count; lane++)
      if (!release_offer_valid[lane] && !offer_valid[lane])
        fail($sformatf("bench: lane %0d offers nothing in the first cycle after the reset", lane));
    axi_read(part(0, REG_STATUS), data, response, done);
    if (!done)
      fail("first access after the core reset never completed");
    else if (response === OKAY && data !== 32'h0)
      fail($sformatf("STATUS read in the first cycle after the reset: %h, clear cannot be done yet", data));
    else if (response !== OKAY && (response !== SLVERR || data !== 0))
      fail($sformatf("first access after the core reset: response %b data %h", response, data));
    else
      note($sformatf("first access after the core reset completed with %s", response === OKAY ? "OKAY" : "SLVERR"));

    // Release counts cleared by the reset, read before any release
    while (cycle < reset_high_edge + 12)
      @(negedge clk);
    for (int p = 0; p < part_count; p++) begin
      axi_read(part(p, REG_REL_EMPTY), data, response, done);
      if (!clear_before_release())
        note($sformatf("REL_EMPTY of partition %0d read after the clear", p));
      else if (!done || response !== OKAY || data !== 32'h0)
        fail($sformatf("partition %0d REL_EMPTY before any release after the core reset: response %b data %h, expected OKAY and 0",
                       p, response, data));
    end

    // Return every old handle before software enables
    wait_clear();
    reg_check(part(0, REG_STATUS), 32'h1, 32'hFFFF_FFFF, "STATUS after the clear");
    while (old_handles() != 0)
      @(negedge clk);
    wait_cycles(16);
    for (int p = 0; p < part_count; p++) begin
      reg_check(part(p, REG_CTRL), 32'h0, 32'hFFFF_FFFF, "CTRL after the core reset");
      reg_check(part(p, REG_MIN), 32'h0, 32'hFFFF_FFFF, "MIN after the core reset");
      reg_check(part(p, REG_RULE_INDEX), 32'h0, 32'hFFFF_FFFF, "RULE_INDEX after the core reset");
      reg_check(part(p, REG_RULE_DATA), 32'h0, 32'hFFFF_FFFF, "RULE_DATA after the core reset");
    end
    check_all();

    // Reprogram and reopen
    if (outstanding_write) begin
      write_rule(rule_lane, rule_word, random_rule_word(40));
      word_blocked[rule_lane][rule_word]--;
    end
    open_config(60000);
    set_group(0, 0, 200, 2000, 300, 3);
    set_group(1, 1, 200, 2000, 300, 3);
    set_group(2, L, 300, 0, 0, 4);
    enable_all();
  endtask

  task automatic test_core_reset();
    open_config(60000);
    set_group(0, 0, 200, 2000, 300, 3);
    set_group(1, 1, 200, 2000, 300, 3);
    set_group(2, L, 300, 0, 0, 4);
    program_rules(2, 40);
    enable_all();

    reset_mid_traffic(0, 24);
    traffic(1, 90, 1, 255, 8'hFF);
    queue_manager(1, 60, 24);
    wait_cycles(300);
    reset_mid_traffic(1, 12);
    traffic(1, 90, 1, 255, 8'hFF);
    queue_manager(1, 60, 24);
    wait_cycles(300);
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: AXI reset alone in mid-traffic
  // ==========================================================================
  task automatic axi_reset_pulse();
    axi_abandon = 1;
    axi_rst_n   = 1'b0;
    axi_edge();
    axi_edge();
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
      fail($sformatf("AXI reset: awready=%b wready=%b arready=%b bvalid=%b rvalid=%b, all must be low",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    axi_rst_n     = 1'b1;
    axi_abandon   = 0;
    axi_immediate = 1;
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [31:0] previous_index;

    open_config(80000);
    set_group(2, 0, 777, 1500, 200, 2);
    set_group(2, 1, 4321, 1500, 200, 2);
    program_rules(2, 40);
    enable_all();
    traffic(1, 100, 1, 255, 8'hFF);
    queue_manager(1, 100, 30);
    wait_cycles(200);

    // A read in flight on the register bus
    watch_kind = WATCH_READ_AXI;
    axi_read(part(2, REG_LIMIT), data, response, done);
    wait (watch_kind == WATCH_NONE);
    reg_read(part(2, REG_MIN), data);
    if (data !== 32'd777)
      fail($sformatf("first read after the AXI reset returned %h, expected MIN 777", data));
    wait_cycles(100);

    // A write in flight
    reg_read(part(2, REG_RULE_INDEX), previous_index);
    watch_kind = WATCH_WRITE_AXI;
    axi_write(part(2, REG_RULE_INDEX), 32'h0000_01A5, 4'hF, response, done);
    wait (watch_kind == WATCH_NONE);
    reg_read(part(2, REG_RULE_INDEX), data);
    if (data !== previous_index && data !== 32'h1A5)
      fail($sformatf("RULE_INDEX after an abandoned write reads %h, expected %h or 1a5", data, previous_index));
    wait_cycles(100);

    // Reset with the write ready raised, the write never taken, and a write
    // in the first cycle after the reset. The lossy group's HEADROOM has no
    // effect, so traffic needs no configuration window.
    previous_index = data;
    watch_kind = WATCH_READY_AXI;
    axi_write(part(2, REG_RULE_INDEX), 32'h0000_015A, 4'hF, response, done);
    wait (watch_kind == WATCH_NONE);
    reg_write(part(2, REG_HEADROOM + 16 * L), 32'h0001_2C3A);
    model.headroom[2][L] = 32'h0001_2C3A;
    reg_check(part(2, REG_HEADROOM + 16 * L), 32'h0001_2C3A, 32'hFFFF_FFFF, "lossy HEADROOM written in the first cycle after the AXI reset");
    reg_check(part(2, REG_RULE_INDEX), previous_index, 32'hFFFF_FFFF, "RULE_INDEX after a write dropped at the AXI reset");
    wait_cycles(100);

    // Reset while an address waits for its handshake, and at once after a read response
    watch_kind = WATCH_ADDRESS_AXI;
    axi_read(part(2, REG_MIN + 16), data, response, done);
    wait (watch_kind == WATCH_NONE);
    reg_read(part(2, REG_MIN + 16), data);
    if (data !== 32'd4321)
      fail($sformatf("read after an AXI reset during the address phase returned %h, expected 4321", data));
    for (int i = 0; i < 8; i++) begin
      int p;
      p = i % PARTS;
      reg_check(part(p, REG_CTRL), 32'h1, 32'hFFFF_FFFF, "CTRL in traffic after AXI resets");
    end
    wait_cycles(200);
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: rule-table reads and writes during full traffic
  // ==========================================================================
  task automatic test_rule_access();
    int           accesses;
    longint       ready_before [LANES];
    int           commands_before [LANES];
    logic [127:0] data;
    logic [127:0] word_data;

    open_config(200000);
    set_all_groups(2000, 2000, 300, 2);
    program_rules(2, 40);

    // A third word per local port, dark until written during traffic
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < word_parts; port++) begin
        int e61;
        e61 = (lane_words[lane][port][0] + 5) % 64;
        while (e61 == lane_words[lane][port][1])
          e61 = (e61 + 7) % 64;
        word_blocked[lane][{port[1:0], e61[5:0]}]++;
        lane_words[lane][port].push_back(e61);
      end
    enable_all();

    ready_drops_allowed = 1;
    for (int lane = 0; lane < lane_count; lane++)
      expect_ing_ready[lane] = 1;
    traffic(1, 100, 1, 255, 8'hFF);
    queue_manager(1, 100, 32);
    wait_cycles(50);
    for (int lane = 0; lane < lane_count; lane++) begin
      ready_before[lane]    = ready_low[lane];
      commands_before[lane] = rule_commands[lane];
    end

    accesses = 40;
    for (int i = 0; i < accesses; i++) begin
      int lane;
      int port;
      int which;
      int word;
      lane  = int'($urandom % LANES);
      port  = int'($urandom % 4);
      which = int'($urandom % 3);
      word  = {port[1:0], 6'(lane_words[lane][port][which])};
      case ($urandom % 3)
        0: begin
          // A dark word holds whatever the SRAM powered up with until written
          if (model.change_last[lane][word] >= 0)
            check_rule(lane, word);
        end
        1: begin
          if (which == 2) begin
            // Dark word: blocked while it changes, bounce flags included
            if (word_blocked[lane][word] == 0)
              word_blocked[lane][word]++;
            wait_cycles(4);
            write_rule(lane, word, random_rule_word(50));
            wait_cycles(4);
            word_blocked[lane][word]--;
          end else begin
            // Live word: priorities and spare bits change, bounce flags stay
            word_data = random_rule_word(0);
            for (int k = 0; k < entry_count; k++)
              word_data[8*k] = model.rule[lane][word][8*k];
            write_rule(lane, word, word_data);
          end
        end
        default: begin
          // A command that does nothing takes no slot
          reg_write(part(lane / 2, REG_RULE_INDEX), {23'h0, 1'(lane % 2), 8'(word)});
          reg_write(part(lane / 2, REG_RULE_CMD), 32'd3);
        end
      endcase
    end
    wait_cycles(40);
    for (int lane = 0; lane < lane_count; lane++) begin
      longint drops;
      int     commands;
      drops    = ready_low[lane] - ready_before[lane];
      commands = rule_commands[lane] - commands_before[lane];
      if (drops != longint'(commands))
        fail($sformatf("lane %0d ing_ready was low for %0d cycles over %0d rule-table commands", lane, drops, commands));
    end
    begin
      longint drops;
      int     commands;
      drops    = 0;
      commands = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        drops    += ready_low[lane] - ready_before[lane];
        commands += rule_commands[lane] - commands_before[lane];
      end
      note($sformatf("%0d rule-table commands in traffic, ing_ready low for %0d lane cycles", commands, drops));
    end
    if (ambiguous_lookups == 0)
      note("no descriptor met a live rule word while it changed");
    drain();
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < word_parts; port++)
        if (model.change_last[lane][{port[1:0], 6'(lane_words[lane][port][2])}] >= 0)
          check_rule(lane, {port[1:0], 6'(lane_words[lane][port][2])});
    check_all();
  endtask

  // ==========================================================================
  // Test: boundaries
  // ==========================================================================
  task automatic test_boundary();
    logic [127:0] word_data;
    int           sat_word;
    logic [10:0]  handle;

    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 1048575);
    set_all_groups(0, 1000, 100, 0);
    program_rules(1, 30);

    // Every entry bounces on one word of local port 1 in each lane
    sat_word = 50;
    for (int lane = 0; lane < lane_count; lane++) begin
      word_data = random_rule_word(100);
      write_rule(lane, {2'd1, 6'(sat_word)}, word_data);
    end
    enable_all();
    random_upper_ingress = 1;

    // Bounce on every tag, length 0 and 255
    for (int lane = 0; lane < lane_count; lane++)
      for (int tag = 0; tag < 8; tag++) begin
        send(lane, 1, tag, 255, sat_word, 30'h100 + tag);
        send(lane, 1, tag, 0, sat_word, 30'h200 + tag);
        send(lane, 1, tag, 1, sat_word, 30'h300 + tag);
      end
    queue_manager(1, 100, 0);
    wait_scripts();
    if (bounce_demotions < LANES * 3)
      fail($sformatf("bench: %0d demoted bounces of the last lossless tag seen", bounce_demotions));
    if (lossy_bounces < LANES * 3 * (8 - L))
      fail($sformatf("bench: %0d bounced lossy descriptors seen", lossy_bounces));
    if (model.zero_length < LANES * 8)
      fail("bench: length-0 descriptors not decided");
    drain();
    check_all();

    // 255-cell packets on every lane
    traffic(1, 100, 255, 255, 8'hFF);
    queue_manager(1, 100, 20);
    wait_cycles(300);
    drain();

    // Counters to saturation. Legal traffic stays below full scale, so the
    // queue manager offers its oldest handles again without releasing them,
    // as a faulty one would. The lossy pool of partition 0 fills from local
    // ports 0 and 4 under a full-scale minimum guarantee, then each lane
    // alone charges the saturated pool.
    queue_manager(0, 0, 0);
    set_min(0, L, 1048575);
    for (int lane = 0; lane < 2; lane++) begin
      lane_active[lane]   = 1;
      lane_rate[lane]     = 100;
      lane_ports[lane]    = 4'b0001;
      lane_tags[lane]     = 8'hFF << L;
      length_min[lane]    = 255;
      length_max[lane]    = 255;
      reuse_handles[lane] = 1;
    end
    wait_saturation(0, 0, L, 1);
    wait_cycles(16);
    for (int lane = 0; lane < 2; lane++) begin
      lane_active[1 - lane] = 0;
      wait_cycles(16);
      lane_active[1 - lane] = 1;
    end
    stop_traffic();
    reg_check(part(0, REG_ERROR), 32'h8, 32'hFFFF_FFFF, "ERROR after the pool count saturated");
    check_pool_and_groups(0, L);

    // Group L-1 of local ports 0 and 4 to saturation. Pool L-1 has no free
    // space, so PFC rises at the second packet and latches a ceiling beyond
    // full scale, and every packet is admitted. The tag L-1 entries of port
    // 0 are cleared of BOUNCE first, because a bounce there charges the
    // lossy pool.
    ready_drops_allowed = 1;
    for (int lane = 0; lane < 2; lane++) begin
      int word;
      word      = {2'd0, 6'(lane_words[lane][0][0])};
      word_data = model.rule[lane][word];
      word_data[8 * (L - 1)]     = 1'b0;
      word_data[8 * (L - 1 + 8)] = 1'b0;
      write_rule(lane, word, word_data);
    end
    wait_cycles(8);
    ready_drops_allowed = 0;
    set_pool_size(L - 1, 0);
    set_group(0, L - 1, 0, 1048575, 0, 0);
    for (int lane = 0; lane < 2; lane++)
      lane_tags[lane] = 8'h01 << (L - 1);
    for (int lane = 0; lane < 2; lane++)
      lane_active[lane] = 1;
    wait_saturation(0, 0, L - 1, 0);
    wait_saturation(0, 4, L - 1, 0);
    wait_cycles(16);
    for (int lane = 0; lane < 2; lane++) begin
      lane_active[1 - lane] = 0;
      wait_cycles(16);
      lane_active[1 - lane] = 1;
    end
    stop_traffic();
    for (int lane = 0; lane < 2; lane++)
      reuse_handles[lane] = 0;
    if (model.pool_count[0][L - 1] != COUNT_MAX)
      fail($sformatf("bench: pool %0d count of partition 0 at %0d, not saturated", L - 1, model.pool_count[0][L - 1]));
    reg_check(part(0, REG_ERROR), 32'hA, 32'hFFFF_FFFF, "ERROR after the group counts saturated");
    check_partition(0);
    reg_write(part(0, REG_ERROR), 32'h8);
    model.error_bits[0] &= ~4'h8;
    reg_check(part(0, REG_ERROR), 32'h2, 32'hFFFF_FFFF, "ERROR after clearing bit 3");
    reg_write(part(0, REG_ERROR), 32'hF);
    model.error_bits[0] = '0;
    if (model.saturations == 0)
      fail("bench: no counter saturated");

    // The handles still held are released from the saturated counts
    drain();
    reg_check(part(0, REG_ERROR), 32'h0, 32'hFFFF_FFFF, "ERROR after releases from saturated counts");
    check_all();
  endtask

  // Waits for the model's pool count of partition p, or the group count of
  // one port, to reach full scale
  task automatic wait_saturation(input int p, input int port, input int g, input bit pool);
    longint start;
    string  kind;
    start = cycle;
    kind  = pool ? "pool" : $sformatf("port %0d group", port);
    while ((pool ? model.pool_count[p][g] : model.pg_count[p][port][g]) != COUNT_MAX) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("bench: partition %0d %s %0d count not saturated after %0d cycles", p, kind, g, cycle - start));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Test: pool overshoot and a pool size lowered below use
  // ==========================================================================
  task automatic test_overshoot();
    int size;
    int precharge;
    size = 10000;
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, (g == L) ? size : 200000);
    set_all_groups(0, 0, 0, 0);
    set_min(3, L, 9000);
    program_rules(1, 0);
    enable_all();

    // 35 packets of 255 cells take the lossy pool to 8,925 through the minimum
    for (int i = 0; i < 35; i++)
      send(6, 0, L, 255, lane_words[6][0][0], 30'h1000 + i);
    wait_scripts();
    set_min(3, L, 0);
    precharge = model.total[L];
    if (precharge != 35 * 255)
      fail($sformatf("bench: lossy pool total %0d after the precharge", precharge));
    check_spine();

    // All eight lanes on the lossy pool with 255-cell packets
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_ports[lane]  = (lane == 6) ? 4'b1110 : 4'b1111;
      lane_tags[lane]   = 8'hFF << L;
      length_min[lane]  = 255;
      length_max[lane]  = 255;
      lane_rate[lane]   = 100;
    end
    for (int lane = 0; lane < lane_count; lane++)
      lane_active[lane] = 1;
    wait_cycles(60);
    stop_traffic();
    if (model.peak[L] > size + OVERSHOOT)
      fail($sformatf("model: peak %0d beyond the size plus %0d", model.peak[L], OVERSHOOT));
    if (model.peak[L] - precharge != 48 * 255)
      note($sformatf("lossy pool rose by %0d cells in the burst", model.peak[L] - precharge));
    check_spine();
    for (int p = 0; p < part_count; p++)
      check_pool_and_groups(p, L);
    begin
      logic [31:0] peak;
      reg_read(spine(REG_PEAK + 4 * L), peak);
      if (peak > size + OVERSHOOT)
        fail($sformatf("POOL_PEAK %0d beyond the size plus %0d", peak, OVERSHOOT));
      note($sformatf("lossy pool of size %0d peaked at %0d cells after a precharge of %0d", size, peak, precharge));
    end

    // OVERCOMMIT is set again while the total stays above the size
    reg_write(spine(REG_OVERCOMMIT), 32'hFFFF_FFFF);
    for (int g = 0; g < group_count; g++)
      model.overcommit[g] = 0;
    wait_cycles(4);
    check_spine();
    drain();
    reg_write(spine(REG_OVERCOMMIT), 32'hFFFF_FFFF);
    for (int g = 0; g < group_count; g++)
      model.overcommit[g] = 0;
    reg_write(spine(REG_PEAK + 4 * L), 32'h0);
    model.clear_peak(L);
    wait_cycles(4);
    check_spine();

    // Pool 1 size lowered below its use
    set_all_groups(1500, 1000, 200, 1);
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_ports[lane]  = 4'hF;
      lane_tags[lane]   = 8'h02;
      length_min[lane]  = 1;
      length_max[lane]  = 255;
    end
    queue_manager(0, 0, 0);
    for (int lane = 0; lane < lane_count; lane++)
      lane_active[lane] = 1;
    wait_cycles(40);
    stop_traffic();
    check_spine();
    set_pool_size(1, model.total[1] / 2);
    wait_cycles(8);
    check_spine();
    if (model.free_space[1] != 0 || !model.overcommit[1])
      fail("bench: pool 1 not overcommitted after lowering its size");
    for (int p = 0; p < part_count; p++) begin
      check_pool_and_groups(p, 0);
      check_pool_and_groups(p, 1);
    end
    traffic(1, 100, 1, 255, 8'h03);
    wait_cycles(80);
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: PFC ahead of lossless drops, ceiling, XON clamp, two pools
  // ==========================================================================
  task automatic test_pfc();
    int  victim_lane;
    int  victim_port;
    int  victim_group;
    logic [127:0] plain;

    victim_group = (L >= 3) ? 1 : 0;

    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 20000);
    set_all_groups(0, 0, 0, 0);
    for (int p = 1; p < PARTS; p++)
      set_group(p, 0, 20000, 0, 0, 0);
    set_group(0, 0, 100, 3000, 200, 1);
    set_group(0, 1, 100, 3000, 200, 0);
    set_group(0, L, 5000, 0, 0, 0);
    for (int p = 1; p < PARTS; p++)
      set_group(p, victim_group + 1, 20000, 0, 0, 0);

    // No bounce anywhere, so tag t uses pool t
    plain = '0;
    for (int k = 0; k < entry_count; k++)
      plain[8*k +: 8] = {4'h0, 3'(k % 8), 1'b0};
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < word_parts; port++) begin
        lane_words[lane][port].delete();
        lane_words[lane][port].push_back(10 + port);
        write_rule(lane, {port[1:0], 6'(10 + port)}, plain);
      end
    enable_all();

    // Victim on partition 0 lane 0 port 0, tag 0; fillers elsewhere on tag 0
    victim_lane = 0;
    victim_port = 0;
    lane_active[0]  = 1;
    lane_rate[0]    = 50;
    lane_ports[0]   = 4'b0001;
    lane_tags[0]    = 8'h01;
    length_min[0]   = 100;
    length_max[0]   = 100;
    for (int lane = 2; lane < LANES; lane++) begin
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'hF;
      lane_tags[lane]   = 8'h01;
      length_min[lane]  = 20;
      length_max[lane]  = 60;
    end
    queue_manager(0, 0, 0);
    wait_cycles(260);
    stop_traffic();

    if (first_pfc_edge[0][0][0] < 0)
      fail("victim group never asserted PFC");
    if (first_drop_edge[0][0][0] >= 0 && first_drop_edge[0][0][0] <= first_pfc_edge[0][0][0])
      fail($sformatf("victim dropped a lossless packet at edge %0d before PFC at edge %0d", first_drop_edge[0][0][0], first_pfc_edge[0][0][0]));
    if (model.admits_above_current == 0)
      fail("bench: no lossless admission above the current XOFF plus headroom under the latched ceiling");
    if (model.drops_lossless_paused == 0)
      note("victim never reached its ceiling");
    note($sformatf("victim PFC at edge %0d, first victim drop at edge %0d, %0d admissions above the current XOFF plus headroom",
                   first_pfc_edge[0][0][0], first_drop_edge[0][0][0], model.admits_above_current));
    check_spine();
    check_pool_and_groups(0, 0);
    reg_check(part(0, REG_PFC_STATE), model.pfc_pins(0), 32'hFFFF_FFFF, "PFC_STATE of partition 0");

    // XON clamped at the minimum: release the victim slowly until empty
    set_group(0, 0, 100, 3000, 1048575, 1);
    lane_active[0] = 0;
    qm_active[0]     = 1;
    qm_rate[0]       = 10;
    qm_backlog[0]    = 0;
    qm_oldest_first[0] = 1;
    while (held[0].size() != 0)
      @(negedge clk);
    wait_cycles(16);
    if (model.pfc[0][0][0])
      fail("bench: victim PFC still set with the group empty");
    reg_check(part(0, REG_PFC_STATE), model.pfc_pins(0), 32'hFFFF_FFFF, "PFC_STATE with the victim empty");

    // Minimum 0: an empty group clears PFC with XON at 0
    set_group(0, 0, 0, 600, 1048575, 1);
    lane_active[0] = 1;
    lane_rate[0]   = 100;
    wait_cycles(30);
    stop_traffic();
    while (held[0].size() != 0)
      @(negedge clk);
    wait_cycles(16);
    reg_check(part(0, REG_PFC_STATE), model.pfc_pins(0), 32'hFFFF_FFFF, "PFC_STATE with minimum 0 and the group empty");

    // A lossless group limited by the smaller free space of its two pools
    drain();
    queue_manager(0, 0, 0);
    for (int lane = 2; lane < LANES; lane++) begin
      lane_tags[lane]   = 8'h01 << (victim_group + 1);
      lane_active[lane] = 1;
    end
    wait_cycles(40);
    stop_traffic();
    check_spine();
    if (model.free_space[victim_group + 1] >= model.free_space[victim_group])
      fail("bench: the second pool is not below the first");
    reg_check(part(0, REG_LIMIT + 4 * victim_group),
              32'(model.min_guarantee[0][victim_group] + (model.free_space[victim_group + 1] >> model.alpha[0][victim_group])),
              32'hFFFF_FFFF, "LIMIT of a lossless group from the smaller free space of its two pools");
    lane_active[1] = 1;
    lane_rate[1]   = 100;
    lane_ports[1]  = 4'b0001;
    lane_tags[1]   = 8'h01 << victim_group;
    length_min[1]  = 200;
    length_max[1]  = 255;
    wait_cycles(100);
    stop_traffic();
    check_pool_and_groups(0, victim_group);
    drain();
    check_all();
    pfc_ceiling_boundary();
    large_minimum();
    pfc_hold_every_group();
  endtask

  // Each lossless group of every port in turn, alone in a pool of 2,175
  // cells with MIN 1,000, ALPHA 7 and an XON offset of 4, so that at 1,006
  // cells XON is 1,005 and XOFF 1,009. PFC rises at 1,066 cells and latches
  // 9,266, a 50-cell probe is admitted only through bit 13 of that ceiling,
  // and PFC then holds at 1,006 cells, whose bit 3 the XON compare needs.
  function automatic int hold_fill_length(int k);
    if (k < 3)
      return 255;
    if (k == 3)
      return 241;
    return (k == 4) ? 60 : 50;
  endfunction

  task automatic pfc_hold_every_group();
    logic [10:0] handle;

    drain();
    queue_manager(0, 0, 0);
    for (int g = 0; g < lossless_count; g++)
      set_pool_size(g, 2175);
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < lossless_count; g++)
        set_group(p, g, 1000, 8200, 4, 7);

    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < 4; port++)
        for (int g = 0; g < lossless_count; g++) begin
          int          p;
          int          lp;
          logic [29:0] base;
          p    = lane / 2;
          lp   = 4 * (lane % 2) + port;
          base = 30'h0030_0000 | 30'(lane << 12) | 30'(port << 8) | 30'(g << 4);
          for (int k = 0; k < 5; k++)
            send(lane, port, g, hold_fill_length(k), lane_words[lane][port][0], base + 30'(k));
          wait_scripts();
          send(lane, port, g, hold_fill_length(5), lane_words[lane][port][0], base + 30'd5);
          wait_scripts();
          expect_admit(lane, base + 30'd5, 1, "probe of 50 cells under the ceiling of 9,266");
          if (!model.pfc[p][lp][g] || model.ceiling[p][lp][g] != 9266)
            fail($sformatf("bench: partition %0d port %0d group %0d PFC %0b ceiling %0d, 1 and 9,266 expected",
                           p, lp, g, model.pfc[p][lp][g], model.ceiling[p][lp][g]));

          for (int k = 4; k < 6; k++)
            release_marked(lane, base + 30'(k), 1, handle);
          wait_cycles(24);
          if (!model.pfc[p][lp][g] || model.pg_count[p][lp][g] != 1006)
            fail($sformatf("bench: partition %0d port %0d group %0d PFC %0b at %0d cells, set at 1,006 expected",
                           p, lp, g, model.pfc[p][lp][g], model.pg_count[p][lp][g]));

          for (int k = 0; k < 4; k++)
            release_marked(lane, base + 30'(k), 1, handle);
          wait_cycles(24);
          if (model.pfc[p][lp][g])
            fail($sformatf("bench: partition %0d port %0d group %0d PFC still set with the group empty", p, lp, g));
        end
    check_all();
  endtask

  // Every lane fills lossless groups of its ports one after another with no
  // free space, so XOFF is the minimum and each ceiling is latched at a known
  // count. Groups filled earlier stay paused while later ones still run, and
  // the last packet of a group 1 fill is admitted only by the running rule.
  // Probes then land one cell above and at each ceiling. Both ceilings have
  // bit 4 clear.
  //
  //   group  headroom  fill                    count  ceiling
  //   0      2004      31 x 100                3100   3104
  //   1      50        9 x 100, 50, 100        1050   1100
  localparam int CEILING_MIN = 1000;

  function automatic int ceiling_headroom(int g);
    return (g == 0) ? 2004 : 50;
  endfunction

  function automatic int ceiling_fill_count(int g);
    return (g == 0) ? 31 : 11;
  endfunction

  function automatic int ceiling_fill_length(int g, int k);
    if (g == 0 || k < 9 || k == 10)
      return 100;
    return 50;
  endfunction

  function automatic int ceiling_fill_total(int g);
    int total;
    total = 0;
    for (int k = 0; k < ceiling_fill_count(g); k++)
      total += ceiling_fill_length(g, k);
    return total;
  endfunction

  // Count at the PFC rise is the first fill count above the minimum
  function automatic int ceiling_value(int g);
    int total;
    total = 0;
    for (int k = 0; k < ceiling_fill_count(g) && total <= CEILING_MIN; k++)
      total += ceiling_fill_length(g, k);
    return total + ceiling_headroom(g);
  endfunction

  function automatic logic [29:0] ceiling_tag(int lane, int port, int g, int index);
    return 30'h0010_0000 | 30'(lane << 16) | 30'(port << 12) | 30'(g << 8) | 30'(index);
  endfunction

  task automatic pfc_ceiling_boundary();
    int groups;
    int margin;
    int port_order[4] = '{3, 0, 1, 2};

    groups = (L < 2) ? L : 2;
    queue_manager(0, 0, 0);
    for (int g = 0; g < L; g++)
      set_pool_size(g, 0);
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < groups; g++)
        set_group(p, g, CEILING_MIN, ceiling_headroom(g), 0, 0);

    // Fill
    for (int lane = 0; lane < lane_count; lane++)
      for (int g = 0; g < groups; g++)
        for (int i = 0; i < 4; i++)
          for (int k = 0; k < ceiling_fill_count(g); k++)
            send(lane, port_order[i], g, ceiling_fill_length(g, k), lane_words[lane][port_order[i]][0], ceiling_tag(lane, port_order[i], g, k));
    wait_scripts();

    // Probes one cell above and at the ceiling
    for (int lane = 0; lane < lane_count; lane++)
      for (int g = 0; g < groups; g++) begin
        margin = ceiling_value(g) - ceiling_fill_total(g);
        for (int i = 0; i < 4; i++) begin
          send(lane, port_order[i], g, margin + 1, lane_words[lane][port_order[i]][0], ceiling_tag(lane, port_order[i], g, 200));
          send(lane, port_order[i], g, margin, lane_words[lane][port_order[i]][0], ceiling_tag(lane, port_order[i], g, 201));
        end
      end
    wait_scripts();

    for (int lane = 0; lane < lane_count; lane++)
      for (int g = 0; g < groups; g++)
        for (int port = 0; port < 4; port++) begin
          int lp;
          int dropped;
          int index;
          lp      = 4 * (lane % 2) + port;
          dropped = 0;
          for (int k = 0; k < ceiling_fill_count(g); k++) begin
            index = find_held(lane, ceiling_tag(lane, port, g, k));
            if (index < 0 || !held[lane][index].admitted)
              dropped++;
          end
          if (dropped != 0)
            fail($sformatf("lane %0d port %0d group %0d: %0d of %0d packets below the ceiling dropped", lane, port, g, dropped,
                           ceiling_fill_count(g)));
          index = find_held(lane, ceiling_tag(lane, port, g, 200));
          if (index < 0 || held[lane][index].admitted)
            fail($sformatf("lane %0d port %0d group %0d: packet one cell above the ceiling of %0d not dropped", lane, port, g,
                           ceiling_value(g)));
          index = find_held(lane, ceiling_tag(lane, port, g, 201));
          if (index < 0 || !held[lane][index].admitted)
            fail($sformatf("lane %0d port %0d group %0d: packet up to the ceiling of %0d not admitted", lane, port, g, ceiling_value(g)));
          if (model.ceiling[lane / 2][lp][g] != ceiling_value(g) || !model.pfc[lane / 2][lp][g])
            fail($sformatf("bench: model ceiling %0d pfc %0b for lane %0d port %0d group %0d", model.ceiling[lane / 2][lp][g],
                           model.pfc[lane / 2][lp][g], lane, port, g));
        end
    check_partition(0);
    drain();
    check_all();
  endtask

  // Minimum guarantees with bit 19 set while the lossless pools have no free
  // space, so every admission rests on the minimum alone
  task automatic large_minimum();
    int minimum;
    minimum = 524288 + 2000;
    queue_manager(0, 0, 0);
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < group_count; g++)
        set_min(p, g, minimum);
    for (int lane = 0; lane < lane_count; lane++)
      for (int g = 0; g < group_count; g++)
        for (int k = 0; k < 12; k++)
          send(lane, g % 4, g, 255, lane_words[lane][g % 4][0], 30'h0020_0000 | 30'(lane << 16) | 30'(g << 8) | 30'(k));
    wait_scripts();
    for (int lane = 0; lane < lane_count; lane++)
      for (int g = 0; g < group_count; g++)
        for (int k = 0; k < 12; k++) begin
          int index;
          index = find_held(lane, 30'h0020_0000 | 30'(lane << 16) | 30'(g << 8) | 30'(k));
          if (index < 0 || !held[lane][index].admitted)
            fail($sformatf("lane %0d group %0d: packet %0d within the minimum guarantee of %0d dropped", lane, g, k, minimum));
        end
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: releases
  // ==========================================================================
  task automatic test_release();
    logic [10:0] handle_a;
    logic [10:0] handle_b;
    logic [10:0] handle;
    int          word;

    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 100000);
    set_all_groups(3000, 1000, 100, 2);
    set_group(1, L, 0, 0, 0, 7);
    program_rules(1, 30);
    enable_all();

    // Release at the first edge allowed, one group per lane
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'b0001 << (lane % 4);
      lane_tags[lane]   = 8'h01 | (8'h01 << L);
      length_min[lane]  = 1;
      length_max[lane]  = 40;
      qm_oldest_first[lane] = 1;
    end
    queue_manager(1, 100, 0);
    wait_cycles(300);
    drain();
    if (releases_after_enqueue == 0)
      fail("bench: no release at the edge after its enqueue output");
    if (model.charge_and_release == 0)
      fail("bench: no charge and release of one group count in one cycle");
    if (model.pool_double_update == 0)
      fail("bench: no pool count with more than two updates in one cycle");
    check_all();

    // Dropped handles: lane 2 and 3 lossy traffic with a lossy limit of 0
    queue_manager(0, 0, 0);
    for (int lane = 2; lane < 4; lane++) begin
      lane_active[lane] = 1;
      lane_tags[lane]   = 8'hFF << L;
      lane_ports[lane]  = 4'hF;
      length_min[lane]  = 1;
      length_max[lane]  = 255;
    end
    wait_cycles(30);
    stop_traffic();
    check_partition(1);
    if (model.drop_count[1][0] == 0)
      fail("bench: no dropped handle");
    drain();
    check_partition(1);
    reg_write(part(1, REG_REL_EMPTY), 32'h0);
    model.rel_empty[1][0] = 0;
    model.rel_empty[1][1] = 0;
    reg_write(part(1, REG_DROP), 32'h0);
    model.drop_count[1][0] = 0;
    check_partition(1);

    // A handle admitted, released, then reused by a dropped descriptor
    queue_manager(0, 0, 0);
    word = lane_words[2][1][0];
    send(2, 1, 7, 100, word, 30'h4A0);
    wait_scripts();
    release_marked(2, 30'h4A0, 0, handle_a);
    wait_cycles(12);
    for (int i = 0; i < 4; i++)
      send(2, 1, 7, 250, word, 30'h4C0 + 30'(i));
    wait_scripts();
    free_handles[2].push_front(int'(handle_a));
    send(2, 1, 7, 255, word, 30'h4B0);
    wait_scripts();
    if (find_held(2, 30'h4B0) < 0 || held[2][find_held(2, 30'h4B0)].admitted ||
        held[2][find_held(2, 30'h4B0)].desc[63:53] != handle_a)
      fail("bench: the reused handle was not dropped");
    check_partition(1);
    release_marked(2, 30'h4B0, 1, handle_b);
    wait_cycles(12);
    check_partition(1);
    drain();
    queue_manager(0, 0, 0);

    // Repeated release of an admitted handle is charged again
    word = lane_words[4][0][0];
    send(4, 0, 7, 100, word, 30'h5A0);
    send(4, 0, 7, 200, word, 30'h5B0);
    wait_scripts();
    check_pool_and_groups(2, L);
    release_marked(4, 30'h5A0, 0, handle_a);
    wait_cycles(12);
    release_handle(4, handle_a);
    wait_cycles(12);
    check_pool_and_groups(2, L);
    if (model.pg_count[2][0][L] != 100)
      fail($sformatf("bench: model group count %0d after the repeated release", model.pg_count[2][0][L]));
    release_marked(4, 30'h5B0, 1, handle_b);
    wait_cycles(12);
    reg_check(part(2, REG_ERROR), 32'h5, 32'hFFFF_FFFF, "ERROR after a release below zero");
    check_partition(2);
    free_handles[4].push_back(int'(handle_a));
    reg_write(part(2, REG_ERROR), 32'h5);
    model.error_bits[2] = '0;

    // Releases of handles never used since the reset
    for (int lane = 0; lane < lane_count; lane++) begin
      int unused;
      unused = HANDLES - 1;
      while (unused > 0 && handle_used[lane][unused])
        unused--;
      handle = 11'(unused);
      release_handle(lane, handle);
      release_handle(lane, handle);
    end
    wait_cycles(16);
    check_all();
    for (int p = 0; p < part_count; p++) begin
      reg_write(part(p, REG_REL_EMPTY), 32'h1);
      model.rel_empty[p][0] = 0;
      model.rel_empty[p][1] = 0;
      reg_check(part(p, REG_REL_EMPTY), 32'h0, 32'hFFFF_FFFF, "REL_EMPTY after a write");
    end
  endtask

  // ==========================================================================
  // Test: empty-release counts across core resets
  // ==========================================================================
  // Lane n releases base+n+1 handles, all of them empty since the reset
  task automatic release_empty(input int base);
    for (int lane = 0; lane < lane_count; lane++)
      for (int i = 0; i < base + lane + 1; i++)
        release_handle(lane, 11'(i));
  endtask

  task automatic check_rel_empty(input bit cleared, input int base, input string name);
    for (int p = 0; p < part_count; p++) begin
      logic [31:0] expected;
      expected = cleared ? 32'h0 : {16'(base + 2 * p + 2), 16'(base + 2 * p + 1)};
      if ({16'(model.rel_empty[p][1]), 16'(model.rel_empty[p][0])} != expected)
        fail($sformatf("bench: model REL_EMPTY of partition %0d is %0d and %0d", p, model.rel_empty[p][0], model.rel_empty[p][1]));
      reg_check(part(p, REG_REL_EMPTY), expected, 32'hFFFF_FFFF, $sformatf("partition %0d REL_EMPTY %s", p, name));
    end
  endtask

  task automatic test_rel_empty();
    logic [1:0] response;
    bit         done;

    // Counts of every lane, then a core reset
    release_empty(0);
    wait_cycles(32);
    check_rel_empty(0, 0, "after empty releases");
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    wait_cycles(4);
    wait_clear();
    check_rel_empty(1, 0, "after a core reset");

    // A one-cycle rst_n pulse meets a REL_EMPTY write of partition 0 while
    // every lane streams empty releases. The pulse is swept over the write's
    // path to the partition, so that one of them lands in the cycle after
    // the write and with an empty release in flight.
    for (int delay = 0; delay < pulse_count; delay++) begin
      release_empty(60);
      wait_cycles(8);
      watch_delay = delay;
      watch_kind  = WATCH_WRITE_PULSE;
      axi_write(part(0, REG_REL_EMPTY), 32'h0, 4'hF, response, done);
      wait (watch_kind == WATCH_NONE);
      if (!done || (response !== OKAY && response !== SLVERR))
        fail($sformatf("REL_EMPTY write met by a core reset %0d cycles after its handshake: done %b response %b", delay, done, response));

      // Releases still offered are dropped, so that none follows the clear
      wait_cycles(4);
      for (int lane = 0; lane < lane_count; lane++) begin
        forced[lane].delete();
        release_offer_valid[lane] = 0;
      end
      wait_clear();
      check_rel_empty(1, 0, $sformatf("after a one-cycle core reset %0d cycles after a REL_EMPTY write", delay));
    end

    // Counting resumes
    release_empty(2);
    wait_cycles(32);
    check_rel_empty(0, 2, "after the reset pulses");
  endtask

  // ==========================================================================
  // Test: register reset values, access types and errors
  // ==========================================================================
  task automatic check_access(input int address, input logic [31:0] mask, input string name);
    logic [31:0] pattern;
    pattern = $urandom;
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, mask, 32'hFFFF_FFFF, {name, " after writing ones"});
    reg_write(address, pattern);
    reg_check(address, pattern & mask, 32'hFFFF_FFFF, {name, " after writing a pattern"});
    reg_write(address, 32'h0);
    reg_check(address, 32'h0, 32'hFFFF_FFFF, {name, " after writing zero"});
  endtask

  task automatic check_read_only(input int address, input logic [31:0] expected, input string name);
    logic [1:0] response;
    bit         done;
    axi_write(address, 32'hFFFF_FFFF, 4'hF, response, done);
    if (response !== OKAY && response !== SLVERR)
      fail($sformatf("write to read-only %s: response %b", name, response));
    reg_check(address, expected, 32'hFFFF_FFFF, {name, " after a write"});
  endtask

  task automatic check_unmapped(input int address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(address, data, response, done);
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("read of unmapped %h: response %b data %h, expected SLVERR and 0", address, response, data));
    axi_write(address, 32'hFFFF_FFFF, 4'hF, response, done);
    if (response !== SLVERR)
      fail($sformatf("write to unmapped %h: response %b, expected SLVERR", address, response));
  endtask

  int           rw_addresses [$];
  logic [31:0]  rw_masks     [$];

  // Neighbours differ in their low three bits, so a register that takes the
  // next write shows even in the 3-bit ALPHA field
  function automatic logic [31:0] distinct_value(int index);
    return ((32'h9E37_79B9 * 32'(index + 1)) & ~32'h7) | 32'(index % 8);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          done;
    bit          read_done;
    int          offsets[$];

    // Reset values
    reg_check(spine(REG_ID), 32'h414D_0000 | 32'(L), 32'hFFFF_000F, "ID");
    check_all();
    for (int p = 0; p < part_count; p++) begin
      reg_check(part(p, REG_STATUS), 32'h1, 32'hFFFF_FFFF, "STATUS after the clear");
      for (int g = 0; g < group_count; g++) begin
        reg_check(part(p, REG_MIN + 16 * g), 0, 32'hFFFF_FFFF, "MIN reset value");
        reg_check(part(p, REG_HEADROOM + 16 * g), 0, 32'hFFFF_FFFF, "HEADROOM reset value");
        reg_check(part(p, REG_XON + 16 * g), 0, 32'hFFFF_FFFF, "XON_OFFSET reset value");
        reg_check(part(p, REG_ALPHA + 16 * g), 0, 32'hFFFF_FFFF, "ALPHA reset value");
      end
      reg_check(part(p, REG_RULE_INDEX), 0, 32'hFFFF_FFFF, "RULE_INDEX reset value");
      reg_check(part(p, REG_RULE_CMD), 0, 32'hFFFF_FFFF, "RULE_CMD reads 0");
      for (int k = 0; k < word_parts; k++)
        reg_check(part(p, REG_RULE_DATA + 4 * k), 0, 32'hFFFF_FFFF, "RULE_DATA reset value");
    end

    // Read-write fields
    config_begin(-1);
    for (int g = 0; g < group_count; g++)
      check_access(spine(REG_POOL_SIZE + 4 * g), 32'h000F_FFFF, $sformatf("POOL_SIZE %0d", g));
    for (int p = 0; p < part_count; p++) begin
      for (int g = 0; g < group_count; g++) begin
        check_access(part(p, REG_MIN + 16 * g), 32'h000F_FFFF, "MIN");
        check_access(part(p, REG_HEADROOM + 16 * g), 32'h000F_FFFF, "HEADROOM");
        check_access(part(p, REG_XON + 16 * g), 32'h000F_FFFF, "XON_OFFSET");
        check_access(part(p, REG_ALPHA + 16 * g), 32'h0000_0007, "ALPHA");
      end
      check_access(part(p, REG_RULE_INDEX), 32'h0000_01FF, "RULE_INDEX");
      for (int k = 0; k < word_parts; k++)
        check_access(part(p, REG_RULE_DATA + 4 * k), 32'hFFFF_FFFF, "RULE_DATA");
    end

    // Each read-write register keeps its value while the others are written
    rw_addresses.delete();
    rw_masks.delete();
    for (int g = 0; g < group_count; g++) begin
      rw_addresses.push_back(spine(REG_POOL_SIZE + 4 * g));
      rw_masks.push_back(32'h000F_FFFF);
    end
    for (int p = 0; p < part_count; p++) begin
      for (int g = 0; g < group_count; g++) begin
        rw_addresses.push_back(part(p, REG_MIN + 16 * g));
        rw_masks.push_back(32'h000F_FFFF);
        rw_addresses.push_back(part(p, REG_HEADROOM + 16 * g));
        rw_masks.push_back(32'h000F_FFFF);
        rw_addresses.push_back(part(p, REG_XON + 16 * g));
        rw_masks.push_back(32'h000F_FFFF);
        rw_addresses.push_back(part(p, REG_ALPHA + 16 * g));
        rw_masks.push_back(32'h0000_0007);
      end
      rw_addresses.push_back(part(p, REG_RULE_INDEX));
      rw_masks.push_back(32'h0000_01FF);
      for (int k = 0; k < word_parts; k++) begin
        rw_addresses.push_back(part(p, REG_RULE_DATA + 4 * k));
        rw_masks.push_back(32'hFFFF_FFFF);
      end
    end
    foreach (rw_addresses[i]) begin
      reg_write(rw_addresses[i], distinct_value(i));
      if (i > 0)
        reg_check(rw_addresses[i - 1], distinct_value(i - 1) & rw_masks[i - 1], 32'hFFFF_FFFF, "read-write register after a write to the next");
    end
    foreach (rw_addresses[i])
      reg_check(rw_addresses[i], distinct_value(i) & rw_masks[i], 32'hFFFF_FFFF, "read-write register after writes to the others");
    foreach (rw_addresses[i])
      reg_write(rw_addresses[i], 32'h0);
    wait_cycles(20);
    config_end(-1);

    // Read-only registers ignore writes
    check_read_only(spine(REG_ID), dut_id(), "ID");
    for (int g = 0; g < group_count; g++) begin
      check_read_only(spine(REG_TOTAL + 4 * g), 0, "POOL_TOTAL");
      check_read_only(spine(REG_FREE + 4 * g), 0, "POOL_FREE");
    end
    for (int p = 0; p < part_count; p++) begin
      check_read_only(part(p, REG_STATUS), 1, "STATUS");
      check_read_only(part(p, REG_PG_COUNT + 4 * (8 * (p + 3) + 1)), 0, "PG_COUNT");
      check_read_only(part(p, REG_POOL_COUNT), 0, "POOL_COUNT");
      check_read_only(part(p, REG_LIMIT + 4 * L), 0, "LIMIT");
      check_read_only(part(p, REG_PFC_STATE + 4), model.pfc_pins(p) >> 32, "PFC_STATE");
      check_read_only(part(p, REG_ERROR), 0, "ERROR");
      check_read_only(part(p, REG_REL_EMPTY), 0, "REL_EMPTY");
      check_read_only(part(p, REG_DROP + 4), 0, "DROP_COUNT");
    end
    check_read_only(spine(REG_OVERCOMMIT), 0, "OVERCOMMIT");

    // Unmapped addresses
    offsets = '{'h004, 'h00C, 'h038, 'h0A0, 'h0FC, 'h100, 'h800, 'hFFC, 'h1000, 'h4000, 'h7FFC, 'hC000, 'hE000, 'hFFFC};
    foreach (offsets[i])
      check_unmapped(offsets[i]);
    for (int p = 0; p < part_count; p++) begin
      offsets = '{'h028, 'h03C, 'h0C0, 'h0FC, 'h108, 'h10C, 'h120, 'h1FC, 'h3FC, 'h400, 'h800, 'hFFC};
      foreach (offsets[i])
        check_unmapped(part(p, offsets[i]));
    end

    // Partial strobes change nothing
    config_begin(-1);
    reg_write(part(1, REG_MIN), 32'h0001_2345);
    for (int s = 0; s < 15; s++) begin
      axi_write(part(1, REG_MIN), 32'h000F_FFFF, 4'(s), response, done);
      if (response !== SLVERR)
        fail($sformatf("write with wstrb %b: response %b, expected SLVERR", 4'(s), response));
    end
    reg_check(part(1, REG_MIN), 32'h0001_2345, 32'hFFFF_FFFF, "MIN after partial-strobe writes");
    axi_write(spine(REG_POOL_SIZE), 32'h0000_0777, 4'b0011, response, done);
    reg_check(spine(REG_POOL_SIZE), 32'h0, 32'hFFFF_FFFF, "POOL_SIZE after a partial-strobe write");

    // Partition windows stay apart, and address bits 1:0 are ignored
    for (int p = 0; p < part_count; p++)
      reg_write(part(p, REG_HEADROOM + 16 * 2) + 3, 32'h100 + p);
    for (int p = 0; p < part_count; p++)
      reg_check(part(p, REG_HEADROOM + 16 * 2) + 1, 32'h100 + p, 32'hFFFF_FFFF, "HEADROOM of each partition window");

    // A write and a read of one register at the same axi_clk edge
    axi_acquire();
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 16'(part(3, REG_XON));
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h0002_468A;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 16'(part(3, REG_XON));
    s_axi_rready  = 1'b1;
    done      = 0;
    read_done = 0;
    for (int i = 0; i < 200 && !(done && read_done); i++) begin
      bit aw_taken;
      bit ar_taken;
      bit b_taken;
      bit r_taken;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      b_taken  = s_axi_bvalid === 1'b1;
      r_taken  = s_axi_rvalid === 1'b1;
      if (b_taken) begin
        response = s_axi_bresp;
        done     = 1;
      end
      if (r_taken) begin
        read_data     = s_axi_rdata;
        read_response = s_axi_rresp;
        read_done     = 1;
      end
      axi_edge();
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_taken)
        s_axi_arvalid = 1'b0;
      if (b_taken)
        s_axi_bready = 1'b0;
      if (r_taken)
        s_axi_rready = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    axi_lock = 0;
    if (!done || !read_done)
      fail("write and read at one edge: an access never completed");
    else if (response !== OKAY || read_response !== OKAY || read_data !== 32'h0002_468A)
      fail($sformatf("write and read at one edge: bresp %b rresp %b data %h, expected the written 0002468a", response, read_response, read_data));

    // Address without data is not taken alone; a held response waits for bready
    axi_acquire();
    axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = 16'(part(0, REG_HEADROOM));
    s_axi_wdata   = 32'h0000_0ABC;
    s_axi_wstrb   = 4'hF;
    repeat (4) begin
      axi_edge();
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)
        fail("awready or wready high while wvalid is low");
    end
    s_axi_wvalid = 1'b1;
    done = 0;
    for (int i = 0; i < 50 && !done; i++) begin
      done = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      axi_edge();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (s_axi_bvalid !== 1'b1)
      axi_edge();
    repeat (3) begin
      axi_edge();
      if (s_axi_bvalid !== 1'b1)
        fail("bvalid fell before bready");
    end
    s_axi_bready = 1'b1;
    axi_edge();
    s_axi_bready = 1'b0;
    axi_lock = 0;
    reg_check(part(0, REG_HEADROOM), 32'h0ABC, 32'hFFFF_FFFF, "HEADROOM after a write with held response");
    config_end(-1);

    // Rule words of every lane written and read back; commands 0 and 3 do nothing
    for (int lane = 0; lane < lane_count; lane++) begin
      write_rule(lane, int'($urandom % 256), {$urandom, $urandom, $urandom, $urandom});
      write_rule(lane, 255 - lane, {$urandom, $urandom, $urandom, $urandom});
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int w = 0; w < word_count; w++)
        if (model.change_last[lane][w] >= 0)
          check_rule(lane, w);
    end
    for (int k = 0; k < word_parts; k++)
      reg_write(part(2, REG_RULE_DATA + 4 * k), 32'hC0DE_0000 + k);
    reg_write(part(2, REG_RULE_CMD), 32'd3);
    reg_write(part(2, REG_RULE_CMD), 32'd0);
    for (int k = 0; k < word_parts; k++)
      reg_check(part(2, REG_RULE_DATA + 4 * k), 32'hC0DE_0000 + k, 32'hFFFF_FFFF, "RULE_DATA after commands 3 and 0");

    // Enable, PFC state and limits
    config_begin(-1);
    for (int g = 0; g < group_count; g++) begin
      reg_write(spine(REG_POOL_SIZE + 4 * g), 32'(5000 * (g + 1)));
      model.pool_size[g] = 5000 * (g + 1);
    end
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < group_count; g++) begin
        reg_write(part(p, REG_MIN + 16 * g), 32'(100 * p + g));
        model.min_guarantee[p][g] = 100 * p + g;
        reg_write(part(p, REG_HEADROOM + 16 * g), 32'h0);
        model.headroom[p][g] = 0;
        reg_write(part(p, REG_XON + 16 * g), 32'h0);
        model.xon_offset[p][g] = 0;
        reg_write(part(p, REG_ALPHA + 16 * g), 32'(g % 4));
        model.alpha[p][g] = g % 4;
      end
    wait_cycles(20);
    config_end(-1);
    enable_all();
    wait_cycles(20);
    check_all();
  endtask

  function automatic logic [31:0] dut_id();
    return 32'h414D_0000 | 32'(L);
  endfunction

  // ==========================================================================
  // Test: demotion at the last lossless tag, directed cases
  // ==========================================================================
  localparam int DEMOTE_WORD = 40;
  localparam int PLAIN_WORD  = 44;

  logic [19:0] outcome_table [16];

  // PRIORITY of each entry differs from the tag that a bounce gives, so an
  // entry whose priority should be ignored shows at the enqueue output
  function automatic logic [127:0] tag_rule_word(input logic [7:0] bounce_tags, input int priority_base);
    logic [127:0] word;
    for (int k = 0; k < 16; k++)
      word[8*k +: 8] = {4'(k), 3'(priority_base + k), bounce_tags[k % 8]};
    return word;
  endfunction

  task automatic send_odd(input int lane, input int port, input int tag, input int length, input int word, input bit odd,
                          input logic [29:0] metadata);
    script[lane].push_back(make_desc(0, length, tag, {word[5:0], odd}, ingress_of(lane, port), metadata));
  endtask

  task automatic expect_admit(input int lane, input logic [29:0] metadata, input bit admitted, input string what);
    int index;
    index = find_held(lane, metadata);
    if (index < 0)
      fail($sformatf("bench: lane %0d has no outstanding descriptor for %s", lane, what));
    else if (held[lane][index].admitted != admitted)
      fail($sformatf("lane %0d %s: admit=%b, expected %b", lane, what, held[lane][index].admitted, admitted));
  endtask

  // Case table of the interface against the model's rewrite
  task automatic check_outcome_table();
    $readmemh("tests/cases/demotion_outcomes.memh", outcome_table);
    if (L != 2)
      fail($sformatf("bench: tests/cases/demotion_outcomes.memh holds the cases for L = 2, the design has L = %0d", L));
    for (int row = 0; row < 16; row++) begin
      lookup_t     result;
      logic [7:0]  entry;
      logic [19:0] expected;
      entry    = {4'h0, 3'd5, 1'(row >> 3)};
      result   = model.rewrite(3'(row % 8), entry);
      expected = outcome_table[row];
      if ($isunknown(expected)) begin
        fail($sformatf("case table row %0d unreadable", row));
        continue;
      end
      if (int'(expected[15:12]) != int'(result.tag) ||
          (expected[11:8] == 4'h8 ? result.priority_value != 3'd5 : int'(expected[11:8]) != int'(result.priority_value)) ||
          int'(expected[7:4]) != result.group || int'(expected[3:0]) != result.pool ||
          int'(expected[19:16]) != (result.demoted ? L : result.group))
        fail($sformatf("model: tag %0d BOUNCE %0d gives tag %0d priority %0d group %0d pool %0d demoted %0b, case table %h",
                       row % 8, row / 8, result.tag, result.priority_value, result.group, result.pool, result.demoted, expected));
    end
  endtask

  // Five demoted packets from port 0 of lane 0 with the lossy pool full,
  // of which the first four fit under the ceiling of group L-1
  task automatic demote_to_ceiling(input int length, input logic [29:0] metadata, input int group_cells, input int pool_cells,
                                   input string what);
    for (int i = 0; i < 5; i++)
      send(0, 0, L - 1, length, DEMOTE_WORD, metadata + 30'(i));
    wait_scripts();
    for (int i = 0; i < 5; i++)
      expect_admit(0, metadata + 30'(i), i < 4, $sformatf("demoted packet %0d of %0d cells %s", i, length, what));
    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'(group_cells), 32'hFFFF_FFFF, $sformatf("PG_COUNT of group L-1 %s", what));
    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'(pool_cells), 32'hFFFF_FFFF, $sformatf("POOL_COUNT of the lossy pool %s", what));
    reg_check(spine(REG_FREE + 4 * L), 32'd0, 32'hFFFF_FFFF, "POOL_FREE of the lossy pool");
  endtask

  task automatic test_demotion();
    int          pool_expected [PARTS][G];
    int          group_expected[PARTS][PORTS][G];
    int          drops_before;
    int          admits_before;
    int          demoted_before;
    logic [10:0] handle;

    check_outcome_table();

    // Every tag with and without a bounce, on both bytes of a word
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 400000);
    set_all_groups(100000, 0, 0, 0);
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < 4; port++) begin
        lane_words[lane][port].delete();
        lane_words[lane][port].push_back(PLAIN_WORD + port);
        write_rule(lane, {port[1:0], 6'(DEMOTE_WORD + port)}, tag_rule_word(8'hFF, 5));
        write_rule(lane, {port[1:0], 6'(PLAIN_WORD + port)}, tag_rule_word(8'h00, 3));
      end
    enable_all();
    random_upper_ingress = 1;

    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < group_count; g++) begin
        pool_expected[p][g] = 0;
        for (int lp = 0; lp < port_count; lp++)
          group_expected[p][lp][g] = 0;
      end
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < 4; port++)
        for (int tag = 0; tag < 8; tag++)
          for (int bounce = 0; bounce < 2; bounce++) begin
            int          length;
            logic [19:0] row;
            length = 1 + 16 * tag + 4 * port + 2 * bounce + lane % 2;
            row    = outcome_table[8 * bounce + tag];
            send_odd(lane, port, tag, length, bounce ? DEMOTE_WORD + port : PLAIN_WORD + port, 1'((tag + port) % 2),
                     30'h0300_0000 | 30'(lane << 12) | 30'(port << 8) | 30'(tag << 4) | 30'(bounce));
            pool_expected[lane / 2][int'(row[3:0])] += length;
            group_expected[lane / 2][4 * (lane % 2) + port][int'(row[7:4])] += length;
          end
    wait_scripts();
    if (bounce_demotions != LANES * 4)
      fail($sformatf("bench: %0d demotions seen at the enqueue outputs, %0d sent", bounce_demotions, LANES * 4));
    for (int p = 0; p < part_count; p++)
      for (int g = 0; g < group_count; g++) begin
        reg_check(part(p, REG_POOL_COUNT + 4 * g), 32'(pool_expected[p][g]), 32'hFFFF_FFFF,
                  $sformatf("partition %0d POOL_COUNT %0d by the case table", p, g));
        for (int lp = 0; lp < port_count; lp++)
          if (model.pg_count[p][lp][g] != group_expected[p][lp][g])
            fail($sformatf("model: partition %0d port %0d group %0d count %0d, case table %0d", p, lp, g,
                           model.pg_count[p][lp][g], group_expected[p][lp][g]));
      end
    check_all();
    drain();
    check_all();
    random_upper_ingress = 0;

    // Lossy pool at its size: a demoted packet is admitted only up to the
    // minimum guarantee and headroom of group L-1. The lossy group's own
    // minimum and headroom are set high to show that they are not used.
    queue_manager(0, 0, 0);
    set_pool_size(L, 0);
    set_group(0, L - 1, 300, 700, 0, 0);
    set_group(0, L, 5000, 9000, 0, 0);
    drops_before   = model.drop_count[0][0];
    demoted_before = model.demoted_drops;
    for (int i = 0; i < 11; i++)
      send(0, 0, L - 1, 100, DEMOTE_WORD, 30'h0310_0000 + 30'(i));
    send(0, 0, L - 1, 200, PLAIN_WORD, 30'h0310_0100);
    send(0, 0, L - 1, 1, DEMOTE_WORD, 30'h0310_0101);
    wait_scripts();
    for (int i = 0; i < 11; i++)
      expect_admit(0, 30'h0310_0000 + 30'(i), i < 10, $sformatf("demoted packet %0d of 100 cells against 300 + 0 + 700", i));
    expect_admit(0, 30'h0310_0100, 1, "packet of group L-1 on its own pool with the lossy pool full");
    expect_admit(0, 30'h0310_0101, 0, "demoted packet of 1 cell above 1,000 cells");
    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd1200, 32'hFFFF_FFFF, "PG_COUNT of group L-1 with demoted packets");
    reg_check(part(0, REG_PG_COUNT + 4 * L), 32'd0, 32'hFFFF_FFFF, "PG_COUNT of the lossy group of port 0");
    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'd1000, 32'hFFFF_FFFF, "POOL_COUNT of the lossy pool");
    reg_check(part(0, REG_POOL_COUNT + 4 * (L - 1)), 32'd200, 32'hFFFF_FFFF, "POOL_COUNT of pool L-1");
    reg_check(part(0, REG_LIMIT + 4 * (L - 1)), 32'(300 + 400000 - 200), 32'hFFFF_FFFF, "LIMIT of group L-1 from pool L-1 alone");
    reg_check(part(0, REG_PFC_STATE), 32'h0, 32'hFFFF_FFFF, "PFC_STATE with the lossy pool full");

    // Both drops are demoted, and neither pauses priority L-1
    if (model.demoted_drops - demoted_before != 2)
      fail($sformatf("model: %0d demoted drops with the lossy pool full, 2 expected", model.demoted_drops - demoted_before));
    reg_check(part(0, REG_DROP), 32'(drops_before + 2), 32'hFFFF_FFFF, "DROP_COUNT of lane 0 after two demoted drops");
    if (first_pfc_edge[0][0][L - 1] >= 0)
      fail($sformatf("pfc_xoff of port 0 priority L-1 rose after edge %0d while demoted packets were dropped",
                     first_pfc_edge[0][0][L - 1]));
    check_pool_and_groups(0, L - 1);
    check_pool_and_groups(0, L);
    check_partition(0);
    drain();
    queue_manager(0, 0, 0);

    // Lossy pool still at its size. Port 0 fills group L-1 with demoted
    // packets up to 144 + 256 cells, partition 1 then fills pool L-1 under
    // its own minimum, PFC of group L-1 rises and latches 384 + 256, and
    // four more demoted packets reach the ceiling. The XON offset keeps
    // PFC set while pool L-1 frees space later in the case.
    set_pool_size(L - 1, 2000);
    set_group(0, L - 1, 144, 256, 2000, 0);
    set_group(1, L - 1, 5000, 0, 0, 0);
    for (int i = 0; i < 7; i++)
      send(0, 0, L - 1, 64, DEMOTE_WORD, 30'h0318_0000 + 30'(i));
    wait_scripts();
    for (int i = 0; i < 7; i++)
      expect_admit(0, 30'h0318_0000 + 30'(i), i < 6, $sformatf("demoted packet %0d of 64 cells against 144 + 0 + 256", i));
    if (model.pfc[0][0][L - 1] || first_pfc_edge[0][0][L - 1] >= 0)
      fail("PFC of group L-1 set at 384 cells with pool L-1 free");

    for (int i = 0; i < 8; i++)
      send(2, 0, L - 1, 255, PLAIN_WORD, 30'h0318_0100 + 30'(i));
    wait_scripts();
    if (first_pfc_edge[0][0][L - 1] < 0)
      fail("pfc_xoff of port 0 priority L-1 did not rise with pool L-1 full");
    if (model.ceiling[0][0][L - 1] != 640)
      fail($sformatf("model: ceiling of group L-1 is %0d, 384 + 256 expected", model.ceiling[0][0][L - 1]));
    reg_check(part(0, REG_PFC_STATE), 32'h1 << (L - 1), 32'hFFFF_FFFF, "PFC_STATE with pool L-1 full");

    demote_to_ceiling(64, 30'h0318_0010, 640, 640, "under the ceiling of 640");
    if (model.total[L] > 144 + 2 * 256)
      fail($sformatf("model: lossy pool holds %0d cells of demoted packets, beyond 144 + 2 x 256", model.total[L]));
    note($sformatf("lossy pool of size 0 holds %0d cells of group L-1 after PFC rose", model.total[L]));
    check_spine();
    check_pool_and_groups(0, L - 1);
    check_pool_and_groups(0, L);
    check_pool_and_groups(1, L - 1);
    drain();
    queue_manager(0, 0, 0);

    // Paused group L-1 with 1,000 cells in pool L-1. Three of its packets
    // are released and demoted packets take their place in the lossy pool
    // up to the ceiling of 1,256, so the lossy pool ends with 1,000 cells,
    // more than the minimum and twice the headroom.
    for (int i = 0; i < 4; i++)
      send(0, 0, L - 1, 250, PLAIN_WORD, 30'h0318_0200 + 30'(i));
    wait_scripts();
    for (int i = 0; i < 4; i++)
      send(2, 0, L - 1, 255, PLAIN_WORD, 30'h0318_0300 + 30'(i));
    wait_scripts();
    if (model.ceiling[0][0][L - 1] != 1256)
      fail($sformatf("model: ceiling of group L-1 is %0d, 1,000 + 256 expected", model.ceiling[0][0][L - 1]));
    for (int i = 0; i < 3; i++)
      release_marked(0, 30'h0318_0200 + 30'(i), 1, handle);
    wait_cycles(30);
    if (!model.pfc[0][0][L - 1])
      fail("bench: PFC of group L-1 fell at 250 cells with XON 144");
    demote_to_ceiling(250, 30'h0318_0210, 1250, 1000, "under the ceiling of 1,256 after releases of pool L-1");
    note($sformatf("lossy pool of size 0 holds %0d cells of group L-1 after its pool L-1 packets were released", model.total[L]));
    check_spine();
    check_pool_and_groups(0, L - 1);
    check_pool_and_groups(0, L);
    check_partition(0);
    drain();
    queue_manager(0, 0, 0);
    first_pfc_edge[0][0][L - 1] = -1;

    // Pool L-1 at its size, lossy pool free: XOFF of group L-1 is its
    // minimum, and a demoted packet passes XOFF plus headroom on the shared
    // term of the lossy pool (300 + (40,000 >> 2) + 50)
    set_pool_size(L - 1, 0);
    set_pool_size(L, 40000);
    set_group(0, L - 1, 300, 50, 0, 0);
    set_group(0, L, 0, 0, 0, 2);
    send(0, 0, L - 1, 255, DEMOTE_WORD, 30'h0320_0000);
    wait_scripts();
    if (model.pfc[0][0][L - 1])
      fail("bench: PFC of group L-1 set at 255 cells with XOFF 300");
    send(0, 0, L - 1, 255, DEMOTE_WORD, 30'h0320_0001);
    wait_scripts();
    expect_admit(0, 30'h0320_0000, 1, "demoted packet under the minimum guarantee");
    expect_admit(0, 30'h0320_0001, 1, "demoted packet to 510 cells on the lossy pool's free space");
    if (model.demoted_above_group == 0)
      fail("bench: no demoted admission above XOFF plus headroom of group L-1");
    if (first_pfc_edge[0][0][L - 1] < 0)
      fail("PFC of priority L-1 never rose for demoted packets");
    reg_check(part(0, REG_PFC_STATE), 32'h1 << (L - 1), 32'hFFFF_FFFF, "PFC_STATE after demoted packets passed XOFF");
    if (model.ceiling[0][0][L - 1] != 560)
      fail($sformatf("model: ceiling of group L-1 is %0d, 510 + 50 expected", model.ceiling[0][0][L - 1]));

    // Ceiling 560 is shared by demoted and other packets of the group
    send(0, 0, L - 1, 51, PLAIN_WORD, 30'h0320_0002);
    send(0, 0, L - 1, 51, DEMOTE_WORD, 30'h0320_0003);
    send(0, 0, L - 1, 50, DEMOTE_WORD, 30'h0320_0004);
    send(0, 0, L - 1, 1, PLAIN_WORD, 30'h0320_0005);
    send(0, 0, L - 1, 1, DEMOTE_WORD, 30'h0320_0006);
    wait_scripts();
    expect_admit(0, 30'h0320_0002, 0, "packet of group L-1 one cell above the ceiling");
    expect_admit(0, 30'h0320_0003, 0, "demoted packet one cell above the ceiling");
    expect_admit(0, 30'h0320_0004, 1, "demoted packet up to the ceiling");
    expect_admit(0, 30'h0320_0005, 0, "packet of group L-1 at a full ceiling");
    expect_admit(0, 30'h0320_0006, 0, "demoted packet at a full ceiling");
    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd560, 32'hFFFF_FFFF, "PG_COUNT of group L-1 at the ceiling");
    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'd560, 32'hFFFF_FFFF, "POOL_COUNT of the lossy pool at the ceiling");
    reg_check(part(0, REG_POOL_COUNT + 4 * (L - 1)), 32'd0, 32'hFFFF_FFFF, "POOL_COUNT of pool L-1 after demoted packets");
    check_partition(0);

    // Releases of demoted packets while lossy probes of port 4 wait on the
    // 40 free cells of the lossy pool. The first probe admitted after each
    // release and the PFC fall at XON 300 show the edge of both returns.
    set_pool_size(L, 600);
    set_group(0, L, 0, 0, 0, 0);
    lane_words[1][0].delete();
    lane_words[1][0].push_back(PLAIN_WORD);
    lane_active[1] = 1;
    lane_rate[1]   = 100;
    lane_ports[1]  = 4'b0001;
    lane_tags[1]   = 8'h01 << L;
    length_min[1]  = 30;
    length_max[1]  = 30;
    wait_cycles(40);
    drops_before  = model.drops_lossy;
    admits_before = model.admits_by_limit;
    release_marked(0, 30'h0320_0001, 1, handle);
    wait_cycles(40);
    if (!model.pfc[0][0][L - 1])
      fail("bench: PFC of group L-1 fell at 305 cells with XON 300");
    release_marked(0, 30'h0320_0004, 1, handle);
    wait_cycles(40);
    if (model.pfc[0][0][L - 1])
      fail("bench: PFC of group L-1 still set at 255 cells with XON 300");
    stop_traffic();
    if (model.drops_lossy == drops_before || model.admits_by_limit == admits_before)
      fail($sformatf("bench: lossy probes saw %0d drops and %0d admissions around the releases",
                     model.drops_lossy - drops_before, model.admits_by_limit - admits_before));
    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd255, 32'hFFFF_FFFF, "PG_COUNT of group L-1 after two demoted releases");
    reg_check(part(0, REG_PFC_STATE), 32'h0, 32'hFFFF_FFFF, "PFC_STATE after demoted releases");
    check_pool_and_groups(0, L - 1);
    check_pool_and_groups(0, L);
    check_partition(0);
    drain();
    check_all();
    if (model.demoted_releases < LANES * 4 + 13)
      fail($sformatf("bench: %0d releases of demoted packets", model.demoted_releases));
  endtask

  // ==========================================================================
  // Test: demotion in traffic
  // ==========================================================================
  task automatic test_demotion_traffic();
    logic [127:0] word_data;
    int           size;
    int           total_l1;
    int           total_l;

    open_config(200000);
    set_all_groups(2000, 2000, 300, 2);
    program_rules(1, 30);
    for (int lane = 0; lane < lane_count; lane++) begin
      write_rule(lane, {2'd0, 6'(DEMOTE_WORD)}, tag_rule_word(8'hFF, 5));
      write_rule(lane, {2'd0, 6'(PLAIN_WORD)}, tag_rule_word(8'h00, 3));
    end
    enable_all();

    // Bounce flags of tag L-1 toggled while lanes 0 to 3 send only that
    // tag; descriptors in a command's window are resolved by their tag
    ready_drops_allowed = 1;
    for (int lane = 0; lane < lane_count; lane++)
      expect_ing_ready[lane] = 1;
    bounce_changes = 1;
    traffic(1, 100, 1, 255, 8'hFF);
    for (int lane = 0; lane < 4; lane++)
      lane_tags[lane] = 8'h01 << (L - 1);
    queue_manager(1, 100, 16);
    for (int lane = 0; lane < lane_count; lane++)
      qm_oldest_first[lane] = 1;
    wait_cycles(100);
    for (int i = 0; i < 24; i++) begin
      int lane;
      int port;
      int word;
      lane = i % 4;
      port = int'($urandom % 4);
      word = {port[1:0], 6'(lane_words[lane][port][0])};
      word_data = model.rule[lane][word];
      word_data[8 * (L - 1)]     = ~word_data[8 * (L - 1)];
      word_data[8 * (L - 1 + 8)] = ~word_data[8 * (L - 1 + 8)];
      write_rule(lane, word, word_data);
      wait_cycles(random_range(4, 30));
      if (i == 11) begin
        queue_manager(0, 0, 0);
        wait_cycles(60);
        stop_traffic();
        total_l1 = 0;
        total_l  = 0;
        for (int p = 0; p < 2; p++) begin
          total_l1 += model.pool_count[p][L - 1];
          total_l  += model.pool_count[p][L];
        end
        if (total_l1 == 0 || total_l == 0)
          fail($sformatf("bench: pools L-1 and L of partitions 0 and 1 hold %0d and %0d cells", total_l1, total_l));
        check_all();
        traffic(1, 100, 1, 255, 8'hFF);
        for (int lane = 0; lane < 4; lane++)
          lane_tags[lane] = 8'h01 << (L - 1);
        queue_manager(1, 100, 16);
      end
    end
    wait_cycles(100);
    note($sformatf("%0d descriptors read the old and %0d the new word of a changing bounce flag", resolved_old, resolved_new));
    if (resolved_old == 0 || resolved_new == 0)
      fail("bench: no descriptor met a bounce flag of tag L-1 while it changed");
    if (model.demoted_release_with_charge == 0)
      fail("bench: no demoted release and charge of group L-1 of one port at one edge");
    drain();
    check_all();
    bounce_changes = 0;

    // Lossy pool of 10,000 cells filled by demoted packets from every lane.
    // Group L-1 has no minimum or headroom, so the overshoot bound holds.
    size = 10000;
    set_pool_size(L, size);
    reg_write(spine(REG_PEAK + 4 * L), 32'h0);
    model.clear_peak(L);
    for (int p = 0; p < part_count; p++) begin
      set_group(p, L - 1, 0, 0, 0, 0);
      set_group(p, L, 0, 0, 0, 0);
    end
    queue_manager(0, 0, 0);
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_words[lane][0].delete();
      lane_words[lane][0].push_back(DEMOTE_WORD);
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'b0001;
      lane_tags[lane]   = 8'h01 << (L - 1);
      length_min[lane]  = 255;
      length_max[lane]  = 255;
    end
    wait_cycles(60);
    stop_traffic();
    if (model.demoted_drops == 0)
      fail("bench: no demoted packet dropped with the lossy pool full");
    if (model.peak[L] > size + OVERSHOOT)
      fail($sformatf("model: lossy pool peak %0d beyond the size plus %0d", model.peak[L], OVERSHOOT));
    begin
      logic [31:0] peak;
      reg_read(spine(REG_PEAK + 4 * L), peak);
      if (peak > size + OVERSHOOT)
        fail($sformatf("POOL_PEAK %0d of the lossy pool beyond the size plus %0d", peak, OVERSHOOT));
      note($sformatf("lossy pool of size %0d peaked at %0d cells under demoted traffic", size, peak));
    end
    check_spine();
    for (int p = 0; p < part_count; p++) begin
      check_pool_and_groups(p, L - 1);
      check_pool_and_groups(p, L);
    end

    // With the lossy pool full, group L-1 still admits on its own pool
    if (model.free_space[L] != 0)
      fail($sformatf("bench: lossy pool has %0d free cells after the burst", model.free_space[L]));
    send(0, 0, L - 1, 200, PLAIN_WORD, 30'h0330_0000);
    send(0, 0, L - 1, 200, DEMOTE_WORD, 30'h0330_0001);
    wait_scripts();
    expect_admit(0, 30'h0330_0000, 1, "packet of group L-1 with the lossy pool full");
    expect_admit(0, 30'h0330_0001, 0, "demoted packet with the lossy pool full and no headroom");
    check_all();
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: register reset at the edge of a register answer
  // ==========================================================================
  // axi_rst_n is low at one axi_clk edge, swept over the edges after an
  // access's address transfer, so that one step of the sweep meets the edge
  // at which the partition's answer reaches the slave. The master drives the
  // pins here, because the first read after the reset is raised in the
  // cycle after that edge.
  localparam int SWEEP_EDGES = 16;
  localparam int MIN_WRITTEN = 'h100;

  task automatic abandoned_access(input bit write, input int delay, output bit answered);
    bit          taken;
    bit          address_taken;
    int          responses;
    int          quiet;
    longint      reset_edge;
    string       kind;

    if (write)
      kind = "write of MIN";
    else
      kind = "read of ALPHA";
    axi_acquire();
    axi_edge();
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = 16'(part(0, REG_MIN));
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = 32'(MIN_WRITTEN);
      s_axi_wstrb   = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = 16'(part(0, REG_ALPHA + 16 * 2));
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Address transfer
    taken = 0;
    for (int i = 0; i < 200 && !taken; i++) begin
      taken = write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
      axi_edge();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!taken)
      fail($sformatf("AXI %s never taken before the reset sweep step %0d", kind, delay));

    // The answer may complete the access before the reset
    answered = 0;
    for (int i = 0; i < delay; i++) begin
      answered |= (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1);
      axi_edge();
    end
    answered |= (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1);

    // Reset at one edge
    axi_rst_n = 1'b0;
    axi_edge();
    reset_edge = cycle;
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
      fail($sformatf("%s reset %0d axi_clk edges after its address transfer: after the edge with axi_rst_n low, awready=%b wready=%b arready=%b bvalid=%b rvalid=%b, all must be low",
                     kind, delay + 1, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

    // First read after the reset, raised in the next cycle
    axi_rst_n     = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 16'(part(0, REG_MIN));
    address_taken = 0;
    responses     = 0;
    quiet         = 0;
    for (int i = 0; i < 400 && quiet < 16; i++) begin
      bit address_now;
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_bvalid === 1'b1)
        fail($sformatf("%s abandoned at the reset edge %0d: write response shown %0d cycles later", kind, reset_edge, cycle - reset_edge));
      if (s_axi_rvalid === 1'b1) begin
        responses++;
        if (!address_taken)
          fail($sformatf("%s abandoned at the reset edge %0d: read response (data %h) shown %0d cycles later, before the next read's address transfer",
                         kind, reset_edge, s_axi_rdata, cycle - reset_edge));
        else if (s_axi_rresp !== OKAY || s_axi_rdata !== 32'(MIN_WRITTEN))
          fail($sformatf("first read of MIN after the reset: response %b data %h, expected OKAY and %h", s_axi_rresp, s_axi_rdata, MIN_WRITTEN));
      end
      axi_edge();
      if (address_now) begin
        address_taken = 1;
        s_axi_arvalid = 1'b0;
      end
      if (responses != 0)
        quiet++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    axi_lock      = 0;
    if (responses != 1)
      fail($sformatf("first read after a reset that abandoned a %s: %0d responses, exactly 1 expected", kind, responses));
  endtask

  task automatic test_axi_reset_response();
    bit answered;
    int swept;

    open_config(80000);
    set_min(0, 0, MIN_WRITTEN);
    program_rules(2, 40);
    enable_all();

    // Lossy traffic runs throughout, untouched by the resets
    traffic(1, 100, 1, 255, 8'hFF << L);
    queue_manager(1, 100, 30);
    wait_cycles(100);

    for (int write = 0; write < 2; write++) begin
      string kind;
      if (write != 0)
        kind = "write";
      else
        kind = "read";
      swept = 0;
      for (int delay = 0; delay < SWEEP_EDGES; delay++) begin
        abandoned_access(write != 0, delay, answered);
        wait_cycles(8);
        if (answered)
          break;
        swept++;
      end
      note($sformatf("%s: reset at %0d successive edges after the address transfer before the answer completed the access",
                     kind, swept));
      if (swept == 0 || swept == SWEEP_EDGES)
        fail($sformatf("bench: the %s sweep did not reach the edge of the answer", kind));
    end

    reg_check(part(0, REG_MIN), 32'(MIN_WRITTEN), 32'hFFFF_FFFF, "MIN after the register resets");
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: port readies at a core reset with every source valid
  // ==========================================================================
  // Transfers are counted at the rising edge itself, where valid and ready
  // hold the values that the edge takes.
  bit     port_watch_on;
  longint port_watch_first;
  longint rel_watch_last;
  int     ing_transfers;
  int     rel_transfers;
  int     valid_gaps;

  always @(posedge clk) begin
    longint edge_now;
    edge_now = cycle + 1;
    if (port_watch_on && edge_now >= port_watch_first) begin
      if (edge_now <= port_watch_first + 1 && (ing_valid !== 8'hFF || rel_valid !== 8'hFF))
        valid_gaps++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (ing_valid[lane] === 1'b1 && ing_ready[lane] === 1'b1) begin
          ing_transfers++;
          fail($sformatf("lane %0d descriptor transferred at edge %0d, rst_n low from edge %0d", lane, edge_now, reset_low_edge));
        end
        if (edge_now <= rel_watch_last && rel_valid[lane] === 1'b1 && rel_ready[lane] === 1'b1) begin
          rel_transfers++;
          fail($sformatf("lane %0d release transferred at edge %0d, rst_n low from edge %0d", lane, edge_now, reset_low_edge));
        end
      end
    end
  end

  task automatic test_core_reset_ready();
    int lengths [3] = '{1, 1, 5};

    open_config(400000);
    program_rules(2, 40);
    enable_all();
    traffic(1, 100, 1, 255, 8'hFF);
    queue_manager(1, 100, 40);
    wait_cycles(200);

    for (int i = 0; i < 3; i++) begin
      // The two one-edge resets fall on the two phases of axi_clk
      while (cycle % 2 != i % 2)
        @(negedge clk);
      valid_gaps    = 0;
      ing_transfers = 0;
      rel_transfers = 0;
      assert_core_reset();
      port_watch_first = reset_low_edge + 2;
      rel_watch_last   = 64'h7FFF_FFFF_FFFF_FFFF;
      port_watch_on    = 1;
      if (lengths[i] > 1)
        wait_cycles(lengths[i] - 1);
      release_core_reset();
      rel_watch_last = reset_high_edge + CLEAR_CYCLES;
      wait_cycles(4);
      if (valid_gaps != 0)
        fail($sformatf("bench: not every lane offered a descriptor and a release at edges %0d and %0d", port_watch_first,
                       port_watch_first + 1));

      // Old handles come back, then software opens the lanes again
      wait_clear();
      while (old_handles() != 0)
        @(negedge clk);
      wait_cycles(8);
      port_watch_on = 0;
      note($sformatf("core reset of %0d edges from edge %0d: %0d descriptors and %0d releases transferred after edge %0d",
                     lengths[i], reset_low_edge, ing_transfers, rel_transfers, reset_low_edge + 1));
      open_config(400000);
      enable_all();
      wait_cycles(200);
    end
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: XON_OFFSET written while PFC is set
  // ==========================================================================
  // Tag t uses pool t with no bounce anywhere
  task automatic plain_rules();
    logic [127:0] plain;
    plain = '0;
    for (int k = 0; k < entry_count; k++)
      plain[8*k +: 8] = {4'h0, 3'(k % 8), 1'b0};
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < word_parts; port++) begin
        lane_words[lane][port].delete();
        lane_words[lane][port].push_back(10 + port);
        write_rule(lane, {port[1:0], 6'(10 + port)}, plain);
      end
  endtask

  // A pfc_xoff bit that must stay high
  bit pfc_watch_on;
  int pfc_watch_bit;

  always @(negedge clk) begin
    if (pfc_watch_on && pfc_xoff[pfc_watch_bit] !== 1'b1) begin
      fail($sformatf("pfc_xoff bit %0d fell after edge %0d with the group count above XON", pfc_watch_bit, cycle));
      pfc_watch_on = 0;
    end
  end

  // Nine 240-cell packets in a pool of 4,000 raise PFC at 2,160 cells. Four
  // releases leave 1,200 cells with LIMIT 2,800 and XON 0, and an XON_OFFSET
  // of 2,000 then puts XON at 800, so PFC stays set.
  task automatic test_xon_offset_write();
    logic [10:0] handle;

    plain_rules();
    for (int g = 0; g < 2 && g < L; g++) begin
      int          p;
      int          lane;
      int          port;
      int          lp;
      int          pin;
      logic [29:0] base;
      p    = (g == 0) ? 0 : 3;
      lane = 2 * p + g;
      port = (g == 0) ? 0 : 2;
      lp   = 4 * (lane % 2) + port;
      pin  = 64 * p + 8 * lp + g;
      base = 30'h0040_0000 | 30'(g << 8);
      for (int q = 0; q < group_count; q++)
        set_pool_size(q, (q == g) ? 4000 : 1048575);
      set_all_groups(0, 20000, 3000, 0);
      if (g == 0)
        enable_all();

      for (int i = 0; i < 9; i++)
        send(lane, port, g, 240, lane_words[lane][port][0], base + 30'(i));
      wait_scripts();
      if (pfc_xoff[pin] !== 1'b1)
        fail($sformatf("pfc_xoff bit %0d low at 2,160 cells with XOFF 1,840", pin));
      for (int i = 0; i < 4; i++)
        release_marked(lane, base + 30'(i), 1, handle);
      wait_cycles(24);
      reg_check(part(p, REG_PG_COUNT + 4 * (8 * lp + g)), 32'd1200, 32'hFFFF_FFFF, "PG_COUNT after four releases");
      reg_check(part(p, REG_LIMIT + 4 * g), 32'd2800, 32'hFFFF_FFFF, "LIMIT after four releases");
      if (pfc_xoff[pin] !== 1'b1)
        fail($sformatf("pfc_xoff bit %0d low at 1,200 cells with XON 0", pin));

      pfc_watch_bit = pin;
      pfc_watch_on  = 1;
      config_begin(p);
      reg_write(part(p, REG_XON + 16 * g), 32'd2000);
      model.xon_offset[p][g] = 2000;
      config_end(p);
      wait_cycles(20);
      if (pfc_watch_on == 0)
        note($sformatf("XON_OFFSET write of partition %0d group %0d cleared PFC at 1,200 cells", p, g));
      pfc_watch_on = 0;
      reg_check(part(p, REG_PFC_STATE + 4 * (lp / 4)), model.pfc_pins(p) >> (32 * (lp / 4)), 32'hFFFF_FFFF,
                "PFC_STATE after the XON_OFFSET write");

      // At 960 cells LIMIT is 3,040, and the new offset puts XON at 1,040
      release_marked(lane, base + 30'd4, 1, handle);
      wait_cycles(24);
      if (pfc_xoff[pin] !== 1'b0)
        fail($sformatf("pfc_xoff bit %0d high at 960 cells with XON 1,040", pin));
      drain();
      queue_manager(0, 0, 0);
    end
    check_all();
  endtask

  // ==========================================================================
  // Test: counts, totals and thresholds beyond 18 bits
  // ==========================================================================
  task automatic wait_handles_used(input int first_lane, input int last_lane);
    longint start;
    start = cycle;
    for (int lane = first_lane; lane <= last_lane; lane++)
      while (free_handles[lane].size() != 0 && cycle - start < 5000)
        @(negedge clk);
    stop_traffic();
  endtask

  // Cells of the admitted descriptors that the queue manager holds
  function automatic int admitted_cells(int first_lane, int last_lane);
    int cells;
    cells = 0;
    for (int lane = first_lane; lane <= last_lane; lane++)
      for (int i = 0; i < held[lane].size(); i++)
        if (held[lane][i].admitted)
          cells += int'(held[lane][i].desc[52:45]);
    return cells;
  endfunction

  task automatic test_wide_counts();
    int admitted;

    // Both lanes of partition 0 send 255-cell lossy packets with every
    // handle into a lossy pool of 700,000 cells, and nothing is released.
    // Admission closes on the true total.
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, (g == L) ? 700000 : 0);
    set_all_groups(0, 0, 0, 0);
    plain_rules();
    enable_all();
    queue_manager(0, 0, 0);
    for (int lane = 0; lane < 2; lane++) begin
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'hF;
      lane_tags[lane]   = 8'hFF << L;
      length_min[lane]  = 255;
      length_max[lane]  = 255;
    end
    wait_handles_used(0, 1);
    admitted = admitted_cells(0, 1);
    if (admitted <= 262143 || model.drop_count[0][0] + model.drop_count[0][1] == 0)
      fail($sformatf("bench: %0d cells admitted with %0d drops", admitted, model.drop_count[0][0] + model.drop_count[0][1]));
    if (admitted > 700000 + OVERSHOOT)
      fail($sformatf("%0d cells admitted to a lossy pool of 700,000 with every handle of partition 0 held, above the size plus %0d",
                     admitted, OVERSHOOT));
    note($sformatf("lossy pool of 700,000 cells closed at %0d cells after %0d drops", admitted,
                   model.drop_count[0][0] + model.drop_count[0][1]));
    reg_check(spine(REG_TOTAL + 4 * L), 32'(admitted), 32'hFFFF_FFFF, "POOL_TOTAL of the lossy pool against the admitted cells");
    reg_check(part(0, REG_ERROR), 32'h0, 32'hFFFF_FFFF, "ERROR with every handle of partition 0 held");
    check_spine();
    check_partition(0);

    // Half of the handles released, then the rest, so the count falls back
    // through the wraps of its low 18 bits
    queue_manager(1, 100, HANDLES / 2);
    while (held[0].size() > HANDLES / 2 || held[1].size() > HANDLES / 2)
      @(negedge clk);
    queue_manager(0, 0, 0);
    wait_cycles(16);
    check_spine();
    check_pool_and_groups(0, L);
    drain();
    check_all();

    // One port of 255-cell packets on tag 0 with ALPHA 1 and pools of
    // 1,048,575 cells. PFC rises near 350,000 cells.
    set_pool_size(0, 1048575);
    set_pool_size(1, 1048575);
    set_all_groups(0, 0, 0, 1);
    queue_manager(0, 0, 0);
    lane_active[0] = 1;
    lane_rate[0]   = 100;
    lane_ports[0]  = 4'b0001;
    lane_tags[0]   = 8'h01;
    length_min[0]  = 255;
    length_max[0]  = 255;
    begin
      longint start;
      start = cycle;
      while (pfc_xoff[0] !== 1'b1 && cycle - start < 2200)
        @(negedge clk);
    end
    wait_cycles(20);
    stop_traffic();
    admitted = admitted_cells(0, 0);
    if (pfc_xoff[0] !== 1'b1)
      fail($sformatf("pfc_xoff of port 0 priority 0 low with %0d cells admitted, XOFF %0d", admitted, model.limit(0, 0)));
    else
      note($sformatf("PFC of port 0 priority 0 rose; %0d cells admitted, XOFF %0d", admitted, model.limit(0, 0)));
    check_pool_and_groups(0, 0);
    check_partition(0);
    drain();
    check_all();

    // Every lane sends on tags 0 to L under minimum guarantees of 1,048,575
    // with every handle, so each partition holds 1,044,480 cells spread over
    // its pools, every partition's pool count passes 18 bits and every total
    // needs 22
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 1048575);
    set_all_groups(1048575, 0, 0, 0);
    queue_manager(0, 0, 0);
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'hF;
      lane_tags[lane]   = (8'h01 << (L + 1)) - 8'h01;
      length_min[lane]  = 255;
      length_max[lane]  = 255;
    end
    wait_handles_used(0, lane_count - 1);
    admitted = admitted_cells(0, lane_count - 1);
    if (admitted != PARTS * 2 * HANDLES * 255)
      fail($sformatf("%0d cells admitted under minimum guarantees of 1,048,575, %0d sent", admitted, PARTS * 2 * HANDLES * 255));
    for (int g = 0; g < group_count; g++) begin
      if (model.total[g] <= 1048575)
        fail($sformatf("bench: pool %0d total %0d", g, model.total[g]));
      for (int p = 0; p < part_count; p++)
        if (model.pool_count[p][g] <= 262143)
          fail($sformatf("bench: partition %0d pool %0d count %0d", p, g, model.pool_count[p][g]));
    end
    check_all();

    // Releases take every count back to 0 through the wraps
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Test: pool totals across a core reset of one edge
  // ==========================================================================
  // Partition 0 holds a lossy pool count whose low 18 bits have their top
  // two bits at 11, or whose count is past 262,143, when rst_n is low at
  // one clk edge only. Every total, peak and OVERCOMMIT bit reads 0 after
  // the reset, since no count after it is above 0.
  task automatic test_reset_totals();
    int descriptors[3];
    int admitted;
    logic [31:0] data;

    descriptors = '{784, 1177, 3000};
    plain_rules();
    foreach (descriptors[i]) begin
      for (int g = 0; g < group_count; g++)
        set_pool_size(g, 1048575);
      set_all_groups(0, 0, 0, 0);
      set_min(0, L, 1048575);
      set_enable(0, 1);
      queue_manager(0, 0, 0);
      for (int lane = 0; lane < 2; lane++) begin
        lane_active[lane] = 1;
        lane_rate[lane]   = 100;
        lane_ports[lane]  = 4'hF;
        lane_tags[lane]   = 8'hFF << L;
        length_min[lane]  = 255;
        length_max[lane]  = 255;
      end
      while (held[0].size() + held[1].size() < descriptors[i])
        @(negedge clk);
      stop_traffic();
      admitted = admitted_cells(0, 1);
      if (admitted < 196608)
        fail($sformatf("bench: %0d cells admitted, the low bits' top two are not yet 11", admitted));
      reg_check(spine(REG_TOTAL + 4 * L), 32'(admitted), 32'hFFFF_FFFF, "POOL_TOTAL of the lossy pool before the reset");
      check_spine();

      // rst_n low at exactly one edge
      assert_core_reset();
      release_core_reset();
      if (reset_high_edge != reset_low_edge + 1)
        fail($sformatf("bench: rst_n low from edge %0d to edge %0d, not one edge", reset_low_edge, reset_high_edge));
      wait_clear();
      note($sformatf("core reset of one edge with %0d cells in the lossy pool of partition 0", admitted));
      reg_read(spine(REG_OVERCOMMIT), data);
      if (data !== 32'h0)
        fail($sformatf("OVERCOMMIT %h after a core reset of one edge with %0d cells in the lossy pool", data, admitted));
      check_spine();

      // Old handles back before the next round's enable
      queue_manager(1, 100, 0);
      while (old_handles() != 0)
        @(negedge clk);
      queue_manager(0, 0, 0);
      wait_cycles(16);
      check_all();
    end
  endtask

  // ==========================================================================
  // Test: XOFF falling past the count of a sender that obeys PFC
  // ==========================================================================
  task automatic check_sender(input int lane, input int port, input int g, input string what);
    int dropped;
    int p;
    int lp;
    p       = lane / 2;
    lp      = 4 * (lane % 2) + port;
    dropped = 0;
    for (int i = 0; i < held[lane].size(); i++)
      if (!held[lane][i].admitted)
        dropped++;
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d descriptors of lane %0d port %0d dropped, the first at edge %0d, while the sender obeyed PFC",
                     what, dropped, held[lane].size(), lane, port, first_drop_edge[p][lp][g]));
  endtask

  task automatic start_sender(input int lane, input int port, input int g, input int length);
    first_drop_edge[lane / 2][4 * (lane % 2) + port][g] = -1;
    lane_active[lane]    = 1;
    lane_rate[lane]      = 100;
    lane_ports[lane]     = 4'b0001 << port;
    lane_tags[lane]      = 8'h01 << g;
    length_min[lane]     = length;
    length_max[lane]     = length;
    lane_pause_bit[lane] = 64 * (lane / 2) + 8 * (4 * (lane % 2) + port) + g;
  endtask

  task automatic test_xoff_fall();
    longint start;
    int     rises;

    // POOL_SIZE of pool 0 written to 0 after about 40 packets of 255 cells,
    // so XOFF falls from about 90,000 to 0 in one edge. The write's window
    // leaves the switching edge open, so decisions in it are taken from the
    // design and only the sender's outcome is judged.
    plain_rules();
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 100000);
    set_all_groups(0, 3000, 0, 0);
    enable_all();
    queue_manager(0, 0, 0);
    start_sender(0, 0, 0, 255);
    wait_cycles(46);
    for (int p = 0; p < part_count; p++) begin
      follow_open[p]++;
      pfc_mask_open[p]++;
    end
    set_pool_size(0, 0);
    start = cycle;
    while (pfc_xoff[0] !== 1'b1 && cycle - start < 200)
      @(negedge clk);
    if (pfc_xoff[0] !== 1'b1)
      fail("pfc_xoff of port 0 priority 0 low after POOL_SIZE 0 was written");
    wait_cycles(16);
    stop_traffic();
    for (int p = 0; p < part_count; p++) begin
      follow_open[p]--;
      follow_until[p] = cycle;
      pfc_mask_open[p]--;
      pfc_mask_until[p] = cycle;
    end
    note($sformatf("POOL_SIZE write in traffic: %0d packets held, %0d decisions in the write's window differ from the model's own",
                   held[0].size(), model.followed_differences));
    check_sender(0, 0, 0, "pool size written to 0");
    check_pool_and_groups(0, 0);
    drain();
    lane_pause_bit[0] = -1;
    set_pool_size(0, 100000);

    // Pools of 40,000 cells. An 8-cell sender on group g, with a headroom of
    // 300, runs alone, then the seven other lanes take 1,785 cells an edge
    // from pool 1, which sets the limit of both lossless groups. One round
    // runs in each partition.
    for (int g = 0; g < group_count; g++)
      set_pool_size(g, 40000);
    for (int round = 0; round < 4; round++) begin
      int lane;
      int port;
      int g;
      int p;
      lane = 2 * round + round % 2;
      port = (3 * round) % 4;
      g    = (round % 2 == 0) ? 0 : L - 1;
      p    = lane / 2;
      set_all_groups(0, 3000, 0, 0);
      set_group(p, g, 0, 300, 0, 0);
      queue_manager(0, 0, 0);
      rises = rise_decisions[lane];
      start_sender(lane, port, g, 8);
      wait_cycles(random_range(150, 300));
      for (int other = 0; other < lane_count; other++)
        if (other != lane) begin
          lane_active[other] = 1;
          lane_rate[other]   = 100;
          lane_ports[other]  = 4'hF;
          lane_tags[other]   = 8'h02;
          length_min[other]  = 255;
          length_max[other]  = 255;
        end
      start = cycle;
      while (pfc_xoff[lane_pause_bit[lane]] !== 1'b1 && cycle - start < 200)
        @(negedge clk);
      if (pfc_xoff[lane_pause_bit[lane]] !== 1'b1)
        fail($sformatf("pfc_xoff bit %0d low with pool 1 full", lane_pause_bit[lane]));
      wait_cycles(20);
      stop_traffic();
      if (rise_decisions[lane] == rises)
        fail($sformatf("bench: no descriptor of lane %0d decided at the edge at which its PFC rose", lane));
      check_sender(lane, port, g, $sformatf("pool 1 filled by the other lanes, partition %0d group %0d", p, g));
      check_spine();
      check_pool_and_groups(p, g);
      drain();
      lane_pause_bit[lane] = -1;
    end
    check_all();
    pfc_fall_at_decision();
  endtask

  // The counterpart at a fall. Every port holds 1,100 cells of group 0 with
  // no headroom and an XON offset of 200, and a filler under the minimum of
  // group 1 then takes pool 1, which sets the limit, down to 1,000 free
  // cells. PFC rises with a ceiling of 1,100, so the 100-cell packets that
  // every lane keeps sending are dropped. Each release of a 250-cell filler
  // packet lifts XOFF by 250, and PFC of every port falls where XOFF reaches
  // 1,300. The packet decided at that edge is judged by the running rule
  // (1,200 <= 1,500) and admitted, while the ceiling would drop it.
  task automatic pfc_fall_at_decision();
    logic [10:0] handle;
    logic [29:0] filler;

    filler = 30'h0050_0000;
    set_pool_size(0, 1048575);
    set_pool_size(1, 10000);
    set_all_groups(0, 0, 200, 0);
    set_group(0, 1, 9000, 0, 0, 0);
    queue_manager(0, 0, 0);
    for (int lane = 0; lane < lane_count; lane++)
      for (int port = 0; port < 4; port++)
        for (int i = 0; i < 11; i++)
          send(lane, port, 0, 100, lane_words[lane][port][0], 30'h0051_0000 | 30'(lane << 12) | 30'(port << 8) | 30'(i));
    wait_scripts();
    for (int i = 0; i < 36; i++)
      send(0, 3, 1, 250, lane_words[0][3][0], filler + 30'(i));
    wait_scripts();
    wait_cycles(8);
    if (pfc_xoff[0] !== 1'b1)
      fail("bench: PFC of port 0 priority 0 clear with pool 1 full");

    for (int lane = 0; lane < lane_count; lane++) begin
      lane_active[lane] = 1;
      lane_rate[lane]   = 100;
      lane_ports[lane]  = 4'hF;
      lane_tags[lane]   = 8'h01;
      length_min[lane]  = 100;
      length_max[lane]  = 100;
    end
    for (int lane = 0; lane < lane_count; lane++)
      fall_decisions[lane] = 0;
    for (int i = 0; i < 4; i++) begin
      release_marked(0, filler + 30'(i), 1, handle);
      wait_cycles(20);
    end
    stop_traffic();
    for (int lane = 0; lane < lane_count; lane++)
      if (fall_decisions[lane] == 0)
        fail($sformatf("bench: no descriptor of lane %0d decided at the edge at which its PFC fell", lane));
    drain();
    check_all();
  endtask

  // ==========================================================================
  // Model self-test on hand-worked cases
  // ==========================================================================
  longint self_edge;

  function automatic logic [63:0] self_desc(int handle, int length, int tag, int port);
    return make_desc(handle, length, tag, 0, port, 30'h0);
  endfunction

  function automatic void self_step(anther_model m);
    self_edge++;
    m.step(self_edge);
  endfunction

  function automatic void self_settle(anther_model m);
    for (int i = 0; i < 8; i++)
      self_step(m);
  endfunction

  function automatic void self_expect(bit condition, string what);
    if (!condition)
      fail($sformatf("model self-test: %s", what));
  endfunction

  function automatic void model_self_test();
    anther_model m;
    int          admitted;
    int          handle;
    self_edge = 100;

    // Overshoot: 10,000 cells with 1,000 free, eight lanes of 255 cells
    m = new();
    m.pool_size[L] = 10000;
    m.pool_count[3][L] = 9000;
    self_settle(m);
    admitted = 0;
    handle   = 0;
    for (int step = 0; step < 8; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        m.decide_valid[lane]   = 1;
        m.decide_desc[lane]    = self_desc(handle, 255, L, step % 4);
        m.decide_arrival[lane] = 0;
      end
      handle++;
      self_step(m);
      for (int lane = 0; lane < LANES; lane++)
        if (m.out_admit[lane]) begin
          admitted++;
          self_expect(step < 6, $sformatf("lane %0d admitted at step %0d after the stale free space", lane, step));
        end
    end
    self_expect(admitted == 48, $sformatf("overshoot admitted %0d packets, 48 expected", admitted));
    self_expect(m.peak[L] == 9000 + 12240, $sformatf("overshoot peak %0d", m.peak[L]));
    self_expect(m.free_space[L] == 0 && m.overcommit[L], "free space not clamped at 0");
    m.pool_size[L] = 5000;
    self_settle(m);
    self_expect(m.free_space[L] == 0 && m.limit(0, L) == 0, "pool size below its use opens the limit");

    // XOFF is the dynamic limit; headroom above it
    m = new();
    m.pool_size[0] = 1600;
    m.pool_size[1] = 100000;
    m.pool_count[0][0] = 600;
    m.pg_count[0][0][0] = 600;
    m.min_guarantee[0][0] = 100;
    m.alpha[0][0] = 1;
    m.headroom[0][0] = 800;
    self_settle(m);
    self_expect(m.limit(0, 0) == 600, $sformatf("limit %0d, 600 expected", m.limit(0, 0)));
    self_expect(!m.pfc[0][0][0], "PFC set at the limit");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(1, 100, 0, 0);
    self_step(m);
    self_expect(m.out_admit[0], "lossless packet above XOFF dropped with headroom left");
    self_step(m);
    self_expect(m.pfc[0][0][0] && m.ceiling[0][0][0] == 1500, $sformatf("PFC %0b ceiling %0d, 1 and 1500 expected", m.pfc[0][0][0], m.ceiling[0][0][0]));

    // Bounce: the last lossless tag is demoted, lossy tags keep tag and pool
    m = new();
    m.rule[0][0] = {16{8'b0000_1011}};
    for (int tag = 0; tag < 8; tag++) begin
      lookup_t result;
      result = m.lookup(0, self_desc(0, 1, tag, 0), 0);
      if (tag < L) begin
        self_expect(int'(result.tag) == tag + 1 && result.pool == tag + 1 && result.group == tag &&
                    result.priority_value == result.tag && result.demoted == (tag == L - 1),
                    $sformatf("bounce of lossless tag %0d gives tag %0d pool %0d", tag, result.tag, result.pool));
      end else begin
        self_expect(int'(result.tag) == tag && result.pool == L && result.group == L && result.priority_value == 3'd5,
                    $sformatf("bounce of lossy tag %0d gives tag %0d pool %0d priority %0d", tag, result.tag, result.pool, result.priority_value));
      end
    end

    // Repeated release is charged again; reuse by a dropped descriptor
    m = new();
    m.pool_size[L] = 100000;
    m.min_guarantee[0][L] = 1000;
    self_settle(m);
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(7, 200, L, 0);
    self_step(m);
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(8, 250, L, 0);
    self_step(m);
    m.release_valid[0]  = 1;
    m.release_handle[0] = 7;
    self_step(m);
    m.release_valid[0]  = 1;
    m.release_handle[0] = 7;
    self_step(m);
    self_expect(m.pg_count[0][0][L] == 50 && m.pool_count[0][L] == 50, $sformatf("repeated release leaves %0d", m.pg_count[0][0][L]));
    m.min_guarantee[0][L] = 0;
    m.pool_size[L] = 300;
    self_settle(m);
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(7, 255, L, 0);
    self_step(m);
    self_expect(!m.out_admit[0], "reused handle not dropped");
    m.release_valid[0]  = 1;
    m.release_handle[0] = 7;
    self_step(m);
    self_expect(m.pg_count[0][0][L] == 50 && m.rel_empty[0][0] == 1, "release of a dropped reused handle charged again");
    m.release_valid[0]  = 1;
    m.release_handle[0] = 8;
    self_step(m);
    self_expect(m.pg_count[0][0][L] == 0 && m.error_bits[0] == 4'b0101, $sformatf("underflow: count %0d error %b", m.pg_count[0][0][L], m.error_bits[0]));

    // Demotion: 100 + (8,000 >> 1) + 500 admits up to 4,600 cells
    m = new();
    m.pool_size[L - 1] = 100000;
    m.pool_size[L] = 8000;
    for (int g = 0; g < L - 1; g++)
      m.pool_size[g] = 100000;
    m.min_guarantee[0][L - 1] = 100;
    m.headroom[0][L - 1] = 500;
    m.alpha[0][L] = 1;
    m.min_guarantee[0][L] = 7000;
    m.headroom[0][L] = 7000;
    m.rule[0][0]   = {16{8'b0000_1001}};
    m.rule[0][192] = {16{8'b0000_1001}};
    m.pg_count[0][0][L - 1] = 4345;
    self_settle(m);
    self_expect(!m.pfc[0][0][L - 1], "PFC set below XOFF of the last lossless group");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(11, 255, L - 1, 0);
    self_step(m);
    self_expect(m.out_admit[0] && m.out_lookup[0].demoted && m.pg_count[0][0][L - 1] == 4600 && m.pool_count[0][L] == 255 &&
                m.pool_count[0][L - 1] == 0, $sformatf("demoted packet up to 4,600: admit %0b group %0d pool %0d",
                m.out_admit[0], m.pg_count[0][0][L - 1], m.pool_count[0][L]));
    self_expect(m.record[0][11] == {2'd0, 3'(L - 1), 3'(L), 8'd255}, $sformatf("demoted record %h", m.record[0][11]));
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(12, 1, L - 1, 0);
    self_step(m);
    self_expect(!m.out_admit[0], "demoted packet beyond 4,600 admitted");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(13, 64, L - 1, 3);
    self_step(m);
    self_expect(m.out_admit[0] && m.record[0][13] == {2'd3, 3'(L - 1), 3'(L), 8'h40} && (L != 2 || m.record[0][13] == 16'hCA40),
                $sformatf("record of a demoted packet from port 3 is %h", m.record[0][13]));
    m.release_valid[0]  = 1;
    m.release_handle[0] = 11;
    self_step(m);
    self_expect(m.pg_count[0][0][L - 1] == 4345 && m.pool_count[0][L] == 64 && m.pool_count[0][L - 1] == 0 && m.error_bits[0] == 0,
                $sformatf("demoted release leaves group %0d pool %0d", m.pg_count[0][0][L - 1], m.pool_count[0][L]));

    // Latched ceiling: minimum 0, alpha 1/4, headroom 400, 4,000 free
    m = new();
    m.pool_size[0] = 4000;
    m.pool_size[1] = 100000;
    m.alpha[0][0] = 2;
    m.headroom[0][0] = 400;
    self_settle(m);
    self_expect(m.limit(0, 0) == 1000, "XOFF of 1,000");
    m.pg_count[0][0][0] = 1100;
    self_step(m);
    self_expect(m.pfc[0][0][0] && m.ceiling[0][0][0] == 1500, "ceiling latched at 1,500");
    m.pool_count[1][0] = 2000;
    self_settle(m);
    self_expect(m.limit(0, 0) == 500, "XOFF of 500 after the pool fills");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(9, 200, 0, 0);
    self_step(m);
    self_expect(m.out_admit[0], "admission up to the latched ceiling");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(10, 201, 0, 0);
    self_step(m);
    self_expect(!m.out_admit[0], "admission beyond the latched ceiling");

    // One limit from the smaller free space of the two pools
    if (L >= 2) begin
      m = new();
      m.pool_size[0] = 20000;
      m.pool_size[1] = 20000;
      m.alpha[0][0]  = 1;
      m.pool_count[2][1] = 16000;
      self_settle(m);
      self_expect(m.limit(0, 0) == 2000, $sformatf("limit of group 0 is %0d, 2000 expected", m.limit(0, 0)));
    end

    // Decision at a PFC rise: XOFF falls from 10,000 to 0 in one edge with
    // 2,000 cells held and a headroom of 300, so the rise latches 2,300
    m = new();
    m.pool_size[0] = 12000;
    m.pool_size[1] = 100000;
    m.headroom[0][0] = 300;
    m.pg_count[0][0][0] = 2000;
    m.pool_count[0][0] = 2000;
    self_settle(m);
    self_expect(m.limit(0, 0) == 10000 && !m.pfc[0][0][0], "XOFF of 10,000 with PFC clear");
    m.pool_size[0] = 0;
    for (int i = 0; i < LAG; i++)
      self_step(m);
    self_expect(!m.pfc[0][0][0], "PFC set before the limit sees the new size");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(14, 255, 0, 0);
    self_step(m);
    self_expect(m.out_admit[0] && m.last_pfc[0] && !m.last_held[0] && m.ceiling[0][0][0] == 2300,
                $sformatf("packet at the rise: admit %0b PFC %0b before %0b ceiling %0d", m.out_admit[0], m.last_pfc[0],
                          m.last_held[0], m.ceiling[0][0][0]));
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(15, 45, 0, 0);
    self_step(m);
    self_expect(m.out_admit[0] && m.pg_count[0][0][0] == 2300, "packet up to the ceiling latched at the rise");
    m.decide_valid[0] = 1;
    m.decide_desc[0]  = self_desc(16, 1, 0, 0);
    self_step(m);
    self_expect(!m.out_admit[0], "packet beyond the ceiling latched at the rise");

    // XON clamped at the minimum
    m = new();
    m.pool_size[0] = 256;
    m.pool_size[1] = 100000;
    m.min_guarantee[0][0] = 32;
    m.alpha[0][0] = 3;
    m.xon_offset[0][0] = 96;
    m.pg_count[0][0][0] = 100;
    self_settle(m);
    self_expect(m.limit(0, 0) == 64 && m.xon(0, 0) == 32 && m.pfc[0][0][0], "XOFF 64, XON 32, PFC set");
    m.pg_count[0][0][0] = 40;
    self_settle(m);
    self_expect(m.pfc[0][0][0], "PFC cleared above XON");
    m.pg_count[0][0][0] = 0;
    self_step(m);
    self_expect(!m.pfc[0][0][0], "empty group stays paused");
  endfunction

  // ==========================================================================
  // Test processes
  // ==========================================================================
  // Each test runs in a process of its own to keep the generated functions
  // small.
  int    test_number;
  bit    test_done;
  string test_list [$];

  initial begin
    wait (test_number == 1);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_number == 2);
    test_core_reset();
    test_done = 1;
  end

  initial begin
    wait (test_number == 3);
    test_axi_reset();
    test_done = 1;
  end

  initial begin
    wait (test_number == 4);
    test_rule_access();
    test_done = 1;
  end

  initial begin
    wait (test_number == 5);
    test_boundary();
    test_done = 1;
  end

  initial begin
    wait (test_number == 6);
    test_overshoot();
    test_done = 1;
  end

  initial begin
    wait (test_number == 7);
    test_pfc();
    test_done = 1;
  end

  initial begin
    wait (test_number == 8);
    test_release();
    test_done = 1;
  end

  initial begin
    wait (test_number == 9);
    test_registers();
    test_done = 1;
  end

  initial begin
    wait (test_number == 10);
    test_rel_empty();
    test_done = 1;
  end

  initial begin
    wait (test_number == 11);
    test_demotion();
    test_done = 1;
  end

  initial begin
    wait (test_number == 12);
    test_demotion_traffic();
    test_done = 1;
  end

  initial begin
    wait (test_number == 13);
    test_axi_reset_response();
    test_done = 1;
  end

  initial begin
    wait (test_number == 14);
    test_core_reset_ready();
    test_done = 1;
  end

  initial begin
    wait (test_number == 15);
    test_xon_offset_write();
    test_done = 1;
  end

  initial begin
    wait (test_number == 16);
    test_wide_counts();
    test_done = 1;
  end

  initial begin
    wait (test_number == 17);
    test_xoff_fall();
    test_done = 1;
  end

  initial begin
    wait (test_number == 18);
    test_reset_totals();
    test_done = 1;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    monitor_on      = 0;
    test_number     = 0;
    cycle           = 0;
    failures        = 0;
    failures_before = 0;
    rst_n           = 1'b0;
    axi_rst_n       = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    part_count   = PARTS;
    group_count  = G;
    port_count   = PORTS;
    lane_count   = LANES;
    word_parts   = 4;
    entry_count  = 16;
    word_count   = WORDS;
    handle_count = HANDLES;
    lossless_count = L;
    pulse_count    = 8;
    model = new();
    model_self_test();
    watchdog_cycles = 60000;
    start_bench();

    // A run may name several tests, separated by commas
    test_list.delete();
    begin
      string part;
      part = "";
      for (int i = 0; i < test_name.len(); i++)
        if (test_name[i] == ",") begin
          test_list.push_back(part);
          part = "";
        end else begin
          part = {part, string'(test_name[i])};
        end
      test_list.push_back(part);
    end

    foreach (test_list[i]) begin
      if (i != 0)
        restart_bench();
      watchdog_cycles = cycle + 60000;
      failures_before = failures;
      note($sformatf("test %s begins", test_list[i]));
      test_done = 0;
      case (test_list[i])
        "workload":           test_number = 1;
        "core_reset":         test_number = 2;
        "axi_reset":          test_number = 3;
        "rule_access":        test_number = 4;
        "boundary":           test_number = 5;
        "overshoot":          test_number = 6;
        "pfc":                test_number = 7;
        "release":            test_number = 8;
        "registers":          test_number = 9;
        "rel_empty":          test_number = 10;
        "demotion":           test_number = 11;
        "demotion_traffic":   test_number = 12;
        "axi_reset_response": test_number = 13;
        "core_reset_ready":   test_number = 14;
        "xon_offset_write":   test_number = 15;
        "wide_counts":        test_number = 16;
        "xoff_fall":          test_number = 17;
        "reset_totals":       test_number = 18;
        default: begin
          fail($sformatf("unknown test %s", test_list[i]));
          test_done = 1;
        end
      endcase
      wait (test_done);
    end

    wait_cycles(20);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s seed %0d: %0d decisions checked, %0d ambiguous priorities", test_name, seed, priority_checks, ambiguous_lookups);
    $display("decisions: %0d admitted under the minimum, %0d under the limit, %0d into headroom, %0d above the current XOFF plus headroom",
             model.admits_by_min, model.admits_by_limit, model.admits_in_headroom, model.admits_above_current);
    $display("drops: %0d lossy, %0d lossless running, %0d lossless paused; PFC rose %0d and fell %0d times",
             model.drops_lossy, model.drops_lossless_running, model.drops_lossless_paused, model.pfc_rises, model.pfc_falls);
    $display("releases: %0d of empty entries; %0d group counts charged and released in one cycle; %0d counter saturations",
             model.empty_releases, model.charge_and_release, model.saturations);
    if (failures != 0)
      $display("BENCH FAIL %s: %0d check failures", test_name, failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
