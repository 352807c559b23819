diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,7 +58,9 @@
        identity and transpose patterns and in BF16.
    * - ``buffers``
      - Fills aimed at buffers in use, B scales that wait for the finishing
-       pass, full flags that need the scale beats, and release bits.
+       pass, full flags that need the scale beats, and release bits. Then
+       15 refills of an A buffer behind its content (see Refills behind a
+       full A buffer).
    * - ``backpressure``
      - Random gaps on every port and a 700-cycle result stall across two
        passes.
@@ -91,6 +93,54 @@
 ``FIGURE lanes_per_tile``, and fails when a figure is below 256 or 64 scaled
 by LANES / 4.
 
+Refills behind a full A buffer
+------------------------------
+
+A beat addressed to a full buffer waits until the buffer is released, and
+the pass that uses the buffer is not affected (*ALMADA-DPA interface*,
+section Buffer full flags). An A buffer's next content may therefore follow
+its current one on the fill port with no gap. The run ``buffers`` ends by
+sending it that way. Once its other cases have released every buffer, it
+fills B1 with E4M3 and B0 with E5M2 elements, and both stay full for the
+refills. A refill of A x, with x 0 or 1, then goes as follows:
+
+* Two FP8 commands on A x and B (1 - x), with pattern 0, both releasing A x
+  and neither releasing B, are taken while A x is empty. ``STATUS`` must
+  show the B flags, pattern 0 in use and two commands waiting.
+* The first content of A x is sent with its two scale beats first and then
+  data beats 0 to 63, or with data beats 0 to 63 and then its scale beats.
+  The next content follows on the fill port with no idle cycle, or with 1
+  to 8, and starts with data beat 0 or with scale beat 0. Without idle
+  cycles the driver offers each beat from the edge at which the beat before
+  it is taken, and the port takes the data beats as its holding register
+  frees, one every four cycles.
+* The scales of the first content lie between 118 and 125 and those of the
+  next content between 127 and 134, so a scale of the next content that
+  reaches the first pass always changes its results.
+* Each pass is compared bit for bit with the model, which writes no beat
+  into a full buffer, so the first pass must use the first content alone
+  and the second pass the next one. Both passes must end within 4000
+  cycles of the contents being queued. Otherwise the run ends with
+  ``ERROR time-out of`` the refill, the pass that is short of result beats
+  and ``STATUS``.
+* After both passes, A x must be empty and ``STATUS`` must match the
+  model's flags.
+
+The refills, in order, are the following:
+
+* A0 and A1: data beat 0 directly behind data beat 63.
+* A0 and A1: scale beat 0 directly behind data beat 63.
+* A0: data beat 0 directly behind scale beat 1. A1: scale beat 0 directly
+  behind scale beat 1.
+* Data beat 0 behind data beat 63 after 1 to 8 idle cycles, on A1 for odd
+  gaps and A0 for even ones.
+* A0: data beat 0 directly behind data beat 63, with 30% result stalls.
+
+The run ends at its first time-out, so the refills after it do not run. The
+plusarg ``+refill_only=N`` runs only the N-th refill, with other operands
+than in the whole run, to see each refill alone. These runs use FP8 passes, the identity pattern and no APB traffic
+during the refills, and refill A buffers only.
+
 Underflow boundary
 ------------------
 
diff -ruN a/tb/dpa_tb.sv b/tb/dpa_tb.sv
--- a/tb/dpa_tb.sv
+++ b/tb/dpa_tb.sv
@@ -257,14 +257,26 @@
   fill_beat_t fill_offered;
   bit fill_presenting = 0;
 
+  // Idle cycles before given beats
+  // fill_idle[n] is the number of cycles that fill_valid stays low before the driver offers beat n of the run,
+  // counted from 0, after the beat before it was taken.
+  longint fill_offered_count = 0;
+  int fill_idle [longint];
+
   always @(posedge clk) begin
     if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
       board.fill_taken(fill_addr, fill_data);
       fill_presenting = 0;
     end
     if (!fill_presenting) begin
-      if (fill_queue.size() > 0 && !port_rng.percent(fill_gap_pct)) begin
+      if (fill_queue.size() > 0 && fill_idle.exists(fill_offered_count) && fill_idle[fill_offered_count] > 0) begin
+        fill_idle[fill_offered_count]--;
+        fill_valid <= 1'b0;
+        fill_addr <= 12'(port_rng.next());
+        fill_data <= port_rng.bits256();
+      end else if (fill_queue.size() > 0 && !port_rng.percent(fill_gap_pct)) begin
         fill_offered = fill_queue.pop_front();
+        fill_offered_count++;
         fill_valid <= 1'b1;
         fill_addr <= fill_offered.addr;
         fill_data <= fill_offered.data;
@@ -1447,6 +1459,114 @@
     check_quiet_status("after the releases");
     send(commands::make(0, 0, 1, 1, .stream(streams[1])));
     check_quiet_status("with every buffer released");
+
+    // Refill each A buffer directly behind its content
+    refill_fill_b();
+    a_refill(0, 1, 0, 0, streams);
+    a_refill(1, 1, 0, 0, streams);
+    a_refill(0, 1, 1, 0, streams);
+    a_refill(1, 1, 1, 0, streams);
+    a_refill(0, 0, 0, 0, streams);
+    a_refill(1, 0, 1, 0, streams);
+    for (int gap = 1; gap <= 8; gap++) a_refill(gap % 2, 1, 0, gap, streams);
+    res_stall_pct = 30;
+    a_refill(0, 1, 0, 0, streams);
+  endtask
+
+  // Refill an A buffer directly behind its content
+  // +refill_only=N runs only the N-th refill of the run, counted from 1.
+  int refill_count = 0;
+  int refill_only = 0;
+
+  // Two passes on A x and B !x wait with A x empty. The first content of A x is sent, and the next one follows it on
+  // the fill port after gap idle cycles. The first content sends its scale beats first or last, and the next content
+  // starts with data beat 0 or with a scale beat. Every beat of the next content must wait until the first pass
+  // releases A x, so the first pass uses the first content alone, and the second content must become full and run.
+  task automatic a_refill(input bit x, input bit first_scales_first, input bit next_scale_first, input int gap,
+                          input int streams [$]);
+    a_content first = new(), next = new();
+    fill_beat_t beats [$];
+    logic [31:0] value;
+    logic [3:0] flags;
+    longint start;
+    int first_pass;
+    string where;
+    string next_beat, last_beat;
+    refill_count++;
+    next_beat = next_scale_first ? string'("scale beat 0") : string'("data beat 0");
+    last_beat = first_scales_first ? string'("data beat 63") : string'("scale beat 1");
+    if (gap > 0) where = $sformatf("A%0d refilled from %s %0d idle cycles behind %s", x, next_beat, gap, last_beat);
+    else where = $sformatf("A%0d refilled from %s directly behind %s", x, next_beat, last_beat);
+    if (refill_only > 0 && refill_count != refill_only) return;
+    if (!board.all_done() || fill_queue.size() != 0 || fill_presenting || cmd_queue.size() != 0 || cmd_presenting)
+      fatal($sformatf("bench: %s with transfers outstanding", where));
+    flags = board.full_flags();
+    if (flags[x] || !flags[2 + int'(!x)]) fatal($sformatf("bench: %s needs A%0d empty and B%0d full", where, x, !x));
+    note(where);
+
+    // Scales of the two contents never meet, so a scale of the next content shows in any row that takes it.
+    first.fill_random(data_rng, 0, 0, e4m3_mix());
+    first.scales_random(data_rng, 118, 125);
+    next.fill_random(data_rng, 0, 0, e4m3_mix());
+    next.scales_random(data_rng, 127, 134);
+
+    // Two passes wait on the empty A buffer
+    first_pass = board.passes.size();
+    send(commands::make(x, !x, 1, 0, .b_e5m2(x), .stream(streams[0])));
+    send(commands::make(x, !x, 1, 0, .b_e5m2(x), .acc_bf16(1), .stream(streams[1])));
+    wait_commands_sent();
+    wait_cycles(20);
+    check_status({21'd0, 3'd2, 4'b0001, flags}, $sformatf("with two passes waiting on A%0d", x));
+
+    // Send both contents as one stream
+    if (first_scales_first) begin
+      first.add_scale_beats(x, beats);
+      first.add_data_beats(x, beats);
+    end else begin
+      first.add_beats(x, beats);
+    end
+    if (next_scale_first) begin
+      next.add_scale_beats(x, beats);
+      next.add_data_beats(x, beats);
+    end else begin
+      next.add_beats(x, beats);
+    end
+    if (gap > 0) fill_idle[fill_offered_count + 66] = gap;
+    queue_beats(beats);
+
+    // Both passes must end, the second on the next content
+    start = cycle;
+    while (board.next_receive < first_pass + 2) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        apb_read(STATUS, value);
+        fatal($sformatf("time-out of %s: pass %0d has %0d of %0d result beats after 4000 cycles, STATUS %h, %0d beats not taken, %0d errors before",
+                        where, board.next_receive, board.passes[board.next_receive].beats_received, board.beats_per_pass,
+                        value, fill_queue.size() + fill_presenting, board.error_count));
+      end
+    end
+    check_quiet_status(where);
+    note($sformatf("%s: both passes checked", where));
+  endtask
+
+  // Fill both B buffers for the refills
+  // B1 holds E4M3 elements for the passes on A0, and B0 E5M2 elements for those on A1.
+  task automatic refill_fill_b();
+    b_content b0 = new(), b1 = new();
+    fill_beat_t beats [$];
+    int perm [64];
+    routing::identity(perm);
+    fill_gap_pct = 0;
+    cmd_gap_pct = 0;
+    res_stall_pct = 0;
+    b1.fill_random(data_rng, 0, 0, e4m3_mix());
+    b1.scales_random(data_rng, 118, 134);
+    b0.fill_random(data_rng, 0, 1, e5m2_mix());
+    b0.scales_random(data_rng, 118, 134);
+    b1.add_beats(1, perm, beats);
+    b0.add_beats(0, perm, beats);
+    queue_beats(beats);
+    check_quiet_status("with both B buffers filled for the refills");
   endtask
 
   // Run back-pressure checks
@@ -2061,6 +2181,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("refill_only=%d", refill_only));
     data_rng = new(seed);
     port_rng = new(seed * 31 + 7);
     apb_rng = new(seed * 131 + 3);
