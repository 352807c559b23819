// Tile testbench
module dpa_tile_tb;
  import dpa_model_pkg::*;
  import dpa_tile_tb_pkg::*;

  // Run settings
  string test_name = "tile_random";
  int seed = 1;
  bit long_passes = 0;
  real period_ns = 1.176;
  longint cycle_limit = 40000;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = '0;
  logic a_valid = 1'b0;
  logic [1:0] a_row = '0;
  logic a_first = 1'b0;
  logic a_last = 1'b0;
  logic a_load = 1'b0;
  logic a_half = 1'b0;
  logic [63:0] a_data = '0;
  logic [7:0] a_scale = '0;
  logic a_bbuf = 1'b0;
  logic [3:0] a_block = '0;
  logic ctl_bf16 = 1'b0;
  logic ctl_a_e5m2 = 1'b0;
  logic ctl_b_e5m2 = 1'b0;
  logic ctl_acc_bf16 = 1'b0;
  logic ctl_stochastic = 1'b0;
  logic [31:0] ctl_seed = '0;
  logic b_valid = 1'b0;
  logic [1:0] b_lane = '0;
  logic [63:0] b_data = '0;
  logic bsc_valid = 1'b0;
  logic bsc_buf = 1'b0;
  logic [3:0] bsc_block = '0;
  logic [31:0] bsc_data = '0;
  logic [1:0] sum_lane = '0;
  logic [1:0] sum_row = '0;
  logic [31:0] sum_data;
  logic sum_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  dpa_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .a_valid(a_valid),
    .a_row(a_row),
    .a_first(a_first),
    .a_last(a_last),
    .a_load(a_load),
    .a_half(a_half),
    .a_data(a_data),
    .a_scale(a_scale),
    .a_bbuf(a_bbuf),
    .a_block(a_block),
    .ctl_bf16(ctl_bf16),
    .ctl_a_e5m2(ctl_a_e5m2),
    .ctl_b_e5m2(ctl_b_e5m2),
    .ctl_acc_bf16(ctl_acc_bf16),
    .ctl_stochastic(ctl_stochastic),
    .ctl_seed(ctl_seed),
    .b_valid(b_valid),
    .b_lane(b_lane),
    .b_data(b_data),
    .bsc_valid(bsc_valid),
    .bsc_buf(bsc_buf),
    .bsc_block(bsc_block),
    .bsc_data(bsc_data),
    .sum_lane(sum_lane),
    .sum_row(sum_row),
    .sum_data(sum_data),
    .sum_done(sum_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random sources
  // Operands, slots, scale writes and reads have their own sources, so a
  // change in one leaves the others alone.
  tile_random data_rng;
  tile_random slot_rng;
  tile_random scale_rng;
  tile_random read_rng;

  // Run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Report an error and stop
  task automatic fail(string message);
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > cycle_limit) fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));

  // Passes and their progress
  tile_pass passes [$];
  int scales_written = 0;
  int loads_finished = 0;
  int last_sent = 0;
  int sums_seen = 0;
  int passes_read = 0;
  longint last_sent_cycle [$];
  bit reset_acted = 0;

  // Plan the passes of a run
  function automatic void plan_passes(int count);
    for (int index = 0; index < count; index++) begin
      tile_pass pass = new(index);
      pass.randomize_pass(data_rng, long_passes, int'(tile_id));
      pass.predict(int'(tile_id));
      passes.push_back(pass);
    end
  endfunction

  // Find the next rotation that loads the working registers
  // Gives the pass index, or -1 when no load follows.
  function automatic int next_load(int pass_index, int rotation, output int load_rotation);
    load_rotation = 0;
    if (pass_index >= passes.size()) return -1;
    for (int r = rotation; r < passes[pass_index].rotations; r++) begin
      if (passes[pass_index].loads(r)) begin
        load_rotation = r;
        return pass_index;
      end
    end
    if (pass_index + 1 >= passes.size()) return -1;
    return pass_index + 1;
  endfunction

  // Drive random values on every A slot field
  function automatic void drive_idle_slot();
    a_valid = 1'b0;
    a_row = 2'(slot_rng.next());
    a_first = slot_rng.bit_value();
    a_last = slot_rng.bit_value();
    a_load = slot_rng.bit_value();
    a_half = slot_rng.bit_value();
    a_data = {slot_rng.next(), slot_rng.next()};
    a_scale = 8'(slot_rng.next());
    a_bbuf = slot_rng.bit_value();
    a_block = 4'(slot_rng.next());
    ctl_bf16 = slot_rng.bit_value();
    ctl_a_e5m2 = slot_rng.bit_value();
    ctl_b_e5m2 = slot_rng.bit_value();
    ctl_acc_bf16 = slot_rng.bit_value();
    ctl_stochastic = slot_rng.bit_value();
    ctl_seed = slot_rng.next();
  endfunction

  // Drive one slot of a pass
  function automatic void drive_pass_slot(tile_pass pass, int rotation, int row);
    a_valid = 1'b1;
    a_row = 2'(row);
    a_first = rotation == 0;
    a_last = rotation == pass.rotations - 1;
    a_load = pass.loads(rotation) && row == 0;
    a_half = pass.bf16 ? 1'(rotation % 2) : slot_rng.bit_value();
    a_data = pass.a_data[rotation][row];
    a_scale = pass.a_scale[pass.block_of(rotation)][row];
    a_bbuf = pass.bbuf;
    a_block = 4'(pass.block_of(rotation));
    ctl_bf16 = pass.bf16;
    ctl_a_e5m2 = pass.a_e5m2;
    ctl_b_e5m2 = pass.b_e5m2;
    ctl_acc_bf16 = pass.acc_bf16;
    ctl_stochastic = pass.stochastic;
    ctl_seed = (rotation == 0 && row == 0) ? pass.seed : slot_rng.next();
  endfunction

  // Drive one rotation, valid or idle
  // Every rotation carries the B words of the next load, one lane per cycle in
  // a random order, so each staging register is written after the previous
  // load and before the next one.
  task automatic drive_rotation(int pass_index, int rotation, bit valid, int load_pass, int load_rotation);
    int lane_order [$] = '{0, 1, 2, 3};
    slot_rng.shuffle(lane_order);
    for (int row = 0; row < 4; row++) begin
      @(negedge clk);
      if (valid) drive_pass_slot(passes[pass_index], rotation, row);
      else drive_idle_slot();
      if (load_pass >= 0) begin
        tile_pass loading = passes[load_pass];
        b_valid = 1'b1;
        b_lane = 2'(lane_order[row]);
        b_data = loading.b_word[loading.word_of(load_rotation)][lane_order[row]];
      end else begin
        b_valid = 1'b0;
        b_lane = 2'(slot_rng.next());
        b_data = {slot_rng.next(), slot_rng.next()};
      end
    end
  endtask

  task automatic drive_idle_rotation(int pass_index, int rotation);
    int load_pass, load_rotation;
    load_pass = next_load(pass_index, rotation, load_rotation);
    drive_rotation(pass_index, rotation, 0, load_pass, load_rotation);
  endtask

  // Choose the idle rotations ahead of a rotation
  function automatic int idle_ahead(tile_pass pass, int rotation);
    int percent;
    if (rotation == 0) percent = long_passes ? 20 : 15;
    else if (rotation == 1) percent = long_passes ? 50 : 35;
    else if (rotation == pass.rotations - 1) percent = 30;
    else percent = long_passes ? 2 : 8;
    return slot_rng.chance(percent) ? slot_rng.between(1, 3) : 0;
  endfunction

  // Send every pass
  // The last rotation of a pass waits in idle rotations until every result
  // of the previous pass has been read.
  task automatic drive_slots();
    for (int index = 0; index < passes.size(); index++) begin
      tile_pass pass = passes[index];
      while (scales_written <= index) drive_idle_rotation(index, 0);
      for (int rotation = 0; rotation < pass.rotations; rotation++) begin
        int load_pass, load_rotation;
        int idle = idle_ahead(pass, rotation);
        pass.idle_rotations += idle;
        repeat (idle) drive_idle_rotation(index, rotation);
        if (rotation == pass.rotations - 1) begin
          while (passes_read < index) begin
            drive_idle_rotation(index, rotation);
            pass.idle_rotations++;
          end
        end
        load_pass = next_load(index, rotation + 1, load_rotation);
        drive_rotation(index, rotation, 1, load_pass, load_rotation);
      end
      loads_finished = index + 1;
      last_sent = index + 1;
      last_sent_cycle.push_back(cycle);
    end

    // Keep idle rotations going until every result is read
    while (passes_read < passes.size()) drive_idle_rotation(passes.size(), 0);
    repeat (12) drive_idle_rotation(passes.size(), 0);
  endtask

  // Drive one cycle of the scale bus
  task automatic drive_scale_cycle(bit write, bit buffer, int block, logic [31:0] data);
    @(negedge clk);
    bsc_valid = write;
    bsc_buf = write ? buffer : scale_rng.bit_value();
    bsc_block = write ? 4'(block) : 4'(scale_rng.next());
    bsc_data = write ? data : scale_rng.next();
  endtask

  // Write the B scales of every pass
  // A buffer is rewritten only after the last pass that uses it has loaded
  // its final group, since the lanes take a block's scale at the load.
  task automatic write_scales();
    for (int index = 0; index < passes.size(); index++) begin
      tile_pass pass = passes[index];
      int previous = -1;
      int order [$];
      for (int earlier = 0; earlier < index; earlier++)
        if (passes[earlier].bbuf == pass.bbuf) previous = earlier;
      while (loads_finished <= previous) drive_scale_cycle(0, 0, 0, '0);

      // Write the blocks in a random order with random gaps
      for (int block = 0; block < pass.blocks(); block++) order.push_back(block);
      scale_rng.shuffle(order);
      foreach (order[position]) begin
        repeat (scale_rng.chance(30) ? scale_rng.between(1, 3) : 0) drive_scale_cycle(0, 0, 0, '0);
        drive_scale_cycle(1, pass.bbuf, order[position], pass.scale_word(order[position]));
      end
      drive_scale_cycle(0, 0, 0, '0);
      scales_written = index + 1;
    end
    forever drive_scale_cycle(0, 0, 0, '0);
  endtask

  // Watch sum_done
  // Each pulse must belong to a pass whose last rotation was sent, and must
  // come within 64 cycles of that rotation.
  always @(negedge clk) begin
    if (reset_acted) begin
      if (sum_done === 1'b1) begin
        if (sums_seen >= last_sent)
          fail($sformatf("sum_done with no pass outstanding (%0d passes sent, %0d done)", last_sent, sums_seen));
        sums_seen++;
      end else if (sum_done !== 1'b0) begin
        fail($sformatf("sum_done is %b", sum_done));
      end
      if (sums_seen < last_sent && cycle - last_sent_cycle[sums_seen] > 64)
        fail($sformatf("no sum_done within 64 cycles of the last rotation of pass %0d", sums_seen));
    end
  end

  // Read every result after sum_done
  // A select reaches the input register at the next edge and sum_data shows
  // the register one edge later, so each read is judged two cycles on.
  task automatic read_results();
    int pending_lane [2] = '{-1, -1};
    int pending_row [2] = '{-1, -1};
    int pending_pass [2] = '{-1, -1};
    for (int index = 0; index <= passes.size(); index++) begin
      int order [$];
      int wait_cycles;
      if (index < passes.size()) begin
        for (int entry = 0; entry < 16; entry++) order.push_back(entry);
        read_rng.shuffle(order);
      end
      wait_cycles = read_rng.chance(25) ? read_rng.between(10, long_passes ? 300 : 80) : read_rng.below(6);
      while (order.size() > 0 || pending_pass[0] >= 0 || pending_pass[1] >= 0) begin
        int lane = -1;
        int row = -1;
        @(negedge clk);

        // Judge the read issued two cycles ago
        if (pending_pass[1] >= 0) begin
          tile_pass done = passes[pending_pass[1]];
          logic [31:0] expected = done.expected[pending_lane[1]][pending_row[1]];
          if (sum_data !== expected)
            fail($sformatf("pass %0d (%s), lane %0d row %0d: sum_data %08h, expected %08h", done.index,
                           done.describe(), pending_lane[1], pending_row[1], sum_data, expected));
          done.results_read++;
          if (done.results_read == 16) begin
            $display("[%0d] pass %0d: %s, %0d idle rotations, 16 results match", cycle, done.index,
                     done.describe(), done.idle_rotations);
            passes_read = done.index + 1;
          end
        end

        // Select the next result, or drive a random select
        if (order.size() > 0 && sums_seen > index) begin
          if (wait_cycles > 0) begin
            wait_cycles--;
          end else if (!read_rng.chance(15)) begin
            lane = order[0] / 4;
            row = order[0] % 4;
            void'(order.pop_front());
          end
        end
        sum_lane = lane >= 0 ? 2'(lane) : 2'(read_rng.next());
        sum_row = row >= 0 ? 2'(row) : 2'(read_rng.next());
        pending_lane[1] = pending_lane[0];
        pending_row[1] = pending_row[0];
        pending_pass[1] = pending_pass[0];
        pending_lane[0] = lane;
        pending_row[0] = row;
        pending_pass[0] = lane >= 0 ? index : -1;
      end
    end
  endtask

  // Start the slot, scale and read streams once reset is released
  // Each stream runs in its own initial block, since the simulator's coverage
  // build fails to compile a fork that waits for any one of them.
  initial begin
    wait (reset_acted);
    drive_slots();
  end

  initial begin
    wait (reset_acted);
    write_scales();
  end

  initial begin
    wait (reset_acted);
    read_results();
  end

  // Main sequence
  initial begin
    int count;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_rng = new(seed);
    slot_rng = new(seed * 31 + 7);
    scale_rng = new(seed * 131 + 3);
    read_rng = new(seed * 523 + 11);
    case (test_name)
      "tile_random": begin
        long_passes = 0;
        count = 64;
      end
      "tile_long": begin
        long_passes = 1;
        count = 8;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tile_id = 3'(data_rng.next());
    $display("dpa_tile_tb: test %s, seed %0d, tile %0d, clk period %0.3f ns", test_name, seed, tile_id, period_ns);
    plan_passes(count);
    $display("dpa_tile_tb: %0d passes planned", passes.size());

    // Reset with random slot fields
    repeat (6) begin
      @(negedge clk);
      drive_idle_slot();
    end
    @(negedge clk);
    rst_n = 1'b1;
    reset_acted = 1;
    $display("[%0d] reset released", cycle);

    wait (passes_read == passes.size());
    repeat (64) @(negedge clk);
    if (sums_seen != passes.size())
      fail($sformatf("%0d sum_done pulses for %0d passes", sums_seen, passes.size()));
    $display("[%0d] %0d passes checked, %0d results", cycle, passes.size(), 16 * passes.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
