Top respin: the bench reads CTRL.ATOMIC_ALONE back after an all-ones write

--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -1371,13 +1371,13 @@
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
