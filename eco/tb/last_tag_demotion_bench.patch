--- a/tb/anther_tb.sv
+++ b/tb/anther_tb.sv
@@ -219,9 +219,15 @@
   longint        first_drop_edge  [PARTS][PORTS][G];
   int            priority_checks;
   int            ambiguous_lookups;
-  int            bounce_saturations;
+  int            bounce_demotions;
   int            lossy_bounces;
 
+  // Rule words whose bounce flags change in traffic
+  bit            bounce_changes;
+  int            resolved_old;
+  int            resolved_new;
+  bit            read_new_seen    [LANES][WORDS];
+
   // Loop bounds inside tasks are variables, so that Verilator does not
   // unroll loops around register accesses into thousands of call sites
   int            part_count;
@@ -489,6 +495,8 @@
           model.decide_valid[lane]   = 1;
           model.decide_desc[lane]    = entry.desc;
           model.decide_arrival[lane] = entry.arrival;
+          model.resolve_valid[lane]  = bounce_changes;
+          model.resolve_tag[lane]    = seen[44:42];
         end
       end
       while (pending[lane].size() != 0 && pending[lane][0].arrival + LATENCY + latency_slack[lane] < cycle) begin
@@ -529,8 +537,12 @@
         p             = lane / 2;
         lp            = 4 * (lane % 2) + int'(seen[31:30]);
         g             = result.group;
-        if (result.bounce_conflict)
+        if (result.bounce_conflict && !bounce_changes)
           fail($sformatf("bench: lane %0d descriptor %h judged on a rule entry whose bounce flag was being rewritten", lane, seen));
+        if (result.bounce_conflict && bounce_changes && !result.resolved)
+          fail($sformatf("lane %0d descriptor %h: enqueue tag %0d fits neither the old nor the new rule entry", lane, seen, seen[44:42]));
+        if (result.bounce_conflict && result.resolved)
+          check_read_order(lane, model.decide_desc[lane], result.read_new);
         if (enq_admit[lane] !== model.out_admit[lane])
           fail($sformatf("lane %0d descriptor %h decided at edge %0d: admit=%b, model %b (group %0d count %0d limit %0d pfc %0b ceiling %0d)",
                          lane, seen, decision_edge, enq_admit[lane], model.out_admit[lane], g,
@@ -542,8 +554,8 @@
         priority_checks++;
         if (result.ambiguous)
           ambiguous_lookups++;
-        if (model.decide_desc[lane][44:42] == 3'(L - 1) && result.tag == 3'(L - 1) && result.pool == L - 1 && model.last_bounce[lane])
-          bounce_saturations++;
+        if (model.decide_desc[lane][44:42] == 3'(L - 1) && result.demoted && model.last_bounce[lane])
+          bounce_demotions++;
         if (int'(model.decide_desc[lane][44:42]) >= L && model.last_bounce[lane])
           lossy_bounces++;
         if (!enq_admit[lane] && first_drop_edge[p][lp][g] < 0)
@@ -557,6 +569,20 @@
     end
   endfunction
 
+  // Once a lookup has read the new word, no later lookup may read the old one
+  function automatic void check_read_order(int lane, logic [63:0] desc, bit read_new);
+    int word;
+    word = {desc[31:30], desc[41:36]};
+    if (read_new) begin
+      resolved_new++;
+      read_new_seen[lane][word] = 1;
+    end else begin
+      resolved_old++;
+      if (read_new_seen[lane][word])
+        fail($sformatf("lane %0d descriptor %h read the old rule word %0d after an earlier descriptor read the new one", lane, desc, word));
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // PFC pins against the model
   // --------------------------------------------------------------------------
@@ -1096,6 +1122,7 @@
       direct_write(part(p, REG_RULE_DATA + 4 * k), data[32*k +: 32]);
     direct_write(part(p, REG_RULE_INDEX), {23'h0, 1'(lane % 2), 8'(word)});
     first = cycle;
+    read_new_seen[lane][word] = 0;
     model.write_rule(lane, word, data, first - 8, 64'h7FFF_FFFF_FFFF_FFFF);
     direct_write(part(p, REG_RULE_CMD), 32'd2);
     rule_commands[lane]++;
@@ -1389,8 +1416,11 @@
     releases_after_enqueue = 0;
     priority_checks        = 0;
     ambiguous_lookups      = 0;
-    bounce_saturations     = 0;
+    bounce_demotions       = 0;
     lossy_bounces          = 0;
+    bounce_changes         = 0;
+    resolved_old           = 0;
+    resolved_new           = 0;
     axi_lock               = 0;
     axi_abandon            = 0;
     axi_immediate          = 0;
@@ -1952,8 +1982,8 @@
       end
     queue_manager(1, 100, 0);
     wait_scripts();
-    if (bounce_saturations < LANES * 3)
-      fail($sformatf("bench: %0d saturating bounces of the last lossless tag seen", bounce_saturations));
+    if (bounce_demotions < LANES * 3)
+      fail($sformatf("bench: %0d demoted bounces of the last lossless tag seen", bounce_demotions));
     if (lossy_bounces < LANES * 3 * (8 - L))
       fail($sformatf("bench: %0d bounced lossy descriptors seen", lossy_bounces));
     if (model.zero_length < LANES * 8)
@@ -1999,7 +2029,19 @@
     model.error_bits[0] = '0;
 
     // Last lossless pool of partition 0 to saturation from both lanes, then
-    // from each lane alone
+    // from each lane alone. The tag L-1 entries of port 1 are cleared of
+    // BOUNCE first, because a bounce there charges the lossy pool.
+    ready_drops_allowed = 1;
+    for (int lane = 0; lane < 2; lane++) begin
+      int word;
+      word      = {2'd1, 6'(lane_words[lane][1][0])};
+      word_data = model.rule[lane][word];
+      word_data[8 * (L - 1)]     = 1'b0;
+      word_data[8 * (L - 1 + 8)] = 1'b0;
+      write_rule(lane, word, word_data);
+    end
+    wait_cycles(8);
+    ready_drops_allowed = 0;
     for (int lane = 0; lane < 2; lane++) begin
       lane_ports[lane] = 4'b0010;
       lane_tags[lane]  = 8'h01 << (L - 1);
@@ -2247,6 +2289,66 @@
     check_all();
     pfc_ceiling_boundary();
     large_minimum();
+    pfc_hold_every_group();
+  endtask
+
+  // Each lossless group of every port in turn, alone in a pool of 2,175
+  // cells with MIN 1,000, ALPHA 7 and an XON offset of 4, so that at 1,006
+  // cells XON is 1,005 and XOFF 1,009. PFC rises at 1,066 cells and latches
+  // 9,266, a 50-cell probe is admitted only through bit 13 of that ceiling,
+  // and PFC then holds at 1,006 cells, whose bit 3 the XON compare needs.
+  function automatic int hold_fill_length(int k);
+    if (k < 3)
+      return 255;
+    if (k == 3)
+      return 241;
+    return (k == 4) ? 60 : 50;
+  endfunction
+
+  task automatic pfc_hold_every_group();
+    logic [10:0] handle;
+
+    drain();
+    queue_manager(0, 0, 0);
+    for (int g = 0; g < lossless_count; g++)
+      set_pool_size(g, 2175);
+    for (int p = 0; p < part_count; p++)
+      for (int g = 0; g < lossless_count; g++)
+        set_group(p, g, 1000, 8200, 4, 7);
+
+    for (int lane = 0; lane < lane_count; lane++)
+      for (int port = 0; port < 4; port++)
+        for (int g = 0; g < lossless_count; g++) begin
+          int          p;
+          int          lp;
+          logic [29:0] base;
+          p    = lane / 2;
+          lp   = 4 * (lane % 2) + port;
+          base = 30'h0030_0000 | 30'(lane << 12) | 30'(port << 8) | 30'(g << 4);
+          for (int k = 0; k < 5; k++)
+            send(lane, port, g, hold_fill_length(k), lane_words[lane][port][0], base + 30'(k));
+          wait_scripts();
+          send(lane, port, g, hold_fill_length(5), lane_words[lane][port][0], base + 30'd5);
+          wait_scripts();
+          expect_admit(lane, base + 30'd5, 1, "probe of 50 cells under the ceiling of 9,266");
+          if (!model.pfc[p][lp][g] || model.ceiling[p][lp][g] != 9266)
+            fail($sformatf("bench: partition %0d port %0d group %0d PFC %0b ceiling %0d, 1 and 9,266 expected",
+                           p, lp, g, model.pfc[p][lp][g], model.ceiling[p][lp][g]));
+
+          for (int k = 4; k < 6; k++)
+            release_marked(lane, base + 30'(k), 1, handle);
+          wait_cycles(24);
+          if (!model.pfc[p][lp][g] || model.pg_count[p][lp][g] != 1006)
+            fail($sformatf("bench: partition %0d port %0d group %0d PFC %0b at %0d cells, set at 1,006 expected",
+                           p, lp, g, model.pfc[p][lp][g], model.pg_count[p][lp][g]));
+
+          for (int k = 0; k < 4; k++)
+            release_marked(lane, base + 30'(k), 1, handle);
+          wait_cycles(24);
+          if (model.pfc[p][lp][g])
+            fail($sformatf("bench: partition %0d port %0d group %0d PFC still set with the group empty", p, lp, g));
+        end
+    check_all();
   endtask
 
   // Every lane fills lossless groups of its ports one after another with no
@@ -2879,6 +2981,441 @@
   endfunction
 
   // ==========================================================================
+  // Test: demotion at the last lossless tag, directed cases
+  // ==========================================================================
+  localparam int DEMOTE_WORD = 40;
+  localparam int PLAIN_WORD  = 44;
+
+  logic [19:0] outcome_table [16];
+
+  // PRIORITY of each entry differs from the tag that a bounce gives, so an
+  // entry whose priority should be ignored shows at the enqueue output
+  function automatic logic [127:0] tag_rule_word(input logic [7:0] bounce_tags, input int priority_base);
+    logic [127:0] word;
+    for (int k = 0; k < 16; k++)
+      word[8*k +: 8] = {4'(k), 3'(priority_base + k), bounce_tags[k % 8]};
+    return word;
+  endfunction
+
+  task automatic send_odd(input int lane, input int port, input int tag, input int length, input int word, input bit odd,
+                          input logic [29:0] metadata);
+    script[lane].push_back(make_desc(0, length, tag, {word[5:0], odd}, ingress_of(lane, port), metadata));
+  endtask
+
+  task automatic expect_admit(input int lane, input logic [29:0] metadata, input bit admitted, input string what);
+    int index;
+    index = find_held(lane, metadata);
+    if (index < 0)
+      fail($sformatf("bench: lane %0d has no outstanding descriptor for %s", lane, what));
+    else if (held[lane][index].admitted != admitted)
+      fail($sformatf("lane %0d %s: admit=%b, expected %b", lane, what, held[lane][index].admitted, admitted));
+  endtask
+
+  // Case table of the interface against the model's rewrite
+  task automatic check_outcome_table();
+    $readmemh("tests/cases/demotion_outcomes.memh", outcome_table);
+    if (L != 2)
+      fail($sformatf("bench: tests/cases/demotion_outcomes.memh holds the cases for L = 2, the design has L = %0d", L));
+    for (int row = 0; row < 16; row++) begin
+      lookup_t     result;
+      logic [7:0]  entry;
+      logic [19:0] expected;
+      entry    = {4'h0, 3'd5, 1'(row >> 3)};
+      result   = model.rewrite(3'(row % 8), entry);
+      expected = outcome_table[row];
+      if ($isunknown(expected)) begin
+        fail($sformatf("case table row %0d unreadable", row));
+        continue;
+      end
+      if (int'(expected[15:12]) != int'(result.tag) ||
+          (expected[11:8] == 4'h8 ? result.priority_value != 3'd5 : int'(expected[11:8]) != int'(result.priority_value)) ||
+          int'(expected[7:4]) != result.group || int'(expected[3:0]) != result.pool ||
+          int'(expected[19:16]) != (result.demoted ? L : result.group))
+        fail($sformatf("model: tag %0d BOUNCE %0d gives tag %0d priority %0d group %0d pool %0d demoted %0b, case table %h",
+                       row % 8, row / 8, result.tag, result.priority_value, result.group, result.pool, result.demoted, expected));
+    end
+  endtask
+
+  // Five demoted packets from port 0 of lane 0 with the lossy pool full,
+  // of which the first four fit under the ceiling of group L-1
+  task automatic demote_to_ceiling(input int length, input logic [29:0] metadata, input int group_cells, input int pool_cells,
+                                   input string what);
+    for (int i = 0; i < 5; i++)
+      send(0, 0, L - 1, length, DEMOTE_WORD, metadata + 30'(i));
+    wait_scripts();
+    for (int i = 0; i < 5; i++)
+      expect_admit(0, metadata + 30'(i), i < 4, $sformatf("demoted packet %0d of %0d cells %s", i, length, what));
+    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'(group_cells), 32'hFFFF_FFFF, $sformatf("PG_COUNT of group L-1 %s", what));
+    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'(pool_cells), 32'hFFFF_FFFF, $sformatf("POOL_COUNT of the lossy pool %s", what));
+    reg_check(spine(REG_FREE + 4 * L), 32'd0, 32'hFFFF_FFFF, "POOL_FREE of the lossy pool");
+  endtask
+
+  task automatic test_demotion();
+    int          pool_expected [PARTS][G];
+    int          group_expected[PARTS][PORTS][G];
+    int          drops_before;
+    int          admits_before;
+    int          demoted_before;
+    logic [10:0] handle;
+
+    check_outcome_table();
+
+    // Every tag with and without a bounce, on both bytes of a word
+    for (int g = 0; g < group_count; g++)
+      set_pool_size(g, 400000);
+    set_all_groups(100000, 0, 0, 0);
+    for (int lane = 0; lane < lane_count; lane++)
+      for (int port = 0; port < 4; port++) begin
+        lane_words[lane][port].delete();
+        lane_words[lane][port].push_back(PLAIN_WORD + port);
+        write_rule(lane, {port[1:0], 6'(DEMOTE_WORD + port)}, tag_rule_word(8'hFF, 5));
+        write_rule(lane, {port[1:0], 6'(PLAIN_WORD + port)}, tag_rule_word(8'h00, 3));
+      end
+    enable_all();
+    random_upper_ingress = 1;
+
+    for (int p = 0; p < part_count; p++)
+      for (int g = 0; g < group_count; g++) begin
+        pool_expected[p][g] = 0;
+        for (int lp = 0; lp < port_count; lp++)
+          group_expected[p][lp][g] = 0;
+      end
+    for (int lane = 0; lane < lane_count; lane++)
+      for (int port = 0; port < 4; port++)
+        for (int tag = 0; tag < 8; tag++)
+          for (int bounce = 0; bounce < 2; bounce++) begin
+            int          length;
+            logic [19:0] row;
+            length = 1 + 16 * tag + 4 * port + 2 * bounce + lane % 2;
+            row    = outcome_table[8 * bounce + tag];
+            send_odd(lane, port, tag, length, bounce ? DEMOTE_WORD + port : PLAIN_WORD + port, 1'((tag + port) % 2),
+                     30'h0300_0000 | 30'(lane << 12) | 30'(port << 8) | 30'(tag << 4) | 30'(bounce));
+            pool_expected[lane / 2][int'(row[3:0])] += length;
+            group_expected[lane / 2][4 * (lane % 2) + port][int'(row[7:4])] += length;
+          end
+    wait_scripts();
+    if (bounce_demotions != LANES * 4)
+      fail($sformatf("bench: %0d demotions seen at the enqueue outputs, %0d sent", bounce_demotions, LANES * 4));
+    for (int p = 0; p < part_count; p++)
+      for (int g = 0; g < group_count; g++) begin
+        reg_check(part(p, REG_POOL_COUNT + 4 * g), 32'(pool_expected[p][g]), 32'hFFFF_FFFF,
+                  $sformatf("partition %0d POOL_COUNT %0d by the case table", p, g));
+        for (int lp = 0; lp < port_count; lp++)
+          if (model.pg_count[p][lp][g] != group_expected[p][lp][g])
+            fail($sformatf("model: partition %0d port %0d group %0d count %0d, case table %0d", p, lp, g,
+                           model.pg_count[p][lp][g], group_expected[p][lp][g]));
+      end
+    check_all();
+    drain();
+    check_all();
+    random_upper_ingress = 0;
+
+    // Lossy pool at its size: a demoted packet is admitted only up to the
+    // minimum guarantee and headroom of group L-1. The lossy group's own
+    // minimum and headroom are set high to show that they are not used.
+    queue_manager(0, 0, 0);
+    set_pool_size(L, 0);
+    set_group(0, L - 1, 300, 700, 0, 0);
+    set_group(0, L, 5000, 9000, 0, 0);
+    drops_before   = model.drop_count[0][0];
+    demoted_before = model.demoted_drops;
+    for (int i = 0; i < 11; i++)
+      send(0, 0, L - 1, 100, DEMOTE_WORD, 30'h0310_0000 + 30'(i));
+    send(0, 0, L - 1, 200, PLAIN_WORD, 30'h0310_0100);
+    send(0, 0, L - 1, 1, DEMOTE_WORD, 30'h0310_0101);
+    wait_scripts();
+    for (int i = 0; i < 11; i++)
+      expect_admit(0, 30'h0310_0000 + 30'(i), i < 10, $sformatf("demoted packet %0d of 100 cells against 300 + 0 + 700", i));
+    expect_admit(0, 30'h0310_0100, 1, "packet of group L-1 on its own pool with the lossy pool full");
+    expect_admit(0, 30'h0310_0101, 0, "demoted packet of 1 cell above 1,000 cells");
+    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd1200, 32'hFFFF_FFFF, "PG_COUNT of group L-1 with demoted packets");
+    reg_check(part(0, REG_PG_COUNT + 4 * L), 32'd0, 32'hFFFF_FFFF, "PG_COUNT of the lossy group of port 0");
+    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'd1000, 32'hFFFF_FFFF, "POOL_COUNT of the lossy pool");
+    reg_check(part(0, REG_POOL_COUNT + 4 * (L - 1)), 32'd200, 32'hFFFF_FFFF, "POOL_COUNT of pool L-1");
+    reg_check(part(0, REG_LIMIT + 4 * (L - 1)), 32'(300 + 400000 - 200), 32'hFFFF_FFFF, "LIMIT of group L-1 from pool L-1 alone");
+    reg_check(part(0, REG_PFC_STATE), 32'h0, 32'hFFFF_FFFF, "PFC_STATE with the lossy pool full");
+
+    // Both drops are demoted, and neither pauses priority L-1
+    if (model.demoted_drops - demoted_before != 2)
+      fail($sformatf("model: %0d demoted drops with the lossy pool full, 2 expected", model.demoted_drops - demoted_before));
+    reg_check(part(0, REG_DROP), 32'(drops_before + 2), 32'hFFFF_FFFF, "DROP_COUNT of lane 0 after two demoted drops");
+    if (first_pfc_edge[0][0][L - 1] >= 0)
+      fail($sformatf("pfc_xoff of port 0 priority L-1 rose after edge %0d while demoted packets were dropped",
+                     first_pfc_edge[0][0][L - 1]));
+    check_pool_and_groups(0, L - 1);
+    check_pool_and_groups(0, L);
+    check_partition(0);
+    drain();
+    queue_manager(0, 0, 0);
+
+    // Lossy pool still at its size. Port 0 fills group L-1 with demoted
+    // packets up to 144 + 256 cells, partition 1 then fills pool L-1 under
+    // its own minimum, PFC of group L-1 rises and latches 384 + 256, and
+    // four more demoted packets reach the ceiling. The XON offset keeps
+    // PFC set while pool L-1 frees space later in the case.
+    set_pool_size(L - 1, 2000);
+    set_group(0, L - 1, 144, 256, 2000, 0);
+    set_group(1, L - 1, 5000, 0, 0, 0);
+    for (int i = 0; i < 7; i++)
+      send(0, 0, L - 1, 64, DEMOTE_WORD, 30'h0318_0000 + 30'(i));
+    wait_scripts();
+    for (int i = 0; i < 7; i++)
+      expect_admit(0, 30'h0318_0000 + 30'(i), i < 6, $sformatf("demoted packet %0d of 64 cells against 144 + 0 + 256", i));
+    if (model.pfc[0][0][L - 1] || first_pfc_edge[0][0][L - 1] >= 0)
+      fail("PFC of group L-1 set at 384 cells with pool L-1 free");
+
+    for (int i = 0; i < 8; i++)
+      send(2, 0, L - 1, 255, PLAIN_WORD, 30'h0318_0100 + 30'(i));
+    wait_scripts();
+    if (first_pfc_edge[0][0][L - 1] < 0)
+      fail("pfc_xoff of port 0 priority L-1 did not rise with pool L-1 full");
+    if (model.ceiling[0][0][L - 1] != 640)
+      fail($sformatf("model: ceiling of group L-1 is %0d, 384 + 256 expected", model.ceiling[0][0][L - 1]));
+    reg_check(part(0, REG_PFC_STATE), 32'h1 << (L - 1), 32'hFFFF_FFFF, "PFC_STATE with pool L-1 full");
+
+    demote_to_ceiling(64, 30'h0318_0010, 640, 640, "under the ceiling of 640");
+    if (model.total[L] > 144 + 2 * 256)
+      fail($sformatf("model: lossy pool holds %0d cells of demoted packets, beyond 144 + 2 x 256", model.total[L]));
+    note($sformatf("lossy pool of size 0 holds %0d cells of group L-1 after PFC rose", model.total[L]));
+    check_spine();
+    check_pool_and_groups(0, L - 1);
+    check_pool_and_groups(0, L);
+    check_pool_and_groups(1, L - 1);
+    drain();
+    queue_manager(0, 0, 0);
+
+    // Paused group L-1 with 1,000 cells in pool L-1. Three of its packets
+    // are released and demoted packets take their place in the lossy pool
+    // up to the ceiling of 1,256, so the lossy pool ends with 1,000 cells,
+    // more than the minimum and twice the headroom.
+    for (int i = 0; i < 4; i++)
+      send(0, 0, L - 1, 250, PLAIN_WORD, 30'h0318_0200 + 30'(i));
+    wait_scripts();
+    for (int i = 0; i < 4; i++)
+      send(2, 0, L - 1, 255, PLAIN_WORD, 30'h0318_0300 + 30'(i));
+    wait_scripts();
+    if (model.ceiling[0][0][L - 1] != 1256)
+      fail($sformatf("model: ceiling of group L-1 is %0d, 1,000 + 256 expected", model.ceiling[0][0][L - 1]));
+    for (int i = 0; i < 3; i++)
+      release_marked(0, 30'h0318_0200 + 30'(i), 1, handle);
+    wait_cycles(30);
+    if (!model.pfc[0][0][L - 1])
+      fail("bench: PFC of group L-1 fell at 250 cells with XON 144");
+    demote_to_ceiling(250, 30'h0318_0210, 1250, 1000, "under the ceiling of 1,256 after releases of pool L-1");
+    note($sformatf("lossy pool of size 0 holds %0d cells of group L-1 after its pool L-1 packets were released", model.total[L]));
+    check_spine();
+    check_pool_and_groups(0, L - 1);
+    check_pool_and_groups(0, L);
+    check_partition(0);
+    drain();
+    queue_manager(0, 0, 0);
+    first_pfc_edge[0][0][L - 1] = -1;
+
+    // Pool L-1 at its size, lossy pool free: XOFF of group L-1 is its
+    // minimum, and a demoted packet passes XOFF plus headroom on the shared
+    // term of the lossy pool (300 + (40,000 >> 2) + 50)
+    set_pool_size(L - 1, 0);
+    set_pool_size(L, 40000);
+    set_group(0, L - 1, 300, 50, 0, 0);
+    set_group(0, L, 0, 0, 0, 2);
+    send(0, 0, L - 1, 255, DEMOTE_WORD, 30'h0320_0000);
+    wait_scripts();
+    if (model.pfc[0][0][L - 1])
+      fail("bench: PFC of group L-1 set at 255 cells with XOFF 300");
+    send(0, 0, L - 1, 255, DEMOTE_WORD, 30'h0320_0001);
+    wait_scripts();
+    expect_admit(0, 30'h0320_0000, 1, "demoted packet under the minimum guarantee");
+    expect_admit(0, 30'h0320_0001, 1, "demoted packet to 510 cells on the lossy pool's free space");
+    if (model.demoted_above_group == 0)
+      fail("bench: no demoted admission above XOFF plus headroom of group L-1");
+    if (first_pfc_edge[0][0][L - 1] < 0)
+      fail("PFC of priority L-1 never rose for demoted packets");
+    reg_check(part(0, REG_PFC_STATE), 32'h1 << (L - 1), 32'hFFFF_FFFF, "PFC_STATE after demoted packets passed XOFF");
+    if (model.ceiling[0][0][L - 1] != 560)
+      fail($sformatf("model: ceiling of group L-1 is %0d, 510 + 50 expected", model.ceiling[0][0][L - 1]));
+
+    // Ceiling 560 is shared by demoted and other packets of the group
+    send(0, 0, L - 1, 51, PLAIN_WORD, 30'h0320_0002);
+    send(0, 0, L - 1, 51, DEMOTE_WORD, 30'h0320_0003);
+    send(0, 0, L - 1, 50, DEMOTE_WORD, 30'h0320_0004);
+    send(0, 0, L - 1, 1, PLAIN_WORD, 30'h0320_0005);
+    send(0, 0, L - 1, 1, DEMOTE_WORD, 30'h0320_0006);
+    wait_scripts();
+    expect_admit(0, 30'h0320_0002, 0, "packet of group L-1 one cell above the ceiling");
+    expect_admit(0, 30'h0320_0003, 0, "demoted packet one cell above the ceiling");
+    expect_admit(0, 30'h0320_0004, 1, "demoted packet up to the ceiling");
+    expect_admit(0, 30'h0320_0005, 0, "packet of group L-1 at a full ceiling");
+    expect_admit(0, 30'h0320_0006, 0, "demoted packet at a full ceiling");
+    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd560, 32'hFFFF_FFFF, "PG_COUNT of group L-1 at the ceiling");
+    reg_check(part(0, REG_POOL_COUNT + 4 * L), 32'd560, 32'hFFFF_FFFF, "POOL_COUNT of the lossy pool at the ceiling");
+    reg_check(part(0, REG_POOL_COUNT + 4 * (L - 1)), 32'd0, 32'hFFFF_FFFF, "POOL_COUNT of pool L-1 after demoted packets");
+    check_partition(0);
+
+    // Releases of demoted packets while lossy probes of port 4 wait on the
+    // 40 free cells of the lossy pool. The first probe admitted after each
+    // release and the PFC fall at XON 300 show the edge of both returns.
+    set_pool_size(L, 600);
+    set_group(0, L, 0, 0, 0, 0);
+    lane_words[1][0].delete();
+    lane_words[1][0].push_back(PLAIN_WORD);
+    lane_active[1] = 1;
+    lane_rate[1]   = 100;
+    lane_ports[1]  = 4'b0001;
+    lane_tags[1]   = 8'h01 << L;
+    length_min[1]  = 30;
+    length_max[1]  = 30;
+    wait_cycles(40);
+    drops_before  = model.drops_lossy;
+    admits_before = model.admits_by_limit;
+    release_marked(0, 30'h0320_0001, 1, handle);
+    wait_cycles(40);
+    if (!model.pfc[0][0][L - 1])
+      fail("bench: PFC of group L-1 fell at 305 cells with XON 300");
+    release_marked(0, 30'h0320_0004, 1, handle);
+    wait_cycles(40);
+    if (model.pfc[0][0][L - 1])
+      fail("bench: PFC of group L-1 still set at 255 cells with XON 300");
+    stop_traffic();
+    if (model.drops_lossy == drops_before || model.admits_by_limit == admits_before)
+      fail($sformatf("bench: lossy probes saw %0d drops and %0d admissions around the releases",
+                     model.drops_lossy - drops_before, model.admits_by_limit - admits_before));
+    reg_check(part(0, REG_PG_COUNT + 4 * (L - 1)), 32'd255, 32'hFFFF_FFFF, "PG_COUNT of group L-1 after two demoted releases");
+    reg_check(part(0, REG_PFC_STATE), 32'h0, 32'hFFFF_FFFF, "PFC_STATE after demoted releases");
+    check_pool_and_groups(0, L - 1);
+    check_pool_and_groups(0, L);
+    check_partition(0);
+    drain();
+    check_all();
+    if (model.demoted_releases < LANES * 4 + 13)
+      fail($sformatf("bench: %0d releases of demoted packets", model.demoted_releases));
+  endtask
+
+  // ==========================================================================
+  // Test: demotion in traffic
+  // ==========================================================================
+  task automatic test_demotion_traffic();
+    logic [127:0] word_data;
+    int           size;
+    int           total_l1;
+    int           total_l;
+
+    open_config(200000);
+    set_all_groups(2000, 2000, 300, 2);
+    program_rules(1, 30);
+    for (int lane = 0; lane < lane_count; lane++) begin
+      write_rule(lane, {2'd0, 6'(DEMOTE_WORD)}, tag_rule_word(8'hFF, 5));
+      write_rule(lane, {2'd0, 6'(PLAIN_WORD)}, tag_rule_word(8'h00, 3));
+    end
+    enable_all();
+
+    // Bounce flags of tag L-1 toggled while lanes 0 to 3 send only that
+    // tag; descriptors in a command's window are resolved by their tag
+    ready_drops_allowed = 1;
+    for (int lane = 0; lane < lane_count; lane++)
+      expect_ing_ready[lane] = 1;
+    bounce_changes = 1;
+    traffic(1, 100, 1, 255, 8'hFF);
+    for (int lane = 0; lane < 4; lane++)
+      lane_tags[lane] = 8'h01 << (L - 1);
+    queue_manager(1, 100, 16);
+    for (int lane = 0; lane < lane_count; lane++)
+      qm_oldest_first[lane] = 1;
+    wait_cycles(100);
+    for (int i = 0; i < 24; i++) begin
+      int lane;
+      int port;
+      int word;
+      lane = i % 4;
+      port = int'($urandom % 4);
+      word = {port[1:0], 6'(lane_words[lane][port][0])};
+      word_data = model.rule[lane][word];
+      word_data[8 * (L - 1)]     = ~word_data[8 * (L - 1)];
+      word_data[8 * (L - 1 + 8)] = ~word_data[8 * (L - 1 + 8)];
+      write_rule(lane, word, word_data);
+      wait_cycles(random_range(4, 30));
+      if (i == 11) begin
+        queue_manager(0, 0, 0);
+        wait_cycles(60);
+        stop_traffic();
+        total_l1 = 0;
+        total_l  = 0;
+        for (int p = 0; p < 2; p++) begin
+          total_l1 += model.pool_count[p][L - 1];
+          total_l  += model.pool_count[p][L];
+        end
+        if (total_l1 == 0 || total_l == 0)
+          fail($sformatf("bench: pools L-1 and L of partitions 0 and 1 hold %0d and %0d cells", total_l1, total_l));
+        check_all();
+        traffic(1, 100, 1, 255, 8'hFF);
+        for (int lane = 0; lane < 4; lane++)
+          lane_tags[lane] = 8'h01 << (L - 1);
+        queue_manager(1, 100, 16);
+      end
+    end
+    wait_cycles(100);
+    note($sformatf("%0d descriptors read the old and %0d the new word of a changing bounce flag", resolved_old, resolved_new));
+    if (resolved_old == 0 || resolved_new == 0)
+      fail("bench: no descriptor met a bounce flag of tag L-1 while it changed");
+    if (model.demoted_release_with_charge == 0)
+      fail("bench: no demoted release and charge of group L-1 of one port at one edge");
+    drain();
+    check_all();
+    bounce_changes = 0;
+
+    // Lossy pool of 10,000 cells filled by demoted packets from every lane.
+    // Group L-1 has no minimum or headroom, so the overshoot bound holds.
+    size = 10000;
+    set_pool_size(L, size);
+    reg_write(spine(REG_PEAK + 4 * L), 32'h0);
+    model.clear_peak(L);
+    for (int p = 0; p < part_count; p++) begin
+      set_group(p, L - 1, 0, 0, 0, 0);
+      set_group(p, L, 0, 0, 0, 0);
+    end
+    queue_manager(0, 0, 0);
+    for (int lane = 0; lane < lane_count; lane++) begin
+      lane_words[lane][0].delete();
+      lane_words[lane][0].push_back(DEMOTE_WORD);
+      lane_active[lane] = 1;
+      lane_rate[lane]   = 100;
+      lane_ports[lane]  = 4'b0001;
+      lane_tags[lane]   = 8'h01 << (L - 1);
+      length_min[lane]  = 255;
+      length_max[lane]  = 255;
+    end
+    wait_cycles(60);
+    stop_traffic();
+    if (model.demoted_drops == 0)
+      fail("bench: no demoted packet dropped with the lossy pool full");
+    if (model.peak[L] > size + OVERSHOOT)
+      fail($sformatf("model: lossy pool peak %0d beyond the size plus %0d", model.peak[L], OVERSHOOT));
+    begin
+      logic [31:0] peak;
+      reg_read(spine(REG_PEAK + 4 * L), peak);
+      if (peak > size + OVERSHOOT)
+        fail($sformatf("POOL_PEAK %0d of the lossy pool beyond the size plus %0d", peak, OVERSHOOT));
+      note($sformatf("lossy pool of size %0d peaked at %0d cells under demoted traffic", size, peak));
+    end
+    check_spine();
+    for (int p = 0; p < part_count; p++) begin
+      check_pool_and_groups(p, L - 1);
+      check_pool_and_groups(p, L);
+    end
+
+    // With the lossy pool full, group L-1 still admits on its own pool
+    if (model.free_space[L] != 0)
+      fail($sformatf("bench: lossy pool has %0d free cells after the burst", model.free_space[L]));
+    send(0, 0, L - 1, 200, PLAIN_WORD, 30'h0330_0000);
+    send(0, 0, L - 1, 200, DEMOTE_WORD, 30'h0330_0001);
+    wait_scripts();
+    expect_admit(0, 30'h0330_0000, 1, "packet of group L-1 with the lossy pool full");
+    expect_admit(0, 30'h0330_0001, 0, "demoted packet with the lossy pool full and no headroom");
+    check_all();
+    drain();
+    check_all();
+  endtask
+
+  // ==========================================================================
   // Model self-test on hand-worked cases
   // ==========================================================================
   longint self_edge;
@@ -2955,15 +3492,16 @@
     self_step(m);
     self_expect(m.pfc[0][0][0] && m.ceiling[0][0][0] == 1500, $sformatf("PFC %0b ceiling %0d, 1 and 1500 expected", m.pfc[0][0][0], m.ceiling[0][0][0]));
 
-    // Bounce: last lossless tag saturates, lossy tags keep tag and pool
+    // Bounce: the last lossless tag is demoted, lossy tags keep tag and pool
     m = new();
     m.rule[0][0] = {16{8'b0000_1011}};
     for (int tag = 0; tag < 8; tag++) begin
       lookup_t result;
       result = m.lookup(0, self_desc(0, 1, tag, 0), 0);
       if (tag < L) begin
-        self_expect(int'(result.tag) == ((tag + 1 < L) ? tag + 1 : L - 1) && result.pool == int'(result.tag) && result.group == tag &&
-                    result.priority_value == result.tag, $sformatf("bounce of lossless tag %0d gives tag %0d pool %0d", tag, result.tag, result.pool));
+        self_expect(int'(result.tag) == tag + 1 && result.pool == tag + 1 && result.group == tag &&
+                    result.priority_value == result.tag && result.demoted == (tag == L - 1),
+                    $sformatf("bounce of lossless tag %0d gives tag %0d pool %0d", tag, result.tag, result.pool));
       end else begin
         self_expect(int'(result.tag) == tag && result.pool == L && result.group == L && result.priority_value == 3'd5,
                     $sformatf("bounce of lossy tag %0d gives tag %0d pool %0d priority %0d", tag, result.tag, result.pool, result.priority_value));
@@ -3004,6 +3542,44 @@
     self_step(m);
     self_expect(m.pg_count[0][0][L] == 0 && m.error_bits[0] == 4'b0101, $sformatf("underflow: count %0d error %b", m.pg_count[0][0][L], m.error_bits[0]));
 
+    // Demotion: 100 + (8,000 >> 1) + 500 admits up to 4,600 cells
+    m = new();
+    m.pool_size[L - 1] = 100000;
+    m.pool_size[L] = 8000;
+    for (int g = 0; g < L - 1; g++)
+      m.pool_size[g] = 100000;
+    m.min_guarantee[0][L - 1] = 100;
+    m.headroom[0][L - 1] = 500;
+    m.alpha[0][L] = 1;
+    m.min_guarantee[0][L] = 7000;
+    m.headroom[0][L] = 7000;
+    m.rule[0][0]   = {16{8'b0000_1001}};
+    m.rule[0][192] = {16{8'b0000_1001}};
+    m.pg_count[0][0][L - 1] = 4345;
+    self_settle(m);
+    self_expect(!m.pfc[0][0][L - 1], "PFC set below XOFF of the last lossless group");
+    m.decide_valid[0] = 1;
+    m.decide_desc[0]  = self_desc(11, 255, L - 1, 0);
+    self_step(m);
+    self_expect(m.out_admit[0] && m.out_lookup[0].demoted && m.pg_count[0][0][L - 1] == 4600 && m.pool_count[0][L] == 255 &&
+                m.pool_count[0][L - 1] == 0, $sformatf("demoted packet up to 4,600: admit %0b group %0d pool %0d",
+                m.out_admit[0], m.pg_count[0][0][L - 1], m.pool_count[0][L]));
+    self_expect(m.record[0][11] == {2'd0, 3'(L - 1), 3'(L), 8'd255}, $sformatf("demoted record %h", m.record[0][11]));
+    m.decide_valid[0] = 1;
+    m.decide_desc[0]  = self_desc(12, 1, L - 1, 0);
+    self_step(m);
+    self_expect(!m.out_admit[0], "demoted packet beyond 4,600 admitted");
+    m.decide_valid[0] = 1;
+    m.decide_desc[0]  = self_desc(13, 64, L - 1, 3);
+    self_step(m);
+    self_expect(m.out_admit[0] && m.record[0][13] == {2'd3, 3'(L - 1), 3'(L), 8'h40} && (L != 2 || m.record[0][13] == 16'hCA40),
+                $sformatf("record of a demoted packet from port 3 is %h", m.record[0][13]));
+    m.release_valid[0]  = 1;
+    m.release_handle[0] = 11;
+    self_step(m);
+    self_expect(m.pg_count[0][0][L - 1] == 4345 && m.pool_count[0][L] == 64 && m.pool_count[0][L - 1] == 0 && m.error_bits[0] == 0,
+                $sformatf("demoted release leaves group %0d pool %0d", m.pg_count[0][0][L - 1], m.pool_count[0][L]));
+
     // Latched ceiling: minimum 0, alpha 1/4, headroom 400, 4,000 free
     m = new();
     m.pool_size[0] = 4000;
@@ -3124,6 +3700,18 @@
     test_done = 1;
   end
 
+  initial begin
+    wait (test_number == 11);
+    test_demotion();
+    test_done = 1;
+  end
+
+  initial begin
+    wait (test_number == 12);
+    test_demotion_traffic();
+    test_done = 1;
+  end
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3166,6 +3754,8 @@
       "release":     test_number = 8;
       "registers":   test_number = 9;
       "rel_empty":   test_number = 10;
+      "demotion":    test_number = 11;
+      "demotion_traffic": test_number = 12;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1;
--- a/tests/cases/demotion_outcomes.memh
+++ b/tests/cases/demotion_outcomes.memh
@@ -0,0 +1,26 @@
+// ============================================================================
+// demotion_outcomes.memh
+// Tag, priority, group and pool cases at L = 2
+// ============================================================================
+// Address {BOUNCE, arriving tag}. Data nibbles from the top: shared-term
+// group, new tag, priority (8 takes PRIORITY of the entry), group, pool.
+
+// BOUNCE = 0
+00800
+11811
+22822
+23822
+24822
+25822
+26822
+27822
+
+// BOUNCE = 1
+01101
+22212
+22822
+23822
+24822
+25822
+26822
+27822
--- a/designs/anther_partition.json
+++ b/designs/anther_partition.json
@@ -51,7 +51,9 @@
       "tb/anther_tb.sv"
     ],
     "inc": [],
-    "data": [],
+    "data": [
+      "tests/cases/demotion_outcomes.memh"
+    ],
     "seconds": 40,
     "instance": "dut.u_part_nw",
     "plusargs": [
@@ -64,7 +66,9 @@
       "+test=pfc",
       "+test=release",
       "+test=registers",
-      "+test=rel_empty"
+      "+test=rel_empty",
+      "+test=demotion",
+      "+test=demotion_traffic"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/anther_mmu.json
+++ b/designs/anther_mmu.json
@@ -63,7 +63,9 @@
       "tb/anther_tb.sv"
     ],
     "inc": [],
-    "data": [],
+    "data": [
+      "tests/cases/demotion_outcomes.memh"
+    ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -75,7 +77,9 @@
       "+test=pfc",
       "+test=release",
       "+test=registers",
-      "+test=rel_empty"
+      "+test=rel_empty",
+      "+test=demotion",
+      "+test=demotion_traffic"
     ]
   },
   "spec": "doc/spec.rst",
