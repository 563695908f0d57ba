Bench monitor for the partition respin: the select's assumption and the merges it refuses

--- a/rtl/bank/l2c_bank_miss_table.sv
+++ b/rtl/bank/l2c_bank_miss_table.sv
@@ -300,6 +300,16 @@
   assign match_fill_started = |(pre_match & fill_started);
   assign merge_allowed = ~match_fill_started;
 
+  // Check the select's assumption and count the merges that it refuses
+  always @(posedge clk) begin
+    if (rst_n && request_valid && line_match_any && |(pre_match & ~active & fill_started)) begin
+      $error("monitor: a stale T2 match with its fill started under a line match");
+    end
+    if (rst_n && request_valid && line_match_any && match_fill_started) begin
+      $display("monitor: merge refused, fill started");
+    end
+  end
+
   assign victim_match = |(pre_victim & victim_pending) | (ahead_evict & victim_of_ahead);
   assign hit_lost = ahead_line_miss & victim_of_ahead;
   assign resident = tag_hit & ~hit_lost;
