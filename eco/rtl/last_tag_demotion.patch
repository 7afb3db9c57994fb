--- a/rtl/anther_tag_rewrite.sv
+++ b/rtl/anther_tag_rewrite.sv
@@ -14,8 +14,7 @@
   output logic [GROUP_BITS-1:0] group
 );
 
-  localparam logic [2:0] LAST_LOSSLESS = 3'(LOSSLESS_TAGS - 1);
-  localparam logic [2:0] LOSSY_GROUP   = 3'(LOSSLESS_TAGS);
+  localparam logic [2:0] LOSSY_GROUP = 3'(LOSSLESS_TAGS);
 
   logic lossless;
   logic rewrite;
@@ -27,7 +26,7 @@
     new_tag         = tag;
     egress_priority = rule_priority;
     if (rewrite) begin
-      new_tag         = (tag == LAST_LOSSLESS) ? LAST_LOSSLESS : tag + 3'd1;
+      new_tag         = tag + 3'd1;
       egress_priority = new_tag;
     end
   end
--- a/rtl/anther_admission_lane.sv
+++ b/rtl/anther_admission_lane.sv
@@ -115,9 +115,15 @@
   logic [COUNT_BITS:0]   minimum_margin;
   logic [BASE_BITS-1:0]  dynamic_base;
 
+  // A demoted descriptor stays in group L-1 but charges the lossy pool, so
+  // its shared term comes from the lossy pool's scaled free space.
+  logic [GROUP_BITS-1:0] free_pool;
+
+  assign free_pool = pool_select[LOSSLESS_TAGS] ? LOSSY_GROUP : group;
+
   assign minimum     = cfg_min[group*COUNT_BITS +: COUNT_BITS];
   assign headroom    = cfg_headroom[group*COUNT_BITS +: COUNT_BITS];
-  assign free_scaled = shifted_free[group*TOTAL_BITS +: TOTAL_BITS];
+  assign free_scaled = shifted_free[free_pool*TOTAL_BITS +: TOTAL_BITS];
 
   // The minimum margin is complete here. The dynamic limit is kept as the
   // scaled free space and the rest of LIMIT plus headroom less the length,
