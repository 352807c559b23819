--- a/rtl/dpa_fill.v
+++ b/rtl/dpa_fill.v
@@ -86,12 +86,15 @@
     assign hold_done = hold_valid & hold_index == 2'd3;
 
     // Flags and open buffers
+    // An A buffer closes when its last beat leaves the head, not when the flag
+    // rises with the last write, so no beat of the next content gets in first.
     wire [1:0] a_full_q;
+    wire [1:0] a_closed_q;
     wire [1:0] b_full_q;
     wire [1:0] a_open;
     wire [1:0] b_open;
 
-    assign a_open = ~a_full_q | a_release;
+    assign a_open = (~a_full_q & ~a_closed_q) | a_release;
     assign b_open = ~b_full_q | b_release;
 
     // Process the head beat when its buffer is open
@@ -266,8 +269,12 @@
             wire       scale_step;
             wire       scale_ready;
             wire       b_step;
+            wire       taken_step;
+            wire [6:0] a_taken_next;
             wire [6:0] a_count_next;
             wire [9:0] b_count_next;
+            reg  [6:0] a_taken;
+            reg        a_closed;
             reg  [6:0] a_count;
             reg  [9:0] b_count;
             reg        a_full;
@@ -278,18 +285,22 @@
             assign hold_step = hold_done & hold_buf == x;
             assign scale_step = pop & is_a_scale & head_buf == x;
             assign b_step = pop & (is_b_data | is_b_scale) & head_buf == x;
+            assign taken_step = pop & (is_a_data | is_a_scale) & head_buf == x;
+            assign a_taken_next = (a_release[x] ? 7'd0 : a_taken) + {6'd0, taken_step};
             assign a_count_next = (a_release[x] ? 7'd0 : a_count) + {6'd0, hold_step} + {6'd0, scale_step};
             assign b_count_next = (b_release[x] ? 10'd0 : b_count) + {9'd0, b_step};
 
             // Take the full flag of the next cycle from registers only, since the sequencer waits on it.
             // A scale beat for a buffer that is not full always pops, whatever the release.
-            assign scale_ready = head_valid & is_a_scale & head_buf == x & ~a_full;
+            assign scale_ready = head_valid & is_a_scale & head_buf == x & ~a_full & ~a_closed;
             assign a_full_next[x] = (a_full & ~a_release[x])
                                   | (a_one_left & (hold_step | scale_ready))
                                   | (a_two_left & hold_step & scale_ready);
 
             always @(posedge clk) begin
                 if (!rst_n) begin
+                    a_taken <= 7'd0;
+                    a_closed <= 1'b0;
                     a_count <= 7'd0;
                     b_count <= 10'd0;
                     a_full <= 1'b0;
@@ -297,6 +308,8 @@
                     a_one_left <= 1'b0;
                     a_two_left <= 1'b0;
                 end else begin
+                    a_taken <= a_taken_next;
+                    a_closed <= a_taken_next == A_BEATS;
                     a_count <= a_count_next;
                     a_one_left <= a_count_next == A_BEATS - 7'd1;
                     a_two_left <= a_count_next == A_BEATS - 7'd2;
@@ -307,6 +320,7 @@
             end
 
             assign a_full_q[x] = a_full;
+            assign a_closed_q[x] = a_closed;
             assign b_full_q[x] = b_full;
 
             assign a_filling[x] = hold_valid & hold_buf == x;
