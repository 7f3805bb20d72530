Release 2.0's ring nodes, from which the top's base layout is made; written by
git diff bae851e bae851e~1 -- rtl/top/sdm_ring_control_node.v rtl/top/sdm_ring_table_node.v

diff --git a/rtl/top/sdm_ring_control_node.v b/rtl/top/sdm_ring_control_node.v
index b246d59..1766397 100644
--- a/rtl/top/sdm_ring_control_node.v
+++ b/rtl/top/sdm_ring_control_node.v
@@ -1,8 +1,7 @@
 // Ring node 0 answers the identity read within the packet. A start on register
 // 1 or 2 posts a snapshot or a clear of the clk status word through our
 // handshake. A later collect returns the done bit and, for register 1, the
-// snapshot we copied when the acknowledge came back; a collect that answered
-// not done keeps the previous snapshot to its last byte.
+// snapshot we copied when the acknowledge came back.
 `include "sdm_params.vh"
 
 module sdm_ring_control_node (
@@ -37,8 +36,6 @@ module sdm_ring_control_node (
 
     reg        accepted;
     reg        done;
-    reg        collect_hold;
-    reg        copy_pending;
     // the status word's defined bits (20:0 and 37:32); the others read 0
     reg [20:0] snapshot_flags;
     reg [5:0]  snapshot_credit;
@@ -118,36 +115,10 @@ module sdm_ring_control_node (
         end
     end
 
-    // A collect that answered not done returns the previous snapshot whole,
-    // so while its bytes pass we hold the copy back, and a completion in that
-    // time is copied at the first edge after the packet. The done flag keeps
-    // its own timing. The clk side holds the status word from its completion
-    // until the next request, which no start can raise before the collect
-    // has passed, so the word is stable when we copy it.
-    wire collect_not_done = status_slot && any_collect && !done;
-
-    always @(posedge ring_clk or negedge ring_rst_n) begin
-        if (!ring_rst_n) begin
-            collect_hold <= 1'b0;
-        end else if (collect_not_done) begin
-            collect_hold <= 1'b1;
-        end else if (!in_valid || last_slot) begin
-            collect_hold <= 1'b0;
-        end
-    end
-
-    wire copy_held = collect_hold || collect_not_done;
-
-    always @(posedge ring_clk or negedge ring_rst_n) begin
-        if (!ring_rst_n) begin
-            copy_pending <= 1'b0;
-        end else begin
-            copy_pending <= (ring_done || copy_pending) && copy_held;
-        end
-    end
-
+    // The clk side holds the status word from its completion until the next
+    // request, so it is stable whenever the synchronized acknowledge is seen.
     always @(posedge ring_clk) begin
-        if ((ring_done || copy_pending) && !copy_held && !status_clear) begin
+        if (ring_done && !status_clear) begin
             snapshot_flags <= status_word[20:0];
             snapshot_credit <= status_word[37:32];
         end
diff --git a/rtl/top/sdm_ring_table_node.v b/rtl/top/sdm_ring_table_node.v
index 68e1768..9276c59 100644
--- a/rtl/top/sdm_ring_table_node.v
+++ b/rtl/top/sdm_ring_table_node.v
@@ -1,9 +1,7 @@
 // Ring node 2 posts sector table writes (register 0) and reads (register 1).
 // A start loads the macro and sector from bytes 2 and 3 and the word from bytes
 // 4 to 11 into registers that the clk side uses while the request is up. When
-// a read is acknowledged we copy its word into a ring register for the collect,
-// unless a collect that answered not done is passing, which keeps the previous
-// word to its last byte.
+// a read is acknowledged we copy its word into a ring register for the collect.
 module sdm_ring_table_node (
     input  wire        ring_clk,
     input  wire        ring_rst_n,
@@ -35,8 +33,6 @@ module sdm_ring_table_node (
 
     reg        accepted;
     reg        done;
-    reg        collect_hold;
-    reg        copy_pending;
     reg [63:0] read_word;
 
     sdm_ring_packet_tracker u_tracker (
@@ -131,36 +127,10 @@ module sdm_ring_table_node (
         end
     end
 
-    // A collect that answered not done returns the previous word whole, so
-    // while its bytes pass we hold the copy back, and a completion in that
-    // time is copied at the first edge after the packet. The done flag keeps
-    // its own timing. The clk side holds the read word from its completion
-    // until the next request, which no start can raise before the collect
-    // has passed, so the word is stable when we copy it.
-    wire collect_not_done = status_slot && any_collect && !done;
-
-    always @(posedge ring_clk or negedge ring_rst_n) begin
-        if (!ring_rst_n) begin
-            collect_hold <= 1'b0;
-        end else if (collect_not_done) begin
-            collect_hold <= 1'b1;
-        end else if (!in_valid || last_slot) begin
-            collect_hold <= 1'b0;
-        end
-    end
-
-    wire copy_held = collect_hold || collect_not_done;
-
-    always @(posedge ring_clk or negedge ring_rst_n) begin
-        if (!ring_rst_n) begin
-            copy_pending <= 1'b0;
-        end else begin
-            copy_pending <= (ring_done || copy_pending) && copy_held;
-        end
-    end
-
+    // The clk side holds the read word from its completion until the next
+    // request, so it is stable whenever the synchronized acknowledge is seen.
     always @(posedge ring_clk) begin
-        if ((ring_done || copy_pending) && !copy_held && !table_write) begin
+        if (ring_done && !table_write) begin
             read_word <= table_read_data;
         end
     end
