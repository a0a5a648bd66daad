--- a/rtl/ll_apb.sv
+++ b/rtl/ll_apb.sv
@@ -85,7 +85,8 @@
   logic                   link_ack_tgl;
   logic                   link_capture;
   logic                   link_snap_clk;
-  logic [LINK_SNAP_W-1:0] link_snap;
+  logic [LINK_SNAP_W:0]   link_snap;
+  logic                   link_cleared;
 
   always_ff @(posedge clk_link) begin
     if (link_crst) begin
@@ -128,6 +129,16 @@
     end
   end
 
+  // The mark stays set from the core reset to the first snapshot after it, and
+  // travels in that snapshot's top bit.
+  always_ff @(posedge clk_link) begin
+    if (link_crst) begin
+      link_cleared <= 1'b1;
+    end else if (link_capture) begin
+      link_cleared <= 1'b0;
+    end
+  end
+
   ll_icg u_link_snap_gate (
     .clk    (clk_link),
     .en     (link_capture),
@@ -136,7 +147,7 @@
   );
 
   always_ff @(posedge link_snap_clk) begin
-    link_snap <= {st_link, link_prst_count, link_up_count, link_retry_count, link_crc_count};
+    link_snap <= {link_cleared, st_link, link_prst_count, link_up_count, link_retry_count, link_crc_count};
   end
 
   // ---------------------------------------------------------------------------
@@ -280,7 +291,7 @@
     if (apb_rst) begin
       apb_link_copy <= '0;
     end else begin
-      apb_link_copy <= link_snap;
+      apb_link_copy <= link_snap[LINK_SNAP_W-1:0];
     end
   end
 
@@ -317,19 +328,31 @@
   logic [3:0]  irq_clear;
 
   logic        seen_valid;
+  logic        seen_clear;
+
+  // A copy taken after a core reset is compared with 0, the value that the
+  // reset left in the counters. The top bit of the snapshot is stable while
+  // the copy is enabled, as the rest of the word is.
+  assign seen_clear = apb_link_copy_en && link_snap[LINK_SNAP_W];
 
   always_ff @(posedge clk_apb) begin
-    if (apb_rst) begin
+    if (apb_rst || seen_clear) begin
       seen_crc_count <= '0;
       seen_retry_count <= '0;
       seen_up_count <= '0;
       seen_prst_count <= '0;
-      seen_valid <= 1'b0;
     end else if (apb_link_fresh) begin
       seen_crc_count <= copy_crc_count;
       seen_retry_count <= copy_retry_count;
       seen_up_count <= copy_up_count;
       seen_prst_count <= copy_prst_count;
+    end
+  end
+
+  always_ff @(posedge clk_apb) begin
+    if (apb_rst) begin
+      seen_valid <= 1'b0;
+    end else if (apb_link_fresh) begin
       seen_valid <= 1'b1;
     end
   end
