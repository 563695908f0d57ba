Partition respin: an entry takes no merge once its fill has started

--- a/rtl/bank/l2c_bank_miss_table.sv
+++ b/rtl/bank/l2c_bank_miss_table.sv
@@ -291,9 +291,14 @@
   assign match = (pre_match & active) | (ahead_alloc & {E{same_line_ahead}});
   assign line_match_any = |match;
 
-  // Keep this gate group apart. The partition respin gates it with the matched entry's
-  // fill_started bit.
-  assign merge_allowed = line_match_any;
+  // Refuse a merge once the matched entry's fill has started, so that the request waits until
+  // the entry retires. The term is read only on the merge side, after the line match has
+  // chosen it, so it is built from registers alone to stay off the loop's tail. While the match
+  // holds, an entry that matched in T2 is still active, and one just allocated has no fill yet.
+  logic match_fill_started;
+
+  assign match_fill_started = |(pre_match & fill_started);
+  assign merge_allowed = ~match_fill_started;
 
   assign victim_match = |(pre_victim & victim_pending) | (ahead_evict & victim_of_ahead);
   assign hit_lost = ahead_line_miss & victim_of_ahead;
