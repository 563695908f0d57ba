Top respin: CTRL.ATOMIC_ALONE keeps atomics out of the coalescer's groups

--- a/rtl/port/l2c_coalescer.sv
+++ b/rtl/port/l2c_coalescer.sv
@@ -7,6 +7,7 @@
   input  logic                                 reset_n,
   input  logic                                 scan_en,
   input  logic                                 coalesce,
+  input  logic                                 atomic_alone,
 
   input  logic [PORTS-1:0]                     head_valid,
   input  logic [PORTS-1:0][HEADER_W-1:0]       head_header,
@@ -227,8 +228,8 @@
   end
 
   // Join same-line heads above the leader in port order up to the first that
-  // cannot join. The atomic term is kept as a net of its own so that a metal
-  // change can mask it.
+  // cannot join. CTRL.ATOMIC_ALONE masks the atomic term, so an atomic left
+  // out of a group led by a lower port is marked and leads a group of its own.
   (* keep *) logic [PORTS-1:0][PORTS-1:0] atomic_join;
 
   always_comb begin
@@ -251,7 +252,7 @@
         same = slot_valid[port] & same_line[first][port];
         read_join = is_read[port] & ~group_data;
         write_join = is_write[port] & (~group_data | (group_writes & same_beat[first][port]));
-        atomic_join[first][port] = is_atomic[port] & ~group_data;
+        atomic_join[first][port] = is_atomic[port] & ~atomic_alone & ~group_data;
         joins = open_group & same & (read_join | write_join | atomic_join[first][port]);
         member[first][port] = joins;
         open_group = open_group & (~same | joins);
--- a/rtl/port/l2c_port.sv
+++ b/rtl/port/l2c_port.sv
@@ -279,6 +279,7 @@
 
   // Coalescer
   logic                              coalesce;
+  logic                              atomic_alone;
   logic [PORTS-1:0][1:0]             slot_op;
   logic [PORTS-1:0][SOURCE_W-1:0]    slot_source;
   logic [PORTS-1:0][LINE_W-1:0]      slot_line;
@@ -295,6 +296,7 @@
     .reset_n(reset_n),
     .scan_en(scan_en),
     .coalesce(coalesce),
+    .atomic_alone(atomic_alone),
     .head_valid(head_valid),
     .head_header(head_header),
     .head_data(head_data),
@@ -537,7 +539,8 @@
     .requests(accepted),
     .groups(lane_valid),
     .acks(ack_valid),
-    .coalesce(coalesce)
+    .coalesce(coalesce),
+    .atomic_alone(atomic_alone)
   );
 
   // Scan chains: top flops, then bank0, bank1, bank3 and bank2
--- a/rtl/port/l2c_port_ahb.sv
+++ b/rtl/port/l2c_port_ahb.sv
@@ -25,7 +25,8 @@
   input  logic [PORTS-1:0] requests,
   input  logic [BANKS-1:0] groups,
   input  logic [PORTS-1:0] acks,
-  output logic             coalesce
+  output logic             coalesce,
+  output logic             atomic_alone
 );
 
   localparam logic [5:0] WORD_CTRL = 6'h00;
@@ -79,6 +80,7 @@
 
   // Registers and counters
   logic        coalesce_next;
+  logic        atomic_alone_next;
   logic [31:0] request_count;
   logic [31:0] group_count;
   logic [31:0] ack_count;
@@ -120,6 +122,7 @@
   end
 
   assign coalesce_next = store_ctrl ? hwdata[0] : coalesce;
+  assign atomic_alone_next = store_ctrl ? hwdata[1] : atomic_alone;
   assign request_count_next = clear_requests ? '0 : request_count + 32'(request_step);
   assign group_count_next = clear_groups ? '0 : group_count + 32'(group_step);
   assign ack_count_next = clear_acks ? '0 : ack_count + 32'(ack_step);
@@ -127,11 +130,13 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       coalesce <= 1'b1;
+      atomic_alone <= 1'b0;
       request_count <= '0;
       group_count <= '0;
       ack_count <= '0;
     end else begin
       coalesce <= coalesce_next;
+      atomic_alone <= atomic_alone_next;
       request_count <= request_count_next;
       group_count <= group_count_next;
       ack_count <= ack_count_next;
@@ -148,7 +153,7 @@
 
   always_comb begin
     case (haddr[7:2])
-      WORD_CTRL: address_value = {31'd0, coalesce_next};
+      WORD_CTRL: address_value = {30'd0, atomic_alone_next, coalesce_next};
       WORD_STATUS: address_value = {31'd0, walk_done};
       WORD_REQ_COUNT: address_value = clear_requests ? '0 : request_count;
       WORD_GROUP_COUNT: address_value = clear_groups ? '0 : group_count;
@@ -159,7 +164,7 @@
 
   always_comb begin
     case (data_word)
-      WORD_CTRL: held_value = {31'd0, coalesce};
+      WORD_CTRL: held_value = {30'd0, atomic_alone, coalesce};
       WORD_STATUS: held_value = {31'd0, walk_done};
       WORD_REQ_COUNT: held_value = request_count;
       WORD_GROUP_COUNT: held_value = group_count;
