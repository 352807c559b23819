diff -ruN a/constraints/dpa_top.sdc b/constraints/dpa_top.sdc
--- a/constraints/dpa_top.sdc
+++ b/constraints/dpa_top.sdc
@@ -131,3 +131,9 @@
 set_false_path -hold -from [get_ports rst_n]
 set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
 set_false_path -hold -from [get_ports presetn]
+
+# The clk side of the APB slave waits for presetn through a synchronizer of
+# its own, and must see presetn low before its own reset ends. Bound that
+# path to one clk period, as for rst_n.
+set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn] \
+    -to [get_pins {u_apb.u_presetn_sync.first*/D}]
diff -ruN a/rtl/dpa_apb.v b/rtl/dpa_apb.v
--- a/rtl/dpa_apb.v
+++ b/rtl/dpa_apb.v
@@ -17,6 +17,7 @@
     // Register side
     input              clk,
     input              rst_n,
+    input              presetn,
 
     // Status sources
     input      [3:0]   buffer_full,
@@ -60,6 +61,15 @@
         .q   (acknowledge_sync)
     );
 
+    // The pclk domain's reset pin, seen from the clk side
+    wire        presetn_sync;
+
+    dpa_sync u_presetn_sync (
+        .clk (clk),
+        .d   (presetn),
+        .q   (presetn_sync)
+    );
+
     // Access held for the clk side
     reg  [9:0]  access_address;
     reg         access_write;
@@ -137,12 +147,13 @@
     // Carry out a request once
     reg  seed_read;
     reg  pattern_armed;
+    reg  requests_enabled;
     wire pending;
     wire finish;
     wire pattern_refused;
     wire complete;
 
-    assign pending = rst_n & request_sync & ~acknowledge & ~seed_read & ~pattern_armed;
+    assign pending = rst_n & requests_enabled & request_sync & ~acknowledge & ~seed_read & ~pattern_armed;
     assign finish = pending & ~uses_memory & ~pattern_change;
     assign seed_request = pending & uses_memory;
     assign complete = finish | pattern_armed | (seed_grant & access_write);
@@ -169,6 +180,7 @@
             seed_high <= 32'd0;
             seed_read <= 1'b0;
             pattern_armed <= 1'b0;
+            requests_enabled <= 1'b0;
         end else begin
             if (register_write & is_select)
                 seed_select <= access_data[6:0];
@@ -178,6 +190,11 @@
                 seed_high <= seed_read_data[63:32];
             seed_read <= seed_grant & ~access_write;
             pattern_armed <= pattern_arm;
+
+            // Take requests once presetn is seen high. At power-up the request
+            // is unknown until the pclk reset has acted, and must not be taken.
+            if (presetn_sync)
+                requests_enabled <= 1'b1;
         end
     end
 
diff -ruN a/rtl/dpa_top.v b/rtl/dpa_top.v
--- a/rtl/dpa_top.v
+++ b/rtl/dpa_top.v
@@ -436,6 +436,7 @@
         .apb_pslverr        (apb_pslverr),
         .clk                (clk),
         .rst_n              (rst_n_sync),
+        .presetn            (presetn),
         .buffer_full        (buffer_full),
         .pattern_in_use     (pattern_in_use),
         .queue_count        (queue_count),
