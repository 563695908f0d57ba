Partition respin: an entry takes no merge once its fill has started

--- a/rtl/bank/l2c_bank_miss_table.sv
+++ b/rtl/bank/l2c_bank_miss_table.sv
@@ -291,9 +291,13 @@
   assign match = (pre_match & active) | (ahead_alloc & {E{same_line_ahead}});
   assign line_match_any = |match;
 
-  // Keep this gate group apart. The partition respin gates it with the matched entry's
-  // fill_started bit.
-  assign merge_allowed = line_match_any;
+  // Refuse a merge once the matched entry's fill has started, so the request waits for the
+  // entry to retire. The select uses registers alone to keep it off the loop. An entry that
+  // the request ahead has just allocated has not started its fill.
+  logic match_fill_started;
+
+  assign match_fill_started = |(pre_match & active & fill_started);
+  assign merge_allowed = line_match_any & ~match_fill_started;
 
   assign victim_match = |(pre_victim & victim_pending) | (ahead_evict & victim_of_ahead);
   assign hit_lost = ahead_line_miss & victim_of_ahead;
