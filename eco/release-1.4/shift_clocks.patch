--- a/constraints/dpa_top.sdc
+++ b/constraints/dpa_top.sdc
@@ -111,16 +111,32 @@
 
 # Crossings between clk and pclk
 #
-# The clocks are asynchronous in every mode, and the scan chains keep the two
-# domains apart. Every crossing is a four-phase request and acknowledge, with
-# address, data and read data held while the request is synchronized. Bound
-# each crossing to one clk period, the shorter one, so the held bits settle
-# before the synchronized request can use them, and drop hold, which has no
-# meaning between unrelated edges.
-set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
-set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
-set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
-set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
+# In functional and capture modes the clocks are asynchronous. Every crossing
+# is a four-phase request and acknowledge, with address, data and read data
+# held while the request is synchronized. Bound each crossing to one clk
+# period, the shorter one, so the held bits settle before the synchronized
+# request can use them, and drop hold, which has no meaning between unrelated
+# edges.
+#
+# In scan shift the tester drives clk and pclk in phase from one shift clock,
+# so both have the shift period and one waveform, and paths between them keep
+# their setup and hold checks. Shift uses one path from pclk into clk, from
+# the lockup latch where a chain passes from pclk flops to clk flops to the
+# next scan input. Every other path from pclk into clk starts at a pclk flop
+# and ends at a pin that shift does not use while scan_en is high: the data
+# input of a scan flop, the enable of a clock gate or an input of the seed
+# SRAM. Those paths keep the crossings' bound of one period and drop hold in
+# shift.
+if {$sdc_mode eq "shift"} {
+    set pclk_flops [all_registers -clock pclk -edge_triggered]
+    set_max_delay $clk_period -ignore_clock_latency -from $pclk_flops -to [get_clocks clk]
+    set_false_path -hold -from $pclk_flops -to [get_clocks clk]
+} else {
+    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
+    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
+    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
+    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
+}
 
 # Resets
 #
