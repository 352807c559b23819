// Testbench scoreboard
package dpa_scoreboard_pkg;
  import dpa_model_pkg::*;
  import dpa_tb_pkg::*;

  typedef enum int {EVENT_FILL, EVENT_COMMAND, EVENT_PATTERN, EVENT_COUNTER} event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [11:0] addr;
    logic [255:0] data;
    logic [63:0] value;
    int index;
    int stage;
  } event_t;

  typedef struct {
    logic [63:0] cmd;
    longint taken_cycle;
    longint computed_cycle;
    longint earliest_start;
    longint first_result_cycle;
    longint abandoned_cycle;
    longint reset_release_cycle;
    int beats_received;
    bit deferred;
  } pass_record_t;

  typedef struct {
    int pass_index;
    int beat;
    logic [127:0] data;
  } beat_t;

  // Network permutations
  // They go through one class, so their loops are compiled once.
  class routing;
    static function void identity(output int perm [64]);
      for (int p = 0; p < 64; p++) perm[p] = p;
    endfunction

    static function void transpose(output int perm [64]);
      for (int p = 0; p < 64; p++) perm[p] = 8 * (p % 8) + p / 8;
    endfunction

    static function void of_pattern(input logic [31:0] bits [11], output int perm [64]);
      benes_perm(bits, perm);
    endfunction

    static function void route(input int perm [64], output logic [31:0] bits [11]);
      benes_route(perm, bits);
    endfunction
  endclass

  // Scoreboard
  // It mirrors every taken beat, command and register write into the model and
  // compares every result beat.
  class scoreboard;
    longint cycle;
    int error_count;
    dpa_model model;
    int lanes;
    int beats_per_pass;
    event_t events [$];
    fill_beat_t fill_wait [$];
    int command_wait [$];
    pass_record_t passes [$];
    int next_receive;
    beat_t expected [$];
    beat_t received [$];
    beat_t result_log [$];
    logic [127:0] probe_beats [$];
    bit hold;
    int hold_mark;
    bit defer_passes;
    longint fill_taken_count;

    function new();
      cycle = 0;
      error_count = 0;
      model = null;
      lanes = 0;
      beats_per_pass = 0;
      next_receive = 0;
      hold = 0;
      hold_mark = 0;
      defer_passes = 0;
      fill_taken_count = 0;
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= 25) $display("[%0d] ERROR %s", cycle, message);
      if (error_count == 25) $display("[%0d] further errors are counted, not printed", cycle);
    endfunction

    // Start the model
    // The first pass gives LANES, and everything taken before it is replayed.
    function void start_model(int lane_count);
      logic [127:0] beats [$];
      lanes = lane_count;
      beats_per_pass = 8 * lanes;
      model = new(lanes);
      process();
      beats = probe_beats;
      probe_beats.delete();
      foreach (beats[i]) result_taken(beats[i]);
    endfunction

    function void fill_taken(logic [11:0] addr, logic [255:0] data);
      event_t item;
      fill_taken_count++;
      item.kind = EVENT_FILL;
      item.addr = addr;
      item.data = data;
      events.push_back(item);
      process();
    endfunction

    function void command_taken(logic [63:0] word);
      pass_record_t record;
      event_t item;
      record.cmd = word;
      record.taken_cycle = cycle;
      record.computed_cycle = -1;
      record.earliest_start = -1;
      record.first_result_cycle = -1;
      record.abandoned_cycle = -1;
      record.reset_release_cycle = -1;
      record.beats_received = 0;
      record.deferred = defer_passes;
      passes.push_back(record);
      item.kind = EVENT_COMMAND;
      item.index = passes.size() - 1;
      events.push_back(item);
      process();
    endfunction

    // A pattern write that succeeds during a hold is ordered where its access began.
    function void pattern_written(int p, int s, logic [31:0] value, bit at_access_start);
      event_t item;
      item.kind = EVENT_PATTERN;
      item.index = p;
      item.stage = s;
      item.value = {32'd0, value};
      if (at_access_start && hold_mark <= events.size()) events.insert(hold_mark, item);
      else events.push_back(item);
    endfunction

    function void counter_written(int stream, logic [63:0] value);
      event_t item;
      item.kind = EVENT_COUNTER;
      item.index = stream;
      item.value = value;
      events.push_back(item);
      process();
    endfunction

    function void start_hold();
      hold = 1;
      hold_mark = events.size();
    endfunction

    function void end_hold();
      hold = 0;
      process();
    endfunction

    function bit can_run(logic [63:0] word);
      command_t c = commands::decode(word);
      return model.buffer_full(int'(c.a_buf)) && model.buffer_full(2 + int'(c.b_buf));
    endfunction

    // Apply taken transfers in order
    // A beat for a full buffer waits for its release, and a pass waits for both its buffers.
    function void process();
      event_t item;
      bit progress;
      if (model == null || hold) return;
      while (events.size() > 0) begin
        item = events.pop_front();
        case (item.kind)
          EVENT_FILL: begin
            fill_beat_t beat;
            beat.addr = item.addr;
            beat.data = item.data;
            fill_wait.push_back(beat);
          end
          EVENT_COMMAND: command_wait.push_back(item.index);
          EVENT_PATTERN: model.set_pattern_word(item.index, item.stage, item.value[31:0]);
          EVENT_COUNTER: model.set_counter(item.index, item.value);
        endcase
      end
      progress = 1;
      while (progress) begin
        progress = 0;
        if (fill_wait.size() > 0 && !model.buffer_full(buffer_of(fill_wait[0].addr))) begin
          model.fill(fill_wait[0].addr, fill_wait[0].data);
          void'(fill_wait.pop_front());
          progress = 1;
        end else if (command_wait.size() > 0 && can_run(passes[command_wait[0]].cmd)) begin
          compute_pass(command_wait.pop_front());
          progress = 1;
        end
      end
      compare();
    endfunction

    // Compute the expected beats
    // A pass starts no earlier than its command, its buffers, or the end of the pass before it.
    function void compute_pass(int index);
      logic [127:0] beats [$];
      longint start;
      model.run_pass(passes[index].cmd, beats);
      if (beats.size() != beats_per_pass)
        fail($sformatf("model gave %0d beats for pass %0d, expected %0d", beats.size(), index, beats_per_pass));
      start = passes[index].taken_cycle + 1;
      if (cycle > start) start = cycle;
      if (index > 0 && passes[index - 1].abandoned_cycle < 0 && passes[index - 1].earliest_start >= 0 &&
          passes[index - 1].earliest_start + commands::cycles(passes[index - 1].cmd) > start)
        start = passes[index - 1].earliest_start + commands::cycles(passes[index - 1].cmd);
      passes[index].computed_cycle = cycle;
      passes[index].earliest_start = start;
      if (!passes[index].deferred)
        foreach (beats[b]) begin
          beat_t item;
          item.pass_index = index;
          item.beat = b;
          item.data = beats[b];
          expected.push_back(item);
        end
    endfunction

    function void report_mismatch(int index, int column, logic [127:0] want, logic [127:0] seen);
      string rows = "";
      for (int m = 0; m < 4; m++)
        if (want[32*m +: 32] !== seen[32*m +: 32])
          rows = {rows, $sformatf(" row %0d expected %h seen %h;", m, want[32*m +: 32], seen[32*m +: 32])};
      fail($sformatf("pass %0d (%s) column %0d:%s", index, commands::describe(passes[index].cmd), column, rows));
    endfunction

    function void compare();
      beat_t want, seen;
      while (expected.size() > 0 && received.size() > 0) begin
        want = expected.pop_front();
        seen = received.pop_front();
        if (want.pass_index != seen.pass_index || want.beat != seen.beat)
          fail($sformatf("scoreboard order: expected pass %0d beat %0d, received pass %0d beat %0d",
                         want.pass_index, want.beat, seen.pass_index, seen.beat));
        else if (seen.data !== want.data)
          report_mismatch(want.pass_index, want.beat, want.data, seen.data);
      end
    endfunction

    function void result_taken(logic [127:0] data);
      int index;
      beat_t item;
      if (lanes == 0) begin
        probe_beats.push_back(data);
        return;
      end
      if (next_receive >= passes.size()) begin
        fail($sformatf("result beat %h with no pass outstanding", data));
        return;
      end
      index = next_receive;
      if (passes[index].beats_received == 0) passes[index].first_result_cycle = cycle;
      item.pass_index = index;
      item.beat = passes[index].beats_received;
      item.data = data;
      passes[index].beats_received++;
      result_log.push_back(item);
      if (!passes[index].deferred) received.push_back(item);
      if (!hold && passes[index].computed_cycle < 0 && item.beat == 0)
        fail($sformatf("results of pass %0d (%s) arrived before all beats of its buffers were taken (full flags %b, %0d beats waiting)",
                       index, commands::describe(passes[index].cmd), full_flags(), fill_wait.size()));
      if (passes[index].beats_received == beats_per_pass) begin
        next_receive++;
        note($sformatf("pass %0d done: %s", index, commands::describe(passes[index].cmd)));
      end
      compare();
    endfunction

    // Drop what a clk reset abandons
    function void reset(longint assert_cycle);
      for (int i = next_receive; i < passes.size(); i++) begin
        passes[i].abandoned_cycle = assert_cycle;
        passes[i].reset_release_cycle = cycle;
      end
      next_receive = passes.size();
      events.delete();
      fill_wait.delete();
      command_wait.delete();
      expected.delete();
      received.delete();
      hold_mark = 0;
      model.reset_clk();
    endfunction

    function int last_pass();
      return passes.size() - 1;
    endfunction

    function bit all_done();
      return next_receive >= passes.size();
    endfunction

    function void pass_results(int index, ref logic [127:0] beats [$]);
      beats.delete();
      foreach (result_log[i]) if (result_log[i].pass_index == index) beats.push_back(result_log[i].data);
    endfunction

    function void check_known(int index, logic [127:0] want [$], string what);
      logic [127:0] seen [$];
      pass_results(index, seen);
      if (seen.size() != want.size()) begin
        fail($sformatf("%s: pass %0d has %0d beats, expected %0d", what, index, seen.size(), want.size()));
        return;
      end
      foreach (want[n])
        if (seen[n] !== want[n]) begin
          fail($sformatf("%s:", what));
          report_mismatch(index, n, want[n], seen[n]);
        end
    endfunction

    // Judge a pattern's use
    // The result is 0 if the pattern is certainly free over the access, 1 if it is certainly
    // in use and 2 otherwise. A pass leaves the network before its first result beat, and no
    // earlier than 32 cycles before the end of its earliest possible run.
    function int pattern_use(int p, longint t0, longint t1);
      bit in_use = 0;
      bit free = 1;
      foreach (passes[i]) begin
        command_t c = commands::decode(passes[i].cmd);
        longint gone, maybe_gone;
        if (c.pattern != p) continue;
        if (passes[i].first_result_cycle >= 0) begin
          gone = passes[i].first_result_cycle;
          maybe_gone = passes[i].earliest_start + commands::cycles(passes[i].cmd) - 32;
        end else if (passes[i].abandoned_cycle >= 0) begin
          gone = passes[i].reset_release_cycle;
          maybe_gone = passes[i].abandoned_cycle;
        end else begin
          gone = -1;
          maybe_gone = passes[i].computed_cycle >= 0 ? passes[i].earliest_start + commands::cycles(passes[i].cmd) - 32
                                                     : t1 + 1;
        end
        if (passes[i].taken_cycle <= t1 && !(gone >= 0 && gone < t0)) free = 0;
        if (passes[i].taken_cycle < t0 && maybe_gone > t1) in_use = 1;
      end
      if (in_use) return 1;
      if (free) return 0;
      return 2;
    endfunction

    function bit stream_busy(int stream);
      for (int i = next_receive; i < passes.size(); i++)
        if (commands::decode(passes[i].cmd).stream == stream) return 1;
      return 0;
    endfunction

    function logic [3:0] full_flags();
      logic [3:0] flags;
      for (int i = 0; i < 4; i++) flags[i] = model.buffer_full(i);
      return flags;
    endfunction
  endclass

endpackage
