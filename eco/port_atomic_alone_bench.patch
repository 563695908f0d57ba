Top respin: the bench reads CTRL.ATOMIC_ALONE back and checks the groups and the cycle from which it acts

--- a/tb/l2c_ref_pkg.sv
+++ b/tb/l2c_ref_pkg.sv
@@ -545,10 +545,11 @@
 
   // Group rules of the coalescer: the leading port of every head's group, or -1 where it waits.
   // A head marked as waiting, because a group led by a lower port left it out, leads its line
-  // ahead of the unmarked ones, and the lower port leads among equals. Only higher ports join a group.
+  // ahead of the unmarked ones, and the lower port leads among equals. Only higher ports join a group.
+  // With CTRL.ATOMIC_ALONE set an atomic joins no group, so it leads one of its own.
   function automatic void form_groups(input bit [3:0] valid, input bit [3:0] waiting, input bit [32:0] line [PORTS],
                                       input bit [3:0] opcode [PORTS], input bit [2:0] beat [PORTS],
-                                      input bit coalesce, output int leader [PORTS]);
+                                      input bit coalesce, input bit atomic_alone, output int leader [PORTS]);
     bit [3:0] taken = 0;
     for (int port = 0; port < PORTS; port++) leader[port] = -1;
     for (int first = 0; first < PORTS; first++) begin
@@ -579,7 +580,7 @@
         if (is_write(opcode[later]))
           joins = !has_data || (!has_read && beat[later] == write_beat);
         else
-          joins = !has_data;
+          joins = !has_data && !(atomic_alone && is_atomic(opcode[later]));
         if (!joins) begin
           closed = 1;
           continue;
--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -813,12 +813,12 @@
   endtask
 
   function automatic int count_groups(bit [3:0] valid, bit [32:0] line [PORTS], bit [3:0] opcode [PORTS],
-                                      bit [2:0] beat [PORTS], bit coalesce);
+                                      bit [2:0] beat [PORTS], bit coalesce, bit atomic_alone = 0);
     int total = 0;
     int leader [PORTS];
     bit [3:0] waiting = 0;
     while (valid != 0) begin
-      form_groups(valid, waiting, line, opcode, beat, coalesce, leader);
+      form_groups(valid, waiting, line, opcode, beat, coalesce, atomic_alone, leader);
       waiting = waiting | left_out(valid, line, leader);
       for (int port = 0; port < PORTS; port++)
         if (leader[port] >= 0) begin
@@ -943,12 +943,15 @@
     longint start;
     start_block();
 
-    for (int pattern = 0; pattern < 48; pattern++) begin
-      bit coalesce = pattern < 40;
+    // Patterns 48 to 63 repeat shapes 5 to 12 with CTRL.ATOMIC_ALONE set
+    for (int pattern = 0; pattern < 64; pattern++) begin
+      bit coalesce = pattern < 40 || pattern >= 48;
+      bit atomic_alone = pattern >= 48;
       bit resident = pattern % 2 == 0;
       bit [32:0] target = make_line(pattern % 4, 32 + pattern / 8, resident ? 5 : 60 + pattern);
+      int shape = atomic_alone ? pattern / 2 - 19 : pattern / 2;
       int expected;
-      case (pattern / 2)
+      case (shape)
         0: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_READ, OPCODE_READ}; beat = '{0, 1, 2, 3}; end
         1: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_READ, OPCODE_READ}; beat = '{5, 5, 5, 5}; end
         2: begin opcode = '{OPCODE_READ, OPCODE_READ, OPCODE_WRITE, OPCODE_READ}; beat = '{0, 1, 1, 1}; end
@@ -975,15 +978,17 @@
         address[port] = {target, beat[port]};
         be[port] = 16'(draw(STREAM_TEST)) | 16'h0101;
       end
-      expected = count_groups(4'b1111, line, opcode, beat, coalesce);
+      expected = count_groups(4'b1111, line, opcode, beat, coalesce, atomic_alone);
       if (pattern == 40) bus_write(REGISTER_CTRL, 32'h0);
+      if (pattern == 48) bus_write(REGISTER_CTRL, 32'h3);
       bus_read(REGISTER_GROUP_COUNT, groups_before);
       send_together(4'b1111, opcode, address, be, FLAG_EXACT);
       drain("group");
       bus_read(REGISTER_GROUP_COUNT, groups_after);
       if (groups_after - groups_before != 32'(expected))
-        fail($sformatf("pattern %0d (%s line, coalescing %0b): %0d groups counted, %0d expected", pattern,
-                       resident ? "resident" : "missing", coalesce, groups_after - groups_before, expected));
+        fail($sformatf("pattern %0d (%s line, coalescing %0b, atomics alone %0b): %0d groups counted, %0d expected",
+                       pattern, resident ? "resident" : "missing", coalesce, atomic_alone,
+                       groups_after - groups_before, expected));
       for (int port = 0; port < PORTS; port++) read(port, address[port]);
       drain("read-back");
     end
@@ -1346,6 +1351,7 @@
     bit [32:0] line = make_line(1, 3, 9);
     bit [7:0] unlisted [5] = '{8'h14, 8'h18, 8'h40, 8'h80, 8'hfc};
     bit [7:0] counters [3] = '{REGISTER_REQ_COUNT, REGISTER_GROUP_COUNT, REGISTER_ACK_COUNT};
+    int coalesce_separate;
     status.write = 0;
     status.address = REGISTER_STATUS;
     status.data = 0;
@@ -1372,13 +1378,13 @@
     bus_write(REGISTER_CTRL, 32'h0);
     expect_register(REGISTER_CTRL, 32'h0, "CTRL cleared");
     bus_write(REGISTER_CTRL, 32'hffff_ffff);
-    expect_register(REGISTER_CTRL, 32'h1, "CTRL reserved bits");
+    expect_register(REGISTER_CTRL, 32'h3, "CTRL reserved bits");
     bus_write(REGISTER_CTRL, 32'h0, 3'd0);
-    expect_register(REGISTER_CTRL, 32'h1, "CTRL after a byte write");
+    expect_register(REGISTER_CTRL, 32'h3, "CTRL after a byte write");
     bus_write(REGISTER_CTRL, 32'h0, 3'd1);
-    expect_register(REGISTER_CTRL, 32'h1, "CTRL after a halfword write");
-    expect_register(REGISTER_CTRL, 32'h1, "CTRL byte read", 3'd0);
-    expect_register(8'h03, 32'h1, "CTRL at offset 3");
+    expect_register(REGISTER_CTRL, 32'h3, "CTRL after a halfword write");
+    expect_register(REGISTER_CTRL, 32'h3, "CTRL byte read", 3'd0);
+    expect_register(8'h03, 32'h3, "CTRL at offset 3");
     bus_write(8'h02, 32'h0);
     expect_register(REGISTER_CTRL, 32'h0, "CTRL written at offset 2");
     bus_write(REGISTER_CTRL, 32'h1);
@@ -1509,8 +1515,65 @@
       end
       note($sformatf("ahb: reads offered from %0d cycles after the CTRL write was queued were not coalesced", 9 - separate));
       if (separate == 0 || separate == 17) fail("the CTRL write never fell between the groups of the sweep");
+      coalesce_separate = separate;
       bus_write(REGISTER_CTRL, 32'h1);
     end
+
+    // A write of CTRL.ATOMIC_ALONE acts from the same cycle as one of COALESCE
+    begin
+      bus_request_t control;
+      bit [31:0] groups_before;
+      bit [31:0] groups_after;
+      int separate = 0;
+      control.write = 1;
+      control.address = REGISTER_CTRL;
+      control.data = 32'h3;
+      control.size = 3'd2;
+      for (int offset = -8; offset <= 8; offset++) begin
+        longint start;
+        bus_write(REGISTER_CTRL, 32'h1);
+        bus_read(REGISTER_GROUP_COUNT, groups_before);
+        start = cycle + 10;
+        send(0, OPCODE_READ, address[0], 0, 0, start + offset);
+        send(1, OPCODE_ATOMIC, address[1], draw_data(STREAM_TEST), 16'hffff, start + offset);
+        while (cycle < start) @(negedge clk);
+        bus_requests.push_back(control);
+        while (bus_results.size() == 0) @(negedge clk);
+        void'(bus_results.pop_front());
+        drain("read and atomic beside a CTRL write");
+        bus_read(REGISTER_GROUP_COUNT, groups_after);
+        if (groups_after - groups_before == 2) separate++;
+        else if (groups_after - groups_before != 1 || separate > 0)
+          fail($sformatf("a read and an atomic offered %0d cycles from a CTRL write made %0d groups after %0d separate rounds",
+                         offset, groups_after - groups_before, separate));
+      end
+      note($sformatf("ahb: atomics offered from %0d cycles after the CTRL write was queued led groups of their own",
+                     9 - separate));
+      if (separate != coalesce_separate)
+        fail($sformatf("CTRL.ATOMIC_ALONE acted on %0d rounds of the sweep and CTRL.COALESCE on %0d", separate,
+                       coalesce_separate));
+      bus_write(REGISTER_CTRL, 32'h1);
+    end
+
+    // Revision check as software makes it, which leaves CTRL as it was
+    begin
+      bit [31:0] saved;
+      bit [31:0] groups_before;
+      bit [31:0] groups_after;
+      bus_read(REGISTER_CTRL, saved);
+      bus_write(REGISTER_CTRL, saved | 32'h2);
+      expect_register(REGISTER_CTRL, saved | 32'h2, "CTRL in the revision check");
+      bus_write(REGISTER_CTRL, saved);
+      expect_register(REGISTER_CTRL, 32'h1, "CTRL after the revision check");
+      bus_read(REGISTER_GROUP_COUNT, groups_before);
+      send(0, OPCODE_READ, address[0], 0, 0, cycle + 4);
+      send(1, OPCODE_ATOMIC, address[1], draw_data(STREAM_TEST), 16'hffff, cycle + 4);
+      drain("read and atomic after the revision check");
+      bus_read(REGISTER_GROUP_COUNT, groups_after);
+      if (groups_after - groups_before != 1)
+        fail($sformatf("a read and an atomic made %0d groups after the revision check, 1 expected",
+                       groups_after - groups_before));
+    end
     random_traffic(200, 0, 2, 20, 30, 5, 2);
     drain("counted traffic");
     check_counters("traffic");
