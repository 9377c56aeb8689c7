--- a/rtl/rre.v
+++ b/rtl/rre.v
@@ -111,6 +111,19 @@
         .rst_out_n (hrst_sync_n)
     );
 
+    // Hold each dfi_clk reset for hclk
+    // The synchronized dfi_clk reset sets this synchronizer asynchronously, so
+    // that hclk sees a reset of the dfi_clk domain however short it is and
+    // whatever the ratio of the clocks.
+    wire dfi_reset_held_n;
+
+    rre_reset_sync u_dfi_reset_hclk (
+        .clk       (hclk_root),
+        .rst_in_n  (dfi_rst_sync_n),
+        .test_mode (test_mode),
+        .rst_out_n (dfi_reset_held_n)
+    );
+
     // Declare the transfer nets
     wire [116:0] cfg_hold;
     wire         xfer_start;
@@ -213,6 +226,7 @@
         .fatal_sync        (fatal_sync_a),
         .configured_sync   (configured_sync_a),
         .dfi_running       (dfi_running_a),
+        .dfi_reset_held_n  (dfi_reset_held_n),
         .clk               (dfi_root),
         .rst_n             (dfi_rst_sync_n),
         .cfg_valid         (cfg_valid_a),
@@ -247,6 +261,7 @@
         .fatal_sync        (fatal_sync_b),
         .configured_sync   (configured_sync_b),
         .dfi_running       (dfi_running_b),
+        .dfi_reset_held_n  (dfi_reset_held_n),
         .clk               (dfi_root),
         .rst_n             (dfi_rst_sync_n),
         .cfg_valid         (cfg_valid_b),
--- a/rtl/rre_cdc.v
+++ b/rtl/rre_cdc.v
@@ -11,6 +11,7 @@
     output wire         fatal_sync,
     output wire         configured_sync,
     output wire         dfi_running,
+    input  wire         dfi_reset_held_n,
 
     input  wire         clk,
     input  wire         rst_n,
@@ -202,8 +203,12 @@
         end
     end
 
+    // Take the status again in every cycle until the request is acknowledged,
+    // so that a request that waits out hresetn still carries a current word.
+    wire status_refresh = !status_state[1] && !status_ack_seen;
+
     always @(posedge clk) begin
-        if (status_take)
+        if (status_refresh)
             status_held <= status;
     end
 
@@ -249,7 +254,7 @@
     rre_sync u_running_sync (
         .clk   (hclk),
         .rst_n (hrst_n),
-        .d     (rst_n),
+        .d     (dfi_reset_held_n),
         .q     (dfi_running)
     );
 
