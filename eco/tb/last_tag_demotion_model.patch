--- a/tb/anther_model.sv
+++ b/tb/anther_model.sv
@@ -32,6 +32,10 @@
     logic [2:0] priority_other;
     bit         ambiguous;
     bit         bounce_conflict;
+    bit         resolved;
+    bit         read_new;
+    bit         bounce;
+    bit         demoted;
     int         group;
     int         pool;
   } lookup_t;
@@ -82,6 +86,8 @@
     longint       decide_arrival [LANES];
     bit           release_valid  [LANES];
     logic [10:0]  release_handle [LANES];
+    bit           resolve_valid  [LANES];
+    logic [2:0]   resolve_tag    [LANES];
 
     bit           out_admit      [LANES];
     lookup_t      out_lookup     [LANES];
@@ -109,6 +115,12 @@
     int           empty_releases;
     int           zero_length;
     int           saturations;
+    int           demotions;
+    int           demoted_admits;
+    int           demoted_drops;
+    int           demoted_above_group;
+    int           demoted_releases;
+    int           demoted_release_with_charge;
 
     function new();
       for (int lane = 0; lane < LANES; lane++) begin
@@ -138,6 +150,12 @@
       empty_releases         = 0;
       zero_length            = 0;
       saturations            = 0;
+      demotions              = 0;
+      demoted_admits         = 0;
+      demoted_drops          = 0;
+      demoted_above_group    = 0;
+      demoted_releases       = 0;
+      demoted_release_with_charge = 0;
     endfunction
 
     // ========================================================================
@@ -178,6 +196,7 @@
         decide_valid[lane]      = 0;
         decide_valid_last[lane] = 0;
         release_valid[lane]     = 0;
+        resolve_valid[lane]     = 0;
         for (int h = 0; h < HANDLES; h++)
           record[lane][h] = '0;
       end
@@ -202,6 +221,13 @@
       return min_guarantee[p][g] + (group_free(g) >> alpha[p][g]);
     endfunction
 
+    // A demoted packet takes its shared term from the lossy pool
+    function int shared_term(int p, int g, bit demoted);
+      if (demoted)
+        return group_free(L) >> alpha[p][L];
+      return group_free(g) >> alpha[p][g];
+    endfunction
+
     function int xon(int p, int g);
       int value;
       value = limit(p, g) - xon_offset[p][g];
@@ -211,8 +237,42 @@
     // ========================================================================
     // Rule lookup
     // ========================================================================
+    // Tag L-1 with BOUNCE set leaves on tag and priority L, stays in group
+    // L-1 and is charged to the lossy pool
+    function lookup_t rewrite(logic [2:0] tag, logic [7:0] entry);
+      lookup_t result;
+      result.ambiguous       = 0;
+      result.bounce_conflict = 0;
+      result.resolved        = 0;
+      result.read_new        = 1;
+      result.bounce          = entry[0];
+      result.demoted         = 0;
+      if (int'(tag) < L) begin
+        result.group = tag;
+        if (entry[0]) begin
+          result.tag            = tag + 3'd1;
+          result.priority_value = result.tag;
+          result.demoted        = (int'(tag) == L - 1);
+        end else begin
+          result.tag            = tag;
+          result.priority_value = entry[3:1];
+        end
+        result.pool = result.tag;
+      end else begin
+        result.tag            = tag;
+        result.priority_value = entry[3:1];
+        result.group          = L;
+        result.pool           = L;
+      end
+      result.priority_other = result.priority_value;
+      return result;
+    endfunction
+
+    // Inside a rule command's window either word can be read. With
+    // resolve_valid set, the enqueue tag tells which one the lookup read.
     function lookup_t lookup(int lane, logic [63:0] desc, longint arrival);
       lookup_t     result;
+      lookup_t     previous;
       logic [2:0]  tag;
       logic [1:0]  port;
       logic [6:0]  egress;
@@ -235,40 +295,25 @@
         entry = rule[lane][word][8*slot +: 8];
         other = rule_previous[lane][word][8*slot +: 8];
       end
+      result   = rewrite(tag, entry);
+      previous = rewrite(tag, other);
+      result.priority_other  = previous.priority_value;
       result.ambiguous       = (entry != other);
       result.bounce_conflict = (entry[0] != other[0]);
-      if (int'(tag) < L) begin
-        result.group = tag;
-        if (entry[0]) begin
-          result.tag            = (int'(tag) + 1 < L) ? tag + 3'd1 : 3'(L - 1);
-          result.priority_value = result.tag;
-          result.priority_other = result.tag;
-        end else begin
-          result.tag            = tag;
-          result.priority_value = entry[3:1];
-          result.priority_other = other[3:1];
+      if (result.bounce_conflict && resolve_valid[lane]) begin
+        if (resolve_tag[lane] == result.tag) begin
+          result.resolved       = 1;
+          result.priority_other = result.priority_value;
+        end else if (resolve_tag[lane] == previous.tag) begin
+          result          = previous;
+          result.resolved = 1;
+          result.read_new = 0;
+          result.bounce_conflict = 1;
         end
-        result.pool = result.tag;
-      end else begin
-        result.tag            = tag;
-        result.priority_value = entry[3:1];
-        result.priority_other = other[3:1];
-        result.group          = L;
-        result.pool           = L;
       end
       return result;
     endfunction
 
-    function bit entry_bounce(int lane, logic [63:0] desc, longint arrival);
-      int word;
-      int slot;
-      word = {desc[31:30], desc[41:36]};
-      slot = {desc[35], desc[44:42]};
-      if (arrival < change_first[lane][word])
-        return rule_previous[lane][word][8*slot];
-      return rule[lane][word][8*slot];
-    endfunction
-
     function void write_rule(int lane, int word, logic [127:0] data, longint first, longint last);
       rule_previous[lane][word] = rule[lane][word];
       rule[lane][word]          = data;
@@ -308,6 +353,7 @@
       int          xon_now    [PARTS][G];
       bit          pfc_next   [PARTS][PORTS][G];
       int          ceiling_next[PARTS][PORTS][G];
+      bit          demoted_release_port[PARTS][PORTS];
       int          slot;
 
       now = edge_now;
@@ -319,6 +365,7 @@
           pool_delta[p][g]  = 0;
           pool_events[p][g] = 0;
           for (int lp = 0; lp < PORTS; lp++) begin
+            demoted_release_port[p][lp] = 0;
             pg_delta[p][lp][g]    = 0;
             pg_charges[p][lp][g]  = 0;
             pg_releases[p][lp][g] = 0;
@@ -349,7 +396,11 @@
           last_limit[lane]   = limit_now[p][g];
           last_pfc[lane]     = pfc[p][lp][g];
           last_ceiling[lane] = ceiling[p][lp][g];
-          last_bounce[lane]  = entry_bounce(lane, decide_desc[lane], decide_arrival[lane]);
+          last_bounce[lane]  = result.bounce;
+          if (result.demoted) begin
+            demotions++;
+            last_limit[lane] = min_guarantee[p][g] + shared_term(p, g, 1);
+          end
           if (count + n <= min_guarantee[p][g]) begin
             admit = 1;
             admits_by_min++;
@@ -361,12 +412,14 @@
               drops_lossy++;
             end
           end else if (!pfc[p][lp][g]) begin
-            if (count + n <= limit_now[p][g] + headroom[p][g]) begin
+            if (count + n <= last_limit[lane] + headroom[p][g]) begin
               admit = 1;
-              if (count + n <= limit_now[p][g])
+              if (count + n <= last_limit[lane])
                 admits_by_limit++;
               else
                 admits_in_headroom++;
+              if (result.demoted && count + n > limit_now[p][g] + headroom[p][g])
+                demoted_above_group++;
             end else begin
               drops_lossless_running++;
             end
@@ -382,6 +435,10 @@
           end
           if (n == 0)
             zero_length++;
+          if (result.demoted && admit)
+            demoted_admits++;
+          if (result.demoted && !admit)
+            demoted_drops++;
           out_admit[lane]  = admit;
           out_lookup[lane] = result;
           if (admit) begin
@@ -392,6 +449,8 @@
             record[lane][decide_desc[lane][63:53]] = {decide_desc[lane][31:30], 3'(g), 3'(result.pool), 8'(n)};
           end else begin
             record[lane][decide_desc[lane][63:53]] = '0;
+            if (result.demoted)
+              record[lane][decide_desc[lane][63:53]] = {decide_desc[lane][31:30], 3'(g), 3'(result.pool), 8'd0};
             if (drop_count[p][lane % 2] < 64'hFFFF_FFFF)
               drop_count[p][lane % 2]++;
           end
@@ -422,6 +481,10 @@
             pg_releases[p][lp][g]  += 1;
             pool_delta[p][pool]    -= n;
             pool_events[p][pool]   += 1;
+            if (g == L - 1 && pool == L) begin
+              demoted_releases++;
+              demoted_release_port[p][lp] = 1;
+            end
           end
         end
       end
@@ -460,6 +523,8 @@
           for (int lp = 0; lp < PORTS; lp++) begin
             if (pg_charges[p][lp][g] != 0 && pg_releases[p][lp][g] != 0)
               charge_and_release++;
+            if (g == L - 1 && pg_charges[p][lp][g] != 0 && demoted_release_port[p][lp])
+              demoted_release_with_charge++;
             if (pg_charges[p][lp][g] != 0 || pg_releases[p][lp][g] != 0)
               pg_count[p][lp][g] = saturate(pg_count[p][lp][g] + pg_delta[p][lp][g], p, ERR_PG_UNDER, ERR_PG_OVER);
             pfc[p][lp][g]     = pfc_next[p][lp][g];
@@ -487,6 +552,7 @@
       for (int lane = 0; lane < LANES; lane++) begin
         decide_valid[lane]  = 0;
         release_valid[lane] = 0;
+        resolve_valid[lane] = 0;
       end
     endfunction
 
