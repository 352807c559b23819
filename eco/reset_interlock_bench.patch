diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -65,9 +65,13 @@
    * - ``reset_clk``
      - ``rst_n`` while beats and commands are being taken, results drain and
        an APB write waits, then a second ``rst_n`` near the end of a pass.
+       Then four power-ups that release ``rst_n`` first, 0 to 3 ``pclk``
+       edges ahead of ``presetn``, and a pass after them.
    * - ``reset_apb``
      - ``presetn`` during a pattern write and a counter commit, with clk
-       traffic going on.
+       traffic going on. Then five power-ups that release ``presetn``
+       first, 0, 1, 2, 3 and 10 ``pclk`` edges ahead of ``rst_n``, and a
+       pass after them.
    * - ``workload``
      - The sustained workload and the throughput figures.
    * - ``random``
@@ -223,6 +227,27 @@
   edge at which the synchronized reset is high again, and makes the cycle
   after it the first with the ready outputs high (*ALMADA-DPA interface*,
   section Clocks and resets). A release at an edge is not judged.
+* Both resets of a power-up fall while an APB write is in flight. ``rst_n``
+  falls 1 ps after the ``pclk`` edge that raises the write's request, so the
+  clk side's reset acts no later than the request arrives, and ``presetn``
+  falls 49 ps later. The write must not be carried out after the resets. A
+  landing before the clk reset acts is cleared by it and is not judged, so
+  the write goes to ``SEED_SELECT`` or a pattern word, never to
+  ``SEED_HIGH``.
+* ``presetn`` is released after its fourth ``pclk`` edge low, and ``rst_n``
+  the given number of ``pclk`` edges before or after it. At spacing 0 both
+  rise in the same ``pclk`` cycle. ``rst_n`` is low for at least four
+  ``clk`` edges at every spacing.
+* The first access after a power-up is a write that starts in the first
+  ``pclk`` cycle out of reset, to the register that the stale write does not
+  use. It must end without ``apb_pslverr``. With ``presetn`` first by three
+  edges or more it waits on the clk reset, and the run fails if it does not.
+* After each power-up, every register is read: ``STATUS`` must be 0,
+  ``SEED_SELECT`` and the pattern words must hold their reset values except
+  for the first access's write, and ``SEED_LOW`` and then ``SEED_HIGH``
+  must give the selected stream's counter, which the SRAM keeps. Stream 0
+  and the stream of the first access are written with their own values
+  first, so that a stale ``SEED_SELECT`` changes ``SEED_LOW``.
 
 Known limits
 ------------
@@ -411,3 +436,10 @@
 on timing, so a design that erred only there would pass. The sign-off runs
 use the fixed seeds of ``design.json``, and the bench has run only at four
 lanes and with ``test_mode`` low.
+
+A power-up is made by asserting both resets in a running design, with the
+ports idle apart from the stale write. Its raised request, with a held
+address and data, stands in for the unknown request of a real power-up, so
+a fault shows in two states too. The acknowledge register, which has no
+reset, is low at every power-up, and the SRAM keeps its counters, so an
+unknown start state is not covered.
diff -ruN a/tb/dpa_tb.sv b/tb/dpa_tb.sv
--- a/tb/dpa_tb.sv
+++ b/tb/dpa_tb.sv
@@ -1502,8 +1502,8 @@
   // Reset rst_n in mid-traffic
   task automatic test_reset_clk();
     int streams [$];
-    a_content a_traffic = new(), a_extra = new(), a_fresh [2];
-    b_content b_traffic = new(), b_fresh = new();
+    a_content a_traffic = new(), a_extra = new(), a_fresh [2], a_last = new();
+    b_content b_traffic = new(), b_fresh = new(), b_last = new();
     fill_beat_t beats [$], rest [$];
     int perm [64];
     logic [31:0] pattern_bits [11], pattern_value;
@@ -1657,6 +1657,139 @@
     queue_beats(rest);
     send(commands::make(0, 0, 1, 1, .stochastic(1), .stream(streams[1])));
     check_quiet_status("after the second clk reset");
+
+    // Power up with rst_n released first
+    for (int spacing = 0; spacing < 4; spacing++) power_up(1, spacing, spacing % 2);
+
+    // Run once more after the power-ups
+    a_last.fill_random(data_rng, 0, 0, e4m3_mix());
+    a_last.scales_random(data_rng, 118, 134);
+    b_last.fill_random(data_rng, 0, 0, e4m3_mix());
+    b_last.scales_random(data_rng, 118, 134);
+    a_last.add_beats(1, rest);
+    b_last.add_beats(1, perm, rest);
+    queue_beats(rest);
+    send(commands::make(1, 1, 1, 1, .acc_bf16(1), .stream(streams[2])));
+    check_quiet_status("after the power-ups");
+  endtask
+
+  // Check every register against its reset value
+  // SEED_SELECT holds select, and SEED_LOW and SEED_HIGH give that stream's counter, which the SRAM keeps.
+  task automatic check_registers(input int select, input string where);
+    logic [31:0] value;
+    logic [63:0] counter;
+    check_status(32'd0, where);
+    apb_read(SEED_SELECT, value);
+    if (value !== 32'(select)) fail($sformatf("SEED_SELECT reads %h %s, expected %h", value, where, 32'(select)));
+    counter = board.model.get_counter(select);
+    apb_read(SEED_LOW, value);
+    if (value !== counter[31:0]) fail($sformatf("SEED_LOW reads %h %s, expected %h", value, where, counter[31:0]));
+    apb_read(SEED_HIGH, value);
+    if (value !== counter[63:32]) fail($sformatf("SEED_HIGH reads %h %s, expected %h", value, where, counter[63:32]));
+    for (int p = 0; p < 4; p++)
+      for (int s = 0; s < 11; s++) check_pattern_word(p, s);
+  endtask
+
+  // Power up under a stale write
+  // Both resets fall while a write's request is raised and not yet taken, and rise spacing pclk edges apart.
+  // The write must not be carried out after them. The first access after them goes to another register
+  // and starts in the first pclk cycle out of reset, so with presetn first it can wait on the clk reset.
+  task automatic power_up(input bit rst_n_first, input int spacing, input bit stale_select);
+    logic [11:0] stale_addr, first_addr;
+    logic [31:0] stale_data, first_data;
+    int select, rst_edges;
+    real early, late;
+    string order;
+    apb_result_t first_result;
+    bit first_done = 0;
+    longint assert_cycle, release_cycle;
+    if (rst_n_first) order = $sformatf("rst_n first by %0d pclk edges", spacing);
+    else order = $sformatf("presetn first by %0d pclk edges", spacing);
+    if (!board.all_done() || fill_queue.size() != 0 || fill_presenting || cmd_queue.size() != 0 || cmd_presenting ||
+        apb_busy || apb_requests.size() != 0)
+      fatal($sformatf("bench: power-up %s with transfers outstanding", order));
+
+    // Pick the stale write and the first access
+    // Pattern 0 is left at its reset value for the passes that follow.
+    if (stale_select) begin
+      stale_addr = SEED_SELECT;
+      stale_data = 32'(1 + data_rng.below(127));
+      first_addr = pattern_addr(1 + data_rng.below(3), data_rng.below(11));
+      first_data = data_rng.next() | 32'd1;
+    end else begin
+      stale_addr = pattern_addr(data_rng.below(4), data_rng.below(11));
+      stale_data = data_rng.next() | 32'd1;
+      first_addr = SEED_SELECT;
+      first_data = 32'(1 + data_rng.below(127));
+    end
+
+    // Give the counters that SEED_LOW can reach values of their own
+    // A counter never written reads unknown in four states, and equal counters would hide a stale SEED_SELECT.
+    write_counter(0, {data_rng.next(), data_rng.next()});
+    if (!stale_select) write_counter(int'(first_data[6:0]), {data_rng.next(), data_rng.next()});
+
+    // Start the stale write
+    fork
+      begin
+        apb_result_t result;
+        apb_request(1, stale_addr, stale_data, 4'b1111, EXPECT_ANY, result);
+      end
+    join_none
+    wait (apb_psel === 1'b1);
+    @(posedge pclk);
+
+    // Assert both resets
+    // rst_n falls 1 ps after the edge that raises the request, so the clk side's reset acts no later than the
+    // request arrives. presetn follows 49 ps later with the access phase, which the master then drops.
+    #(0.001);
+    rst_n = 1'b0;
+    assert_cycle = cycle;
+    wait (apb_penable === 1'b1);
+    presetn = 1'b0;
+    note($sformatf("power-up %s: both resets asserted during a write of %h", order, stale_addr));
+
+    // Release both resets
+    // presetn rises after its fourth pclk edge low, and both rise in the same pclk cycle at spacing 0.
+    early = 0.001 * (100 + data_rng.below(2300));
+    late = 0.001 * (50 + data_rng.below(2300));
+    if (spacing == 0) late += early;
+    rst_edges = rst_n_first ? 4 - spacing : 4 + spacing;
+    fork
+      begin
+        repeat (rst_edges) @(posedge pclk);
+        #(rst_n_first ? early : late);
+        rst_n = 1'b1;
+        release_cycle = cycle;
+        board.reset(assert_cycle);
+      end
+      begin
+        repeat (4) @(posedge pclk);
+        while (apb_busy) @(posedge clk);
+        apb_immediate = 1;
+        fork
+          begin
+            apb_request(1, first_addr, first_data, 4'b1111, EXPECT_OKAY, first_result);
+            first_done = 1;
+          end
+        join_none
+        #(rst_n_first ? late : early);
+        presetn = 1'b1;
+      end
+    join
+    while (!first_done) @(posedge pclk);
+    note($sformatf("power-up %s: first access done %0d cycles after rst_n rose", order, first_result.t1 - release_cycle));
+    if (!rst_n_first && spacing >= 3 && first_result.t0 >= release_cycle)
+      fail($sformatf("bench: the first access after power-up %s did not wait on the clk reset", order));
+
+    // Check the registers
+    select = 0;
+    if (first_result.completed && !first_result.slverr) begin
+      if (stale_select) board.pattern_written(int'(first_addr[7:6]), int'(first_addr[5:2]), first_data, 0);
+      else select = int'(first_data[6:0]);
+      board.process();
+    end
+    check_registers(select, $sformatf("after power-up %s", order));
+    note($sformatf("power-up %s: registers checked", order));
   endtask
 
   // Reset presetn during an access
@@ -1695,12 +1828,14 @@
 
   task automatic test_reset_apb();
     int streams [$];
-    a_content a1 = new(), a2 = new();
+    a_content a1 = new(), a2 = new(), a_last = new();
+    b_content b_last = new();
     fill_beat_t beats [$];
     int perm [64];
     logic [31:0] pattern_bits [11], value;
     logic [63:0] counter_old, counter_new, counter_read;
     int traffic_passes;
+    int spacings [5] = '{0, 1, 2, 3, 10};
     routing::identity(perm);
     pick_streams(3, streams);
     fill_gap_pct = 20;
@@ -1742,12 +1877,27 @@
     if (counter_read !== counter_old && counter_read !== counter_new)
       fail($sformatf("counter %0d reads %h after the cut commit, expected %h or %h", streams[2], counter_read, counter_old, counter_new));
     board.counter_written(streams[2], counter_read);
-    if (board.next_receive >= traffic_passes) note("bench: the traffic finished before the resets");
+    if (board.next_receive >= traffic_passes) fail("bench: the clk traffic finished before the pclk resets");
 
     // Check the clk side
     send(commands::make(0, 0, 1, 1, .stochastic(1), .stream(streams[2])));
     check_quiet_status("after the pclk resets");
     check_counter(streams[2]);
+
+    // Power up with presetn released first
+    // At spacings of 3 and above the first access waits on the clk reset.
+    foreach (spacings[i]) power_up(0, spacings[i], i % 2);
+
+    // Run once more after the power-ups
+    a_last.fill_random(data_rng, 0, 0, e4m3_mix());
+    a_last.scales_random(data_rng, 118, 134);
+    b_last.fill_random(data_rng, 0, 1, e5m2_mix());
+    b_last.scales_random(data_rng, 118, 134);
+    a_last.add_beats(1, beats);
+    b_last.add_beats(1, perm, beats);
+    queue_beats(beats);
+    send(commands::make(1, 1, 1, 1, .b_e5m2(1), .stochastic(1), .stream(streams[1])));
+    check_quiet_status("after the power-ups");
   endtask
 
   // Measure sustained throughput
