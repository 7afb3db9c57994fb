// ============================================================================
// anther_model.sv
// Cycle-based reference model of the block
// ============================================================================

package anther_model_pkg;

  localparam int L          = anther_pkg::LOSSLESS_TAGS;
  localparam int G          = L + 1;
  localparam int PARTS      = 4;
  localparam int LANES      = 8;
  localparam int PORTS      = 8;
  localparam int HANDLES    = 2048;
  localparam int WORDS      = 256;
  localparam int COUNT_MAX  = 1048575;
  localparam int EMPTY_MAX  = 65535;
  localparam int LAG        = 6;
  localparam int HISTORY    = 8;

  // Error bits
  localparam int ERR_PG_UNDER   = 0;
  localparam int ERR_PG_OVER    = 1;
  localparam int ERR_POOL_UNDER = 2;
  localparam int ERR_POOL_OVER  = 3;

  // ==========================================================================
  // Lookup result
  // ==========================================================================
  typedef struct {
    logic [2:0] tag;
    logic [2:0] priority_value;
    logic [2:0] priority_other;
    bit         ambiguous;
    bit         bounce_conflict;
    bit         resolved;
    bit         read_new;
    bit         bounce;
    bit         demoted;
    int         group;
    int         pool;
  } lookup_t;

  class anther_model;

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------
    int         pool_size    [G];
    int         total        [G];
    int         free_space   [G];
    int         free_history [HISTORY][G];
    int         peak         [G];
    bit         overcommit   [G];

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------
    bit         enable       [PARTS];
    int         min_guarantee[PARTS][G];
    int         headroom     [PARTS][G];
    int         xon_offset   [PARTS][G];
    int         alpha        [PARTS][G];
    int         pg_count     [PARTS][PORTS][G];
    int         pool_count   [PARTS][G];
    bit         pfc          [PARTS][PORTS][G];
    int         ceiling      [PARTS][PORTS][G];
    logic [3:0] error_bits   [PARTS];
    int         rel_empty    [PARTS][2];
    longint     drop_count   [PARTS][2];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    logic [15:0]  record        [LANES][HANDLES];
    logic [127:0] rule          [LANES][WORDS];
    logic [127:0] rule_previous [LANES][WORDS];
    longint       change_first  [LANES][WORDS];
    longint       change_last   [LANES][WORDS];

    // ------------------------------------------------------------------------
    // Step inputs and outputs
    // ------------------------------------------------------------------------
    longint       now;
    bit           decide_valid   [LANES];
    logic [63:0]  decide_desc    [LANES];
    longint       decide_arrival [LANES];
    bit           release_valid  [LANES];
    logic [10:0]  release_handle [LANES];
    bit           resolve_valid  [LANES];
    logic [2:0]   resolve_tag    [LANES];
    // A decision made while a written threshold or pool size switches,
    // at an edge that the interface leaves open, is taken from the design
    bit           follow_valid   [LANES];
    bit           follow_admit   [LANES];

    bit           out_admit      [LANES];
    lookup_t      out_lookup     [LANES];
    bit           decide_valid_last [LANES];
    bit           last_bounce    [LANES];
    int           last_count     [LANES];
    int           last_limit     [LANES];
    bit           last_pfc       [LANES];
    bit           last_held      [LANES];
    int           last_ceiling   [LANES];

    // ------------------------------------------------------------------------
    // Scenario counters
    // ------------------------------------------------------------------------
    int           admits_by_min;
    int           admits_by_limit;
    int           admits_in_headroom;
    int           admits_above_current;
    int           drops_lossless_paused;
    int           drops_lossless_running;
    int           drops_lossy;
    int           charge_and_release;
    int           pool_double_update;
    int           pfc_rises;
    int           pfc_falls;
    int           empty_releases;
    int           zero_length;
    int           saturations;
    int           demotions;
    int           demoted_admits;
    int           demoted_drops;
    int           demoted_above_group;
    int           demoted_releases;
    int           demoted_release_with_charge;
    int           followed_differences;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < WORDS; word++) begin
          rule[lane][word]          = '0;
          rule_previous[lane][word] = '0;
          change_first[lane][word]  = 0;
          change_last[lane][word]   = -1;
        end
      end
      clear_scenario();
      reset_core();
    endfunction

    function void clear_scenario();
      admits_by_min          = 0;
      admits_by_limit        = 0;
      admits_in_headroom     = 0;
      admits_above_current   = 0;
      drops_lossless_paused  = 0;
      drops_lossless_running = 0;
      drops_lossy            = 0;
      charge_and_release     = 0;
      pool_double_update     = 0;
      pfc_rises              = 0;
      pfc_falls              = 0;
      empty_releases         = 0;
      zero_length            = 0;
      saturations            = 0;
      demotions              = 0;
      demoted_admits         = 0;
      demoted_drops          = 0;
      demoted_above_group    = 0;
      demoted_releases       = 0;
      demoted_release_with_charge = 0;
      followed_differences   = 0;
    endfunction

    // ========================================================================
    // Core reset
    // ========================================================================
    // The rule tables are SRAM contents and survive a core reset.
    function void reset_core();
      for (int g = 0; g < G; g++) begin
        pool_size[g]  = 0;
        total[g]      = 0;
        free_space[g] = 0;
        peak[g]       = 0;
        overcommit[g] = 0;
        for (int h = 0; h < HISTORY; h++)
          free_history[h][g] = 0;
      end
      for (int p = 0; p < PARTS; p++) begin
        enable[p]     = 0;
        error_bits[p] = '0;
        for (int l = 0; l < 2; l++) begin
          rel_empty[p][l]  = 0;
          drop_count[p][l] = 0;
        end
        for (int g = 0; g < G; g++) begin
          min_guarantee[p][g] = 0;
          headroom[p][g]      = 0;
          xon_offset[p][g]    = 0;
          alpha[p][g]         = 0;
          pool_count[p][g]    = 0;
          for (int lp = 0; lp < PORTS; lp++) begin
            pg_count[p][lp][g] = 0;
            pfc[p][lp][g]      = 0;
            ceiling[p][lp][g]  = 0;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        decide_valid[lane]      = 0;
        decide_valid_last[lane] = 0;
        release_valid[lane]     = 0;
        resolve_valid[lane]     = 0;
        follow_valid[lane]      = 0;
        for (int h = 0; h < HANDLES; h++)
          record[lane][h] = '0;
      end
    endfunction

    // ========================================================================
    // Limits
    // ========================================================================
    function int group_free(int g);
      int slot;
      int other;
      slot = int'((now - LAG) % HISTORY);
      if (slot < 0)
        slot += HISTORY;
      if (g == L)
        return free_history[slot][L];
      other = (g + 1 < L) ? g + 1 : L - 1;
      return (free_history[slot][g] < free_history[slot][other]) ? free_history[slot][g] : free_history[slot][other];
    endfunction

    function int limit(int p, int g);
      return min_guarantee[p][g] + (group_free(g) >> alpha[p][g]);
    endfunction

    // A demoted packet takes its shared term from the lossy pool
    function int shared_term(int p, int g, bit demoted);
      if (demoted)
        return group_free(L) >> alpha[p][L];
      return group_free(g) >> alpha[p][g];
    endfunction

    function int xon(int p, int g);
      int value;
      value = limit(p, g) - xon_offset[p][g];
      return (value > min_guarantee[p][g]) ? value : min_guarantee[p][g];
    endfunction

    // ========================================================================
    // Rule lookup
    // ========================================================================
    // Tag L-1 with BOUNCE set leaves on tag and priority L, stays in group
    // L-1 and is charged to the lossy pool
    function lookup_t rewrite(logic [2:0] tag, logic [7:0] entry);
      lookup_t result;
      result.ambiguous       = 0;
      result.bounce_conflict = 0;
      result.resolved        = 0;
      result.read_new        = 1;
      result.bounce          = entry[0];
      result.demoted         = 0;
      if (int'(tag) < L) begin
        result.group = tag;
        if (entry[0]) begin
          result.tag            = tag + 3'd1;
          result.priority_value = result.tag;
          result.demoted        = (int'(tag) == L - 1);
        end else begin
          result.tag            = tag;
          result.priority_value = entry[3:1];
        end
        result.pool = result.tag;
      end else begin
        result.tag            = tag;
        result.priority_value = entry[3:1];
        result.group          = L;
        result.pool           = L;
      end
      result.priority_other = result.priority_value;
      return result;
    endfunction

    // Inside a rule command's window either word can be read. With
    // resolve_valid set, the enqueue tag tells which one the lookup read.
    function lookup_t lookup(int lane, logic [63:0] desc, longint arrival);
      lookup_t     result;
      lookup_t     previous;
      logic [2:0]  tag;
      logic [1:0]  port;
      logic [6:0]  egress;
      int          word;
      int          slot;
      logic [7:0]  entry;
      logic [7:0]  other;
      tag    = desc[44:42];
      egress = desc[41:35];
      port   = desc[31:30];
      word   = {port, egress[6:1]};
      slot   = {egress[0], tag};
      if (arrival < change_first[lane][word]) begin
        entry = rule_previous[lane][word][8*slot +: 8];
        other = entry;
      end else if (arrival > change_last[lane][word]) begin
        entry = rule[lane][word][8*slot +: 8];
        other = entry;
      end else begin
        entry = rule[lane][word][8*slot +: 8];
        other = rule_previous[lane][word][8*slot +: 8];
      end
      result   = rewrite(tag, entry);
      previous = rewrite(tag, other);
      result.priority_other  = previous.priority_value;
      result.ambiguous       = (entry != other);
      result.bounce_conflict = (entry[0] != other[0]);
      if (result.bounce_conflict && resolve_valid[lane]) begin
        if (resolve_tag[lane] == result.tag) begin
          result.resolved       = 1;
          result.priority_other = result.priority_value;
        end else if (resolve_tag[lane] == previous.tag) begin
          result          = previous;
          result.resolved = 1;
          result.read_new = 0;
          result.bounce_conflict = 1;
        end
      end
      return result;
    endfunction

    function void write_rule(int lane, int word, logic [127:0] data, longint first, longint last);
      rule_previous[lane][word] = rule[lane][word];
      rule[lane][word]          = data;
      change_first[lane][word]  = first;
      change_last[lane][word]   = last;
    endfunction

    // ========================================================================
    // Counter update with saturation
    // ========================================================================
    function int saturate(int value, int p, int under_bit, int over_bit);
      if (value < 0) begin
        error_bits[p][under_bit] = 1'b1;
        saturations++;
        return 0;
      end
      if (value > COUNT_MAX) begin
        error_bits[p][over_bit] = 1'b1;
        saturations++;
        return COUNT_MAX;
      end
      return value;
    endfunction

    // ========================================================================
    // One edge
    // ========================================================================
    // Processes edge `edge_now`: decisions at D, releases applied at r+5,
    // PFC state and ceiling, counters, records and the spine totals.
    function void step(longint edge_now);
      int          pg_delta   [PARTS][PORTS][G];
      int          pg_charges [PARTS][PORTS][G];
      int          pg_releases[PARTS][PORTS][G];
      int          pool_delta [PARTS][G];
      int          pool_events[PARTS][G];
      int          limit_now  [PARTS][G];
      int          xon_now    [PARTS][G];
      bit          pfc_next   [PARTS][PORTS][G];
      int          ceiling_next[PARTS][PORTS][G];
      bit          demoted_release_port[PARTS][PORTS];
      int          slot;

      now = edge_now;

      for (int p = 0; p < PARTS; p++) begin
        for (int g = 0; g < G; g++) begin
          limit_now[p][g]   = limit(p, g);
          xon_now[p][g]     = xon(p, g);
          pool_delta[p][g]  = 0;
          pool_events[p][g] = 0;
          for (int lp = 0; lp < PORTS; lp++) begin
            demoted_release_port[p][lp] = 0;
            pg_delta[p][lp][g]    = 0;
            pg_charges[p][lp][g]  = 0;
            pg_releases[p][lp][g] = 0;
          end
        end
      end

      // PFC state and ceiling from the counts after E-1. The decisions of
      // this edge use the state and ceiling that it sets.
      for (int p = 0; p < PARTS; p++) begin
        for (int lp = 0; lp < PORTS; lp++) begin
          for (int g = 0; g < G; g++) begin
            pfc_next[p][lp][g]     = 0;
            ceiling_next[p][lp][g] = ceiling[p][lp][g];
            if (g < L) begin
              if (pg_count[p][lp][g] > limit_now[p][g])
                pfc_next[p][lp][g] = 1;
              else if (pg_count[p][lp][g] <= xon_now[p][g])
                pfc_next[p][lp][g] = 0;
              else
                pfc_next[p][lp][g] = pfc[p][lp][g];
              if (pfc_next[p][lp][g] && !pfc[p][lp][g]) begin
                ceiling_next[p][lp][g] = pg_count[p][lp][g] + headroom[p][g];
                pfc_rises++;
              end
              if (!pfc_next[p][lp][g] && pfc[p][lp][g])
                pfc_falls++;
            end
          end
        end
      end

      // Decisions from the counts after D-1, P(D) and H(D)
      for (int lane = 0; lane < LANES; lane++) begin
        out_admit[lane]         = 0;
        decide_valid_last[lane] = decide_valid[lane];
        if (decide_valid[lane]) begin
          int          p;
          int          lp;
          int          n;
          int          count;
          int          g;
          bit          admit;
          lookup_t     result;
          p      = lane / 2;
          lp     = 4 * (lane % 2) + int'(decide_desc[lane][31:30]);
          n      = int'(decide_desc[lane][52:45]);
          result = lookup(lane, decide_desc[lane], decide_arrival[lane]);
          g      = result.group;
          count  = pg_count[p][lp][g];
          admit  = 0;
          last_count[lane]   = count;
          last_limit[lane]   = limit_now[p][g];
          last_pfc[lane]     = pfc_next[p][lp][g];
          last_held[lane]    = pfc[p][lp][g];
          last_ceiling[lane] = ceiling_next[p][lp][g];
          last_bounce[lane]  = result.bounce;
          if (result.demoted) begin
            demotions++;
            last_limit[lane] = min_guarantee[p][g] + shared_term(p, g, 1);
          end
          if (count + n <= min_guarantee[p][g]) begin
            admit = 1;
            admits_by_min++;
          end else if (g == L) begin
            if (count + n <= limit_now[p][g]) begin
              admit = 1;
              admits_by_limit++;
            end else begin
              drops_lossy++;
            end
          end else if (!pfc_next[p][lp][g]) begin
            if (count + n <= last_limit[lane] + headroom[p][g]) begin
              admit = 1;
              if (count + n <= last_limit[lane])
                admits_by_limit++;
              else
                admits_in_headroom++;
              if (result.demoted && count + n > limit_now[p][g] + headroom[p][g])
                demoted_above_group++;
            end else begin
              drops_lossless_running++;
            end
          end else begin
            if (count + n <= ceiling_next[p][lp][g]) begin
              admit = 1;
              admits_in_headroom++;
              if (count + n > limit_now[p][g] + headroom[p][g])
                admits_above_current++;
            end else begin
              drops_lossless_paused++;
            end
          end
          if (follow_valid[lane]) begin
            if (admit != follow_admit[lane])
              followed_differences++;
            admit = follow_admit[lane];
          end
          if (n == 0)
            zero_length++;
          if (result.demoted && admit)
            demoted_admits++;
          if (result.demoted && !admit)
            demoted_drops++;
          out_admit[lane]  = admit;
          out_lookup[lane] = result;
          if (admit) begin
            pg_delta[p][lp][g]          += n;
            pg_charges[p][lp][g]        += 1;
            pool_delta[p][result.pool]  += n;
            pool_events[p][result.pool] += 1;
            record[lane][decide_desc[lane][63:53]] = {decide_desc[lane][31:30], 3'(g), 3'(result.pool), 8'(n)};
          end else begin
            record[lane][decide_desc[lane][63:53]] = '0;
            if (result.demoted)
              record[lane][decide_desc[lane][63:53]] = {decide_desc[lane][31:30], 3'(g), 3'(result.pool), 8'd0};
            if (drop_count[p][lane % 2] < 64'hFFFF_FFFF)
              drop_count[p][lane % 2]++;
          end
        end
      end

      // Releases applied at r+5
      for (int lane = 0; lane < LANES; lane++) begin
        if (release_valid[lane]) begin
          logic [15:0] entry;
          int          p;
          int          lp;
          int          g;
          int          pool;
          int          n;
          p     = lane / 2;
          entry = record[lane][release_handle[lane]];
          n     = int'(entry[7:0]);
          if (n == 0) begin
            empty_releases++;
            if (rel_empty[p][lane % 2] < EMPTY_MAX)
              rel_empty[p][lane % 2]++;
          end else begin
            lp   = 4 * (lane % 2) + int'(entry[15:14]);
            g    = int'(entry[13:11]);
            pool = int'(entry[10:8]);
            pg_delta[p][lp][g]     -= n;
            pg_releases[p][lp][g]  += 1;
            pool_delta[p][pool]    -= n;
            pool_events[p][pool]   += 1;
            if (g == L - 1 && pool == L) begin
              demoted_releases++;
              demoted_release_port[p][lp] = 1;
            end
          end
        end
      end

      // Counters
      for (int p = 0; p < PARTS; p++) begin
        for (int g = 0; g < G; g++) begin
          if (pool_events[p][g] >= 3)
            pool_double_update++;
          if (pool_events[p][g] != 0)
            pool_count[p][g] = saturate(pool_count[p][g] + pool_delta[p][g], p, ERR_POOL_UNDER, ERR_POOL_OVER);
          for (int lp = 0; lp < PORTS; lp++) begin
            if (pg_charges[p][lp][g] != 0 && pg_releases[p][lp][g] != 0)
              charge_and_release++;
            if (g == L - 1 && pg_charges[p][lp][g] != 0 && demoted_release_port[p][lp])
              demoted_release_with_charge++;
            if (pg_charges[p][lp][g] != 0 || pg_releases[p][lp][g] != 0)
              pg_count[p][lp][g] = saturate(pg_count[p][lp][g] + pg_delta[p][lp][g], p, ERR_PG_UNDER, ERR_PG_OVER);
            pfc[p][lp][g]     = pfc_next[p][lp][g];
            ceiling[p][lp][g] = ceiling_next[p][lp][g];
          end
        end
      end

      // Spine totals and free space after this edge
      slot = int'(now % HISTORY);
      if (slot < 0)
        slot += HISTORY;
      for (int g = 0; g < G; g++) begin
        total[g] = 0;
        for (int p = 0; p < PARTS; p++)
          total[g] += pool_count[p][g];
        free_space[g] = (pool_size[g] > total[g]) ? pool_size[g] - total[g] : 0;
        free_history[slot][g] = free_space[g];
        if (total[g] > peak[g])
          peak[g] = total[g];
        if (total[g] > pool_size[g])
          overcommit[g] = 1;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        decide_valid[lane]  = 0;
        release_valid[lane] = 0;
        resolve_valid[lane] = 0;
        follow_valid[lane]  = 0;
      end
    endfunction

    // ========================================================================
    // Pins and registers
    // ========================================================================
    function logic [63:0] pfc_pins(int p);
      logic [63:0] pins;
      pins = '0;
      for (int lp = 0; lp < PORTS; lp++)
        for (int t = 0; t < L; t++)
          pins[8*lp + t] = pfc[p][lp][t] | ~enable[p];
      return pins;
    endfunction

    function void clear_peak(int g);
      peak[g] = total[g];
    endfunction

  endclass

endpackage
