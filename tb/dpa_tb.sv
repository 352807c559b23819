// ALMADA-DPA top-level testbench
module dpa_tb;
  import dpa_model_pkg::*;
  import dpa_tb_pkg::*;
  import dpa_scoreboard_pkg::*;

  // Register offsets
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] SEED_SELECT = 12'h004;
  localparam logic [11:0] SEED_LOW = 12'h008;
  localparam logic [11:0] SEED_HIGH = 12'h00c;

  // Command bits that the design ignores
  localparam logic [63:0] RESERVED_BITS = 64'hffff_ffff_fffc_0000;

  // Fill address bits that no region names, which the design ignores
  function automatic logic [11:0] unnamed_bits(logic [11:0] addr);
    case (addr[11:10])
      2'd0: return 12'h1c0;
      2'd1: return 12'h000;
      2'd2: return 12'h1fe;
      default: return 12'h1f0;
    endcase
  endfunction

  function automatic logic [11:0] pattern_addr(int p, int s);
    return 12'h100 + 12'(64 * p + 4 * s);
  endfunction

  // Expected APB responses
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_FROM_USE = 3;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.176;
  longint cycle_limit = 60000;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic fill_valid = 1'b0;
  logic [11:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  dpa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random sources
  // Operands, port timing and APB draw apart, so a change in one leaves the others alone.
  random_source data_rng;
  random_source port_rng;
  random_source apb_rng;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset pclk by an odd phase
  // Each edge moves by up to 12 ps and the phase follows the seed, so the mean period stays 5.0 ns.
  initial begin
    random_source jitter;
    int clock_seed;
    real offset, previous, next;
    clock_seed = 1;
    void'($value$plusargs("seed=%d", clock_seed));
    jitter = new(clock_seed * 7919 + 17);
    offset = 0.001 * (1 + 2 * jitter.below(2400));
    previous = 0.0;
    #(offset);
    forever begin
      next = 0.001 * (jitter.below(25) - 12);
      #(2.5 + next - previous) pclk = ~pclk;
      previous = next;
    end
  end

  longint cycle = 0;
  longint pcycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // Scoreboard
  scoreboard board = new();
  always @(cycle) board.cycle = cycle;

  // Error reporting
  function automatic void note(string message);
    board.note(message);
  endfunction

  function automatic void fail(string message);
    board.fail(message);
  endfunction

  task automatic fatal(string message);
    $display("[%0d] ERROR %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  always @(posedge clk) if (cycle > cycle_limit) fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));

  // Check outputs in and after reset
  // Outputs are judged from the third edge of a reset on, when the two-stage synchronizer has acted.
  int clk_reset_edges = 0;
  bit clk_reset_seen = 0;
  bit clk_reset_window = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges++;
      if (clk_reset_edges >= 3) begin
        clk_reset_seen = 1;
        clk_reset_window = 1;
      end
    end else begin
      clk_reset_edges = 0;
    end
    if (clk_reset_window && (fill_ready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("in clk reset: fill_ready %b, cmd_ready %b, res_valid %b, all must be low",
                     fill_ready, cmd_ready, res_valid));
    if (rst_n) clk_reset_window = 0;
    if (clk_reset_seen && !clk_reset_window && $isunknown({fill_ready, cmd_ready, res_valid}))
      fail($sformatf("unknown control output after reset: fill_ready %b, cmd_ready %b, res_valid %b",
                     fill_ready, cmd_ready, res_valid));
  end

  // Check the cycle in which the ready outputs rise after a clk reset
  // A reset ends at the edge at which the two-stage synchronizer's output is high, and the cycle after it is the
  // first with the ready outputs high. From a release of rst_n between two edges, after at least four edges with
  // it low, fill_ready and cmd_ready are low at the first two edges and high at the third. A release at an edge
  // is not judged, since the synchronizer may take it at that edge or the next.
  realtime clk_edge_time = -1.0;
  realtime rst_rise_time = -1.0;
  bit rst_rise_judged = 0;
  int rst_rise_edges = 0;

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    rst_rise_edges = 0;
    rst_rise_judged = clk_reset_edges >= 4 && $realtime != clk_edge_time;
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (rst_n === 1'b1 && rst_rise_judged) begin
      if (rst_rise_time == $realtime) begin
        rst_rise_judged = 0;
      end else begin
        rst_rise_edges++;
        if (rst_rise_edges < 3 && (fill_ready !== 1'b0 || cmd_ready !== 1'b0))
          fail($sformatf("edge %0d after rst_n rose: fill_ready %b, cmd_ready %b, both must be low",
                         rst_rise_edges, fill_ready, cmd_ready));
        if (rst_rise_edges == 3) begin
          if (fill_ready !== 1'b1 || cmd_ready !== 1'b1)
            fail($sformatf("edge 3 after rst_n rose: fill_ready %b, cmd_ready %b, both must be high",
                           fill_ready, cmd_ready));
          rst_rise_judged = 0;
        end
      end
    end
  end

  int pclk_reset_edges = 0;
  bit pclk_reset_seen = 0;
  bit pclk_reset_window = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_reset_edges++;
      if (pclk_reset_edges >= 3) begin
        pclk_reset_seen = 1;
        pclk_reset_window = 1;
      end
    end else begin
      pclk_reset_edges = 0;
    end
    if (pclk_reset_window && apb_pready !== 1'b0)
      fail($sformatf("in pclk reset: apb_pready %b, must be low", apb_pready));
    if (presetn) pclk_reset_window = 0;
    if (pclk_reset_seen && !pclk_reset_window && $isunknown(apb_pready))
      fail("unknown apb_pready after reset");
  end

  // Reset the APB master
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // Port timing of the run
  int fill_gap_pct = 0;
  int cmd_gap_pct = 0;
  int res_stall_pct = 0;
  bit res_hold_low = 0;
  bit res_hold_high = 0;

  // Fill driver
  fill_beat_t fill_queue [$];
  fill_beat_t fill_offered;
  bit fill_presenting = 0;

  always @(posedge clk) begin
    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      board.fill_taken(fill_addr, fill_data);
      fill_presenting = 0;
    end
    if (!fill_presenting) begin
      if (fill_queue.size() > 0 && !port_rng.percent(fill_gap_pct)) begin
        fill_offered = fill_queue.pop_front();
        fill_valid <= 1'b1;
        fill_addr <= fill_offered.addr;
        fill_data <= fill_offered.data;
        fill_presenting = 1;
      end else begin
        fill_valid <= 1'b0;
        fill_addr <= 12'(port_rng.next());
        fill_data <= port_rng.bits256();
      end
    end
  end

  // Command driver
  logic [63:0] cmd_queue [$];
  logic [63:0] cmd_offered;
  bit cmd_presenting = 0;

  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      board.command_taken(cmd_data);
      cmd_presenting = 0;
    end
    if (!cmd_presenting) begin
      if (cmd_queue.size() > 0 && !port_rng.percent(cmd_gap_pct)) begin
        cmd_offered = cmd_queue.pop_front();
        cmd_valid <= 1'b1;
        cmd_data <= cmd_offered;
        cmd_presenting = 1;
      end else begin
        cmd_valid <= 1'b0;
        cmd_data <= {port_rng.next(), port_rng.next()};
      end
    end
  end

  // Result monitor
  // An offered beat must hold until it is taken.
  bit res_pending = 0;
  logic [127:0] res_pending_data;
  longint res_beats_taken = 0;
  longint last_result_cycle = -1;

  always @(posedge clk) begin
    if (res_pending && rst_n && !clk_reset_window && (res_valid !== 1'b1 || res_data !== res_pending_data))
      fail($sformatf("result beat changed before it was taken: res_valid %b, res_data %h, offered %h",
                     res_valid, res_data, res_pending_data));
    res_pending = 0;
    if (clk_reset_seen && res_valid === 1'b1) begin
      last_result_cycle = cycle;
      if (res_ready === 1'b1) begin
        res_beats_taken++;
        board.result_taken(res_data);
      end else begin
        res_pending = rst_n;
        res_pending_data = res_data;
      end
    end
    res_ready <= !res_hold_low && (res_hold_high || !port_rng.percent(res_stall_pct));
  end

  // APB master
  // One engine runs the accesses in request order and drives them just after the pclk edge,
  // so callers share its code and never contend for the bus.
  localparam real DRIVE_DELAY = 0.05;

  typedef struct {
    int id;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    int expectation;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    longint t0;
    longint t1;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t apb_results [int];
  int apb_next_id = 0;
  bit apb_busy = 0;
  bit apb_immediate = 0;

  initial begin
    apb_request_t request;
    apb_result_t result;
    string access;
    int waited;
    while (1) begin
      while (apb_requests.size() == 0) @(posedge pclk);
      request = apb_requests.pop_front();
      if (request.write) access = $sformatf("APB write of %h", request.addr);
      else access = $sformatf("APB read of %h", request.addr);
      apb_busy = 1;
      result.completed = 0;
      result.slverr = 0;
      result.rdata = '0;
      if (apb_immediate) apb_immediate = 0;
      else repeat (apb_rng.below(3)) @(posedge pclk);
      @(posedge pclk);
      while (presetn !== 1'b1) @(posedge pclk);

      // Setup phase
      #(DRIVE_DELAY);
      result.t0 = cycle;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.addr;
      apb_pwdata = request.write ? request.wdata : apb_rng.next();
      apb_pstrb = request.write ? request.strb : 4'b0000;
      apb_pprot = 3'(apb_rng.next());
      @(posedge pclk);

      // Wait in the access phase
      waited = 0;
      if (presetn === 1'b1) begin
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        while (1) begin
          @(posedge pclk);
          if (presetn !== 1'b1) break;
          if (apb_pready === 1'b1) begin
            result.completed = 1;
            result.rdata = apb_prdata;
            result.slverr = apb_pslverr;
            break;
          end
          if (pclk_reset_seen && $isunknown(apb_pready)) fail($sformatf("apb_pready unknown in %s", access));
          waited++;
          if (waited >= 400) begin
            fail($sformatf("%s got no apb_pready in 400 pclk cycles", access));
            break;
          end
        end
      end
      result.t1 = cycle;
      #(DRIVE_DELAY);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'(apb_rng.next());
      apb_pwdata = apb_rng.next();

      // Judge the response
      if (result.completed && $isunknown(result.slverr)) fail($sformatf("apb_pslverr unknown at the end of %s", access));
      if (request.expectation != EXPECT_ANY) begin
        if (!result.completed) fail($sformatf("%s did not complete", access));
        else if (request.expectation == EXPECT_OKAY && result.slverr) fail($sformatf("%s ended with apb_pslverr", access));
        else if (request.expectation == EXPECT_ERROR && !result.slverr) fail($sformatf("%s ended without apb_pslverr", access));
      end
      apb_results[request.id] = result;
      apb_busy = 0;
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                             input int expectation, output apb_result_t result);
    apb_request_t request;
    int id = apb_next_id++;
    request.id = id;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.strb = strb;
    request.expectation = expectation;
    apb_requests.push_back(request);
    while (!apb_results.exists(id)) @(posedge pclk);
    result = apb_results[id];
    apb_results.delete(id);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expectation,
                           input logic [3:0] strb = 4'b1111);
    apb_result_t result;
    apb_request(1, addr, data, strb, expectation, result);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input int expectation = EXPECT_OKAY);
    apb_result_t result;
    apb_request(0, addr, 32'd0, 4'b0000, expectation, result);
    data = result.rdata;
  endtask

  // Write one pattern word
  // The scoreboard runs no pass until the outcome is known, because a write that succeeds
  // applies to the commands taken during its access.
  task automatic write_pattern_word(input int p, input int s, input logic [31:0] value, input int expectation,
                                    output bit written);
    apb_result_t result;
    int use_state;
    board.start_hold();
    apb_request(1, pattern_addr(p, s), value, 4'b1111, EXPECT_ANY, result);
    use_state = board.pattern_use(p, result.t0, result.t1);
    if (expectation == EXPECT_FROM_USE) expectation = use_state == 2 ? EXPECT_ANY : (use_state == 1 ? EXPECT_ERROR : EXPECT_OKAY);
    written = result.completed && !result.slverr;
    if (!result.completed) fail($sformatf("write of pattern %0d stage %0d did not complete", p, s));
    else if (expectation == EXPECT_ERROR && !result.slverr)
      fail($sformatf("write of pattern %0d stage %0d while the pattern is in use ended without apb_pslverr", p, s));
    else if (expectation == EXPECT_OKAY && result.slverr)
      fail($sformatf("write of pattern %0d stage %0d while the pattern is free ended with apb_pslverr", p, s));
    if (written) board.pattern_written(p, s, value, 1);
    board.end_hold();
  endtask

  task automatic write_pattern(input int p, input logic [31:0] bits [11]);
    bit written;
    for (int s = 0; s < 11; s++) write_pattern_word(p, s, bits[s], EXPECT_OKAY, written);
  endtask

  task automatic check_pattern_word(input int p, input int s);
    logic [31:0] value;
    apb_read(pattern_addr(p, s), value);
    if (value !== board.model.get_pattern_word(p, s))
      fail($sformatf("pattern %0d stage %0d reads %h, expected %h", p, s, value, board.model.get_pattern_word(p, s)));
  endtask

  // Seed counter access
  task automatic write_counter(input int stream, input logic [63:0] value);
    if (board.stream_busy(stream) && !board.defer_passes)
      fatal($sformatf("bench: counter %0d written while a pass on it is outstanding", stream));
    apb_write(SEED_SELECT, 32'(stream), EXPECT_OKAY);
    apb_write(SEED_LOW, value[31:0], EXPECT_OKAY);
    apb_write(SEED_HIGH, value[63:32], EXPECT_OKAY);
    board.counter_written(stream, value);
  endtask

  task automatic read_counter(input int stream, output logic [63:0] value);
    logic [31:0] word;
    apb_write(SEED_SELECT, 32'(stream), EXPECT_OKAY);
    apb_read(SEED_SELECT, word);
    if (word !== 32'(stream)) fail($sformatf("SEED_SELECT reads %h after a write of %0d", word, stream));
    apb_read(SEED_LOW, word);
    value[31:0] = word;
    apb_read(SEED_HIGH, word);
    value[63:32] = word;
  endtask

  task automatic check_counter(input int stream);
    logic [63:0] value;
    read_counter(stream, value);
    if (value !== board.model.get_counter(stream))
      fail($sformatf("counter %0d reads %h, expected %h", stream, value, board.model.get_counter(stream)));
  endtask

  // Check STATUS pattern bits
  // Only bits whose state is certain over the whole access are judged.
  task automatic check_status_patterns();
    logic [31:0] value;
    apb_result_t result;
    apb_request(0, STATUS, 32'd0, 4'b0000, EXPECT_OKAY, result);
    value = result.rdata;
    if (!result.completed || result.slverr) return;
    for (int p = 0; p < 4; p++) begin
      int use_state = board.pattern_use(p, result.t0, result.t1);
      if (use_state == 1 && !value[4 + p]) fail($sformatf("STATUS %h: pattern %0d is in use, bit %0d is low", value, p, 4 + p));
      if (use_state == 0 && value[4 + p]) fail($sformatf("STATUS %h: pattern %0d is free, bit %0d is high", value, p, 4 + p));
    end
  endtask

  // Check STATUS under a mask
  task automatic check_status(input logic [31:0] want, input string where, input logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(STATUS, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("STATUS %s reads %h, expected %h in the bits of %h", where, value, want & mask, mask));
  endtask

  // Test sequencing
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Queue beats and empty the list
  task automatic queue_beats(ref fill_beat_t beats [$]);
    foreach (beats[i]) fill_queue.push_back(beats[i]);
    beats.delete();
  endtask

  task automatic send(command_t c);
    cmd_queue.push_back(commands::encode(c));
  endtask

  task automatic wait_fill_sent(int limit = 20000);
    longint start = cycle;
    while (fill_queue.size() > 0 || fill_presenting) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("fill port still has %0d beats to send after %0d cycles", fill_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_commands_sent(int limit = 20000);
    longint start = cycle;
    while (cmd_queue.size() > 0 || cmd_presenting) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("command port still has %0d commands to send after %0d cycles", cmd_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_passes_done(int limit = 20000);
    longint start = cycle;
    wait_commands_sent(limit);
    while (board.next_receive < board.passes.size()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("pass %0d (%s) has %0d of %0d result beats after %0d cycles", board.next_receive,
                       commands::describe(board.passes[board.next_receive].cmd), board.passes[board.next_receive].beats_received,
                       board.beats_per_pass, limit));
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    wait_fill_sent(limit);
    wait_passes_done(limit);
    wait_cycles(60);
    if (board.expected.size() != 0 || board.received.size() != 0)
      fail($sformatf("scoreboard holds %0d expected and %0d unmatched beats", board.expected.size(), board.received.size()));
  endtask

  // Check STATUS when idle
  task automatic check_quiet_status(string where);
    drain();
    if (board.fill_wait.size() != 0) fail($sformatf("%0d fill beats wait on full buffers at %s", board.fill_wait.size(), where));
    check_status({28'd0, board.full_flags()}, where);
  endtask

  // Bring up and count lanes
  // The first pass runs alone, and its result beats give LANES.
  task automatic bring_up(a_content a, b_content b, int perm [64], command_t first, int streams [$]);
    fill_beat_t a_beats [$], b_beats [$], merged [$];
    longint start;
    a.add_beats(0, a_beats);
    b.add_beats(0, perm, b_beats);
    interleave(a_beats, b_beats, 8, merged);
    queue_beats(merged);
    foreach (streams[i]) write_counter(streams[i], {data_rng.next(), data_rng.next()});
    wait_fill_sent();
    send(first);
    wait_commands_sent();
    note("first pass sent, counting its result beats");
    start = cycle;
    while (board.probe_beats.size() == 0 || cycle - last_result_cycle < 64) begin
      @(posedge clk);
      if (cycle - start > 4000) fatal("no result beats within 4000 cycles of the first pass");
    end
    if (board.probe_beats.size() % 8 != 0 || board.probe_beats.size() / 8 < 3 || board.probe_beats.size() / 8 > 4)
      fatal($sformatf("the first pass gave %0d result beats, not 8 x LANES with LANES 3 or 4", board.probe_beats.size()));
    board.start_model(board.probe_beats.size() / 8);
    note($sformatf("the design has %0d lanes per tile (%0d result beats per pass)", board.lanes, board.beats_per_pass));
    $display("FIGURE lanes_per_tile %0d", board.lanes);
  endtask

  task automatic standard_bring_up(bit bf16, int streams [$], command_t first);
    a_content a = new();
    b_content b = new();
    int perm [64];
    routing::identity(perm);
    a.fill_random(data_rng, bf16, 0, bf16 ? bf16_mix() : e4m3_mix());
    b.fill_random(data_rng, bf16, 0, bf16 ? bf16_mix() : e4m3_mix());
    a.scales_random(data_rng, 118, 134);
    b.scales_random(data_rng, 118, 134);
    bring_up(a, b, perm, first, streams);
  endtask

  function automatic void pick_streams(int count, ref int streams [$]);
    while (streams.size() < count) begin
      int stream = data_rng.below(128);
      bit fresh = 1;
      foreach (streams[i]) if (streams[i] == stream) fresh = 0;
      if (fresh) streams.push_back(stream);
    end
  endfunction

  // Underflow boundary cases
  // Only groups 62 and 63 hold products, so each result is formed in the last add of its pass. Row m
  // uses elements 2m and 2m + 1 of both groups, where A holds 128 and 2^-9, and the block scales make a
  // unit of 2^(-125 - m) for the B element at 2m. The B element at 2m + 1 adds 2^-16 units for each of
  // its own, so one group spans the 25 bits of a tie just below 2^-126.
  typedef struct {
    real first;
    real tiny;
  } boundary_group_t;

  function automatic boundary_group_t group_of(real first, real tiny = 0.0);
    boundary_group_t group;
    group.first = first;
    group.tiny = tiny;
    return group;
  endfunction

  // Pick the case of a result
  // Row m of lane l in tile t has shape 4((l + t) mod 4) + (m + t) mod 4 at binade m, negated in tiles 4
  // to 7. Every tile then sees all sixteen shapes, and every shape meets each binade in both signs.
  function automatic void boundary_case(int m, int n, output int shape, output bit negative);
    int lane = n / 8, tile = n % 8;
    shape = 4 * ((lane + tile) % 4) + (m + tile) % 4;
    negative = tile >= 4;
  endfunction

  // Give the B elements of a shape in group 62 (half 0) or 63 (half 1)
  function automatic boundary_group_t boundary_group(int shape, int half);
    boundary_group_t none = group_of(0.0);
    case (shape)
      0: return half == 1 ? group_of(1.0) : none;
      1: return half == 1 ? group_of(-1.0) : none;
      2: return half == 1 ? group_of(1.5) : none;
      3: return half == 1 ? group_of(-1.75) : none;
      4: return half == 1 ? group_of(2.0, -power_of_two(-7)) : none;
      5: return half == 1 ? group_of(2.0, -power_of_two(-8)) : none;
      6: return half == 1 ? group_of(2.0, -3.0 * power_of_two(-8)) : none;
      7: return half == 1 ? group_of(2.0, -256.0) : none;
      8: return half == 1 ? group_of(1.0, 256.0) : none;
      9: return half == 1 ? group_of(1.0, power_of_two(-7)) : none;
      10: return group_of(1.0);
      11: return half == 0 ? group_of(1.5) : group_of(0.75);
      12: return half == 0 ? group_of(4.0) : group_of(-2.5);
      13: return half == 0 ? group_of(4.0) : group_of(-2.0, -power_of_two(-8));
      14: return half == 0 ? group_of(4.0) : group_of(-3.0);
      default: return half == 0 ? group_of(1.0) : group_of(0.0, -power_of_two(-8));
    endcase
  endfunction

  // Give the rounded sum of a shape in units
  // Shapes 10, 11 and 15 open with a group that flushes at binades 2 and 3.
  function automatic real boundary_units(int shape, int binade, bit bf16);
    case (shape)
      0: return 1.0;
      1: return -1.0;
      2: return 1.5;
      3: return -1.75;
      4: return bf16 ? 2.0 : 2.0 - power_of_two(-23);
      5: return 2.0;
      6: return bf16 ? 2.0 : 2.0 - power_of_two(-22);
      7: return bf16 ? 2.0 : 2.0 - power_of_two(-8);
      8: return bf16 ? 1.0 : 1.0 + power_of_two(-8);
      9: return bf16 ? 1.0 : 1.0 + power_of_two(-23);
      10: return binade < 2 ? 2.0 : 1.0;
      11: return binade < 2 ? 2.25 : 0.75;
      12: return 1.5;
      13: return 2.0;
      14: return 1.0;
      default: return binade < 2 ? (bf16 ? 1.0 : 1.0 - power_of_two(-24)) : -power_of_two(-24);
    endcase
  endfunction

  function automatic void boundary_operands(a_content a, b_content b);
    for (int m = 0; m < 4; m++) begin
      a.scale[m][15] = 8'(3 - m);
      for (int g = 62; g < 64; g++) begin
        a.set_element(0, m, 8 * g + 2 * m, {8'd0, e4m3_of(128.0)});
        a.set_element(0, m, 8 * g + 2 * m + 1, {8'd0, e4m3_of(power_of_two(-9))});
      end
    end
    for (int n = 0; n < 32; n++) begin
      b.scale[n][15] = 8'd119;
      for (int m = 0; m < 4; m++) begin
        int shape;
        bit negative;
        boundary_case(m, n, shape, negative);
        for (int half = 0; half < 2; half++) begin
          boundary_group_t group = boundary_group(shape, half);
          real sign = negative ? -1.0 : 1.0;
          int k = 8 * (62 + half) + 2 * m;
          b.set_element(0, k, n, {8'd0, e4m3_of(sign * group.first)});
          b.set_element(0, k + 1, n, {8'd0, e4m3_of(sign * group.tiny)});
        end
      end
    end
  endfunction

  // Flush sums below 2^-126 to +0
  function automatic void boundary_sums(bit bf16, int columns, ref logic [127:0] want [$], output int flushed,
                                        output int lowest);
    real normal = power_of_two(-126);
    want.delete();
    flushed = 0;
    lowest = 0;
    for (int n = 0; n < columns; n++) begin
      logic [127:0] beat;
      for (int m = 0; m < 4; m++) begin
        int shape;
        bit negative;
        real value;
        boundary_case(m, n, shape, negative);
        value = boundary_units(shape, m, bf16) * power_of_two(-125 - m);
        if (negative) value = -value;
        if (value > -normal && value < normal) begin
          flushed++;
          value = 0.0;
        end else if (value > -2.0 * normal && value < 2.0 * normal) begin
          lowest++;
        end
        beat[32*m +: 32] = fp32_of(value);
      end
      want.push_back(beat);
    end
  endfunction

  // Run the underflow boundary on A1 and B0
  // The RNE passes are held to the closed-form sums, the stochastic ones to the model alone.
  task automatic underflow_boundary(int stream);
    a_content a = new();
    b_content b = new();
    fill_beat_t beats [$];
    logic [127:0] want [$];
    int perm [64];
    int first, flushed, lowest;
    routing::identity(perm);
    boundary_operands(a, b);
    a.add_beats(1, beats);
    b.add_beats(0, perm, beats);
    queue_beats(beats);
    first = board.passes.size();
    send(commands::make(1, 0, 0, 0, .stream(stream)));
    send(commands::make(1, 0, 0, 0, .acc_bf16(1), .stream(stream)));
    send(commands::make(1, 0, 0, 0, .stochastic(1), .stream(stream)));
    send(commands::make(1, 0, 1, 1, .acc_bf16(1), .stochastic(1), .stream(stream)));
    wait_passes_done();
    for (int bf16 = 0; bf16 < 2; bf16++) begin
      string format = bf16 ? "BF16" : "FP32";
      boundary_sums(bf16, board.beats_per_pass, want, flushed, lowest);
      board.check_known(first + bf16, want, $sformatf("underflow boundary, %s accumulator", format));
      note($sformatf("underflow boundary, %s accumulator: %0d results flushed to +0, %0d in the lowest normal binade",
                     format, flushed, lowest));
    end
  endtask

  // Run E4M3 passes
  task automatic test_fp8_e4m3();
    int streams [$];
    a_content a1 = new(), dr6_a = new();
    b_content dr6_b = new();
    fill_beat_t beats [$];
    logic [127:0] want [$];
    int perm [64];
    int dr6_pass;
    routing::identity(perm);
    pick_streams(2, streams);
    fill_gap_pct = 10;
    cmd_gap_pct = 20;
    res_stall_pct = 10;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stream(streams[0])));

    a1.fill_random(data_rng, 0, 0, mix(2, 25, 0, 1, 9));
    a1.scales_random(data_rng, 110, 140);
    a1.add_beats(1, beats);

    // Build the largest products
    // Rows 2 and 3 are negative, and columns from 16 on overflow.
    for (int m = 0; m < 4; m++) for (int k = 0; k < 512; k++) dr6_a.set_element(0, m, k, m < 2 ? DR6_POSITIVE : DR6_NEGATIVE);
    for (int m = 0; m < 4; m++) for (int b = 0; b < 16; b++) dr6_a.scale[m][b] = DR6_SCALE;
    for (int k = 0; k < 512; k++) for (int n = 0; n < 32; n++) dr6_b.set_element(0, k, n, DR6_POSITIVE);
    for (int n = 0; n < 32; n++) for (int b = 0; b < 16; b++) dr6_b.scale[n][b] = n < 16 ? DR6_SCALE : DR6_SCALE_OVERFLOW;
    dr6_b.add_beats(1, perm, beats);
    dr6_a.add_beats(0, beats);
    queue_beats(beats);

    send(commands::make(1, 0, 1, 0, .stream(streams[1])));
    send(commands::make(0, 0, 0, 0, .stream(streams[0])));
    send(commands::make(0, 0, 1, 1, .acc_bf16(1), .stream(streams[1])));
    send(commands::make(0, 1, 0, 0, .stream(streams[0])));
    wait_passes_done();
    dr6_pass = board.last_pass();
    for (int n = 0; n < board.beats_per_pass; n++)
      want.push_back(n < 16 ? {DR6_SUM_NEGATIVE, DR6_SUM_NEGATIVE, DR6_SUM_POSITIVE, DR6_SUM_POSITIVE}
                            : {DR6_OVERFLOW_NEGATIVE, DR6_OVERFLOW_NEGATIVE, DR6_OVERFLOW_POSITIVE, DR6_OVERFLOW_POSITIVE});
    board.check_known(dr6_pass, want, "largest E4M3 products");
    note("largest E4M3 products checked against their known sums");
    underflow_boundary(streams[1]);
    check_quiet_status("after the FP8 passes");
  endtask

  // Build an infinity-times-zero grid
  // Row r of column n meets its infinity times zero at element (n + r) mod 8 of group 32 + 8r + e,
  // so every row of every column must end as NaN. Rows 0 and 1 put the infinity in A and
  // rows 2 and 3 in B. The other operand of the pair sits at four elements of one parity, so a
  // pattern that rotates the elements of every tile by an even step keeps the pairs aligned.
  function automatic void zero_grid(a_content a, b_content b);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 512; k++) a.set_element(0, m, k, {9'd0, 5'(data_rng.between(12, 18)), 2'(data_rng.below(4))});
    for (int k = 0; k < 512; k++)
      for (int n = 0; n < 32; n++) b.set_element(0, k, n, {9'd0, 5'(data_rng.between(12, 18)), 2'(data_rng.below(4))});
    for (int r = 0; r < 4; r++)
      for (int e = 0; e < 8; e++) begin
        int g = 32 + 8 * r + e;
        for (int j = 0; j < 4; j++) a.set_element(0, r, 8 * g + (e + 2 * j) % 8, r < 2 ? 16'h007c : 16'h0000);
        for (int n = 0; n < 32; n++)
          if ((n + r) % 8 == e) b.set_element(0, 8 * g + e, n, r < 2 ? 16'h0000 : 16'h007c);
      end
  endfunction

  // Run E5M2 and mixed passes
  task automatic test_fp8_e5m2_sr();
    int streams [$];
    a_content a1 = new(), special_a = new(), grid_a = new();
    b_content b1 = new(), special_b = new(), grid_b = new();
    fill_beat_t beats [$];
    logic [127:0] want [$];
    int perm [64];
    logic [31:0] bits [11];
    int first_grid;
    routing::identity(perm);
    pick_streams(3, streams);
    fill_gap_pct = 15;
    cmd_gap_pct = 10;
    res_stall_pct = 20;
    begin
      a_content a0 = new();
      b_content b0 = new();
      a0.fill_random(data_rng, 0, 1, e5m2_mix());
      a0.scales_random(data_rng, 115, 139);
      b0.fill_random(data_rng, 0, 0, e4m3_mix());
      b0.scales_random(data_rng, 115, 139);
      bring_up(a0, b0, perm, commands::make(0, 0, 0, 1, .a_e5m2(1), .acc_bf16(1), .stochastic(1), .stream(streams[0])), streams);
    end

    a1.fill_random(data_rng, 0, 0, e4m3_mix());
    a1.scales_random(data_rng, 115, 139);
    b1.fill_random(data_rng, 0, 1, mix(4, 15, 0, 1, 30));
    b1.scales_random(data_rng, 100, 150);

    // Scales one bit short of 0xFF are numbers, and their partners keep the product at 2^9
    for (int block = 0; block < 8; block++) begin
      logic [7:0] near = 8'hff ^ (8'h1 << block);
      a1.scale[3][block] = near;
      for (int n = 0; n < 32; n++) b1.scale[n][block] = 8'(255 + 8 - int'(near));
      for (int n = 0; n < 32; n++) b1.scale[n][8 + block] = near;
      for (int m = 0; m < 4; m++) a1.scale[m][8 + block] = 8'(255 + 8 - int'(near));
    end
    a1.add_beats(1, beats);
    b1.add_beats(1, perm, beats);
    zero_grid(grid_a, grid_b);
    grid_b.add_beats(0, perm, beats);

    // Plant special values
    special_a.fill_random(data_rng, 0, 1, mix(10, 10, 2, 5, 25));
    special_a.scales_random(data_rng, 110, 144);
    special_b.fill_random(data_rng, 0, 1, mix(10, 10, 2, 5, 25));
    special_b.scales_random(data_rng, 110, 144);
    special_a.set_element(0, 0, 37, 8'h7c);
    special_b.set_element(0, 37, 3, 8'h00);
    special_b.set_element(0, 37, 4, 8'h3c);
    special_a.set_element(0, 2, 300, 8'hfc);
    special_a.set_element(0, 2, 301, 8'h7c);
    special_a.scale[1][7] = 8'hff;
    special_b.scale[9][2] = 8'hff;
    special_a.add_beats(1, beats);
    special_b.add_beats(1, perm, beats);
    grid_a.add_beats(0, beats);
    queue_beats(beats);

    send(commands::make(1, 1, 1, 0, .b_e5m2(1), .acc_bf16(1), .stochastic(1), .stream(streams[1])));
    send(commands::make(0, 1, 1, 1, .a_e5m2(1), .b_e5m2(1), .stochastic(1), .stream(streams[2])));
    send(commands::make(1, 1, 0, 0, .a_e5m2(1), .b_e5m2(1), .stream(streams[0])));
    send(commands::make(1, 1, 1, 1, .a_e5m2(1), .b_e5m2(1), .acc_bf16(1), .stochastic(1), .stream(streams[1])));

    // Rotate the elements of every tile by 2, 4 and 6 through patterns 1 to 3
    for (int p = 1; p < 4; p++) begin
      for (int q = 0; q < 64; q++) perm[q] = 8 * (q / 8) + (q % 8 + 2 * p) % 8;
      routing::route(perm, bits);
      write_pattern(p, bits);
    end
    wait_commands_sent();
    first_grid = board.passes.size();
    for (int p = 0; p < 4; p++) send(commands::make(0, 0, p == 3, p == 3, .a_e5m2(1), .b_e5m2(1), .pattern(p), .stream(streams[2])));
    wait_passes_done();
    for (int n = 0; n < board.beats_per_pass; n++) want.push_back({4{RESULT_NAN}});
    for (int p = 0; p < 4; p++) board.check_known(first_grid + p, want, $sformatf("infinity times zero, elements rotated by %0d", 2 * p));
    note("every element of every lane turned infinity times zero into NaN");
    check_quiet_status("after the E5M2 passes");
  endtask

  // Build a BF16 infinity-times-zero grid
  // Row r of column n meets infinity times zero at element (n + r) mod 2 of group 64 + 8r + 3e,
  // with infinity in A for rows 0 and 1 and in B for rows 2 and 3. Every result must be NaN.
  function automatic void bf16_zero_grid(a_content a, b_content b);
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 256; k++) a.set_element(1, m, k, {1'b0, 8'(data_rng.between(120, 134)), 7'(data_rng.below(128))});
    for (int k = 0; k < 256; k++)
      for (int n = 0; n < 32; n++) b.set_element(1, k, n, {1'b0, 8'(data_rng.between(120, 134)), 7'(data_rng.below(128))});
    for (int r = 0; r < 4; r++)
      for (int e = 0; e < 2; e++) begin
        int g = 64 + 8 * r + 3 * e;
        for (int i = 0; i < 2; i++) a.set_element(1, r, 2 * g + i, r < 2 ? 16'h7f80 : 16'h0000);
        for (int n = 0; n < 32; n++)
          if ((n + r) % 2 == e) b.set_element(1, 2 * g + e, n, r < 2 ? 16'h0000 : 16'h7f80);
      end
  endfunction

  // Run BF16 passes
  task automatic test_bf16();
    int streams [$];
    a_content a1 = new(), grid_a = new();
    b_content b1 = new(), grid_b = new();
    fill_beat_t beats [$];
    logic [127:0] want [$];
    int perm [64];
    routing::identity(perm);
    pick_streams(2, streams);
    fill_gap_pct = 10;
    cmd_gap_pct = 10;
    res_stall_pct = 15;
    begin
      a_content a0 = new();
      b_content b0 = new();
      a0.fill_random(data_rng, 1, 0, mix(4, 8, 0, 100, 150));
      b0.fill_random(data_rng, 1, 0, mix(4, 8, 0, 100, 150));
      bring_up(a0, b0, perm, commands::make(0, 0, 0, 0, .bf16(1), .stream(streams[0])), streams);
    end

    // Plant BF16 specials
    a1.fill_random(data_rng, 1, 0, mix(4, 8, 2, 1, 254));
    b1.fill_random(data_rng, 1, 0, mix(4, 8, 2, 60, 200));
    a1.set_element(1, 0, 10, 16'h7f80);
    b1.set_element(1, 10, 1, 16'h0001);
    b1.set_element(1, 10, 2, 16'h3f80);
    a1.set_element(1, 1, 20, 16'hff80);
    b1.set_element(1, 20, 5, 16'h0000);
    a1.add_beats(1, beats);
    b1.add_beats(1, perm, beats);
    queue_beats(beats);

    bf16_zero_grid(grid_a, grid_b);
    grid_a.add_beats(1, beats);
    grid_b.add_beats(1, perm, beats);
    queue_beats(beats);

    send(commands::make(0, 0, 0, 0, .bf16(1), .acc_bf16(1), .stochastic(1), .stream(streams[1])));
    send(commands::make(1, 0, 0, 1, .bf16(1), .acc_bf16(1), .stream(streams[0])));
    send(commands::make(1, 1, 1, 1, .bf16(1), .stochastic(1), .stream(streams[1])));

    // Check STATUS mid-pass
    wait_commands_sent();
    if (cycle - board.passes[board.last_pass() - 2].taken_cycle < 40) wait_cycles(40);
    if (cycle - board.passes[board.last_pass() - 2].taken_cycle < 300)
      check_status({19'd0, 1'b0, 1'b1, 3'd2, 4'b0001, 4'd0}, "while a BF16 pass runs", 32'hfffffff0);

    // Every row of every column meets infinity times zero
    send(commands::make(1, 1, 1, 1, .bf16(1), .stream(streams[0])));
    wait_passes_done();
    for (int n = 0; n < board.beats_per_pass; n++) want.push_back({4{RESULT_NAN}});
    board.check_known(board.last_pass(), want, "BF16 infinity times zero");
    check_quiet_status("after the BF16 passes");
  endtask

  // Run routing patterns
  task automatic test_patterns();
    int streams [$];
    int perm [64], random_perm [64];
    logic [31:0] transpose_bits [11], routed_bits [11], random_bits [11];
    a_content a0 = new(), a1 = new();
    b_content b0 = new(), b1 = new();
    fill_beat_t beats [$];
    bit written;
    longint start;
    pick_streams(2, streams);
    fill_gap_pct = 10;
    cmd_gap_pct = 0;
    res_stall_pct = 10;

    // Check the transpose pattern
    transpose_bits = TRANSPOSE_STAGES;
    routing::of_pattern(transpose_bits, perm);
    for (int p = 0; p < 64; p++)
      if (perm[p] != 8 * (p % 8) + p / 8) fail($sformatf("transpose pattern maps output %0d to input %0d", p, perm[p]));

    // Route a random permutation
    for (int p = 0; p < 64; p++) random_perm[p] = p;
    for (int p = 63; p > 0; p--) begin
      int j = data_rng.below(p + 1);
      int swap = random_perm[p];
      random_perm[p] = random_perm[j];
      random_perm[j] = swap;
    end
    routing::route(random_perm, routed_bits);
    routing::of_pattern(routed_bits, perm);
    foreach (perm[p]) if (perm[p] != random_perm[p]) fail($sformatf("routed pattern maps output %0d to %0d, asked %0d", p, perm[p], random_perm[p]));
    foreach (random_bits[s]) random_bits[s] = data_rng.next();

    // Store B0 in K-major order
    a0.fill_random(data_rng, 0, 0, e4m3_mix());
    a0.scales_random(data_rng, 118, 134);
    b0.fill_random(data_rng, 0, 0, e4m3_mix());
    b0.scales_random(data_rng, 118, 134);
    routing::transpose(perm);
    fork
      bring_up(a0, b0, perm, commands::make(0, 0, 0, 0, .pattern(0), .stream(streams[0])), streams);
      begin
        while (board.model == null) @(posedge clk);
        write_pattern(1, transpose_bits);
        write_pattern(2, routed_bits);
        write_pattern(3, random_bits);
      end
    join
    a1.fill_random(data_rng, 0, 0, e4m3_mix());
    a1.scales_random(data_rng, 118, 134);
    a1.add_beats(1, beats);
    queue_beats(beats);
    check_pattern_word(0, 0);
    check_pattern_word(0, 10);
    for (int p = 1; p < 4; p++) check_pattern_word(p, data_rng.below(11));

    // Alternate patterns back to back
    // Pattern 1 is written while its pass runs, which must fail.
    send(commands::make(0, 0, 0, 0, .pattern(1), .stream(streams[0])));
    send(commands::make(1, 0, 0, 0, .pattern(2), .stream(streams[1])));
    send(commands::make(0, 0, 0, 0, .pattern(3), .stream(streams[0])));
    send(commands::make(1, 0, 0, 0, .pattern(0), .stream(streams[1])));
    send(commands::make(0, 0, 1, 0, .pattern(1), .stream(streams[0])));
    while (board.passes.size() < 3) @(posedge clk);
    wait_cycles(8);
    write_pattern_word(1, 3, ~transpose_bits[3], EXPECT_FROM_USE, written);
    if (written) fail("pattern 1 was written while its pass ran");
    check_pattern_word(1, 3);
    check_status_patterns();
    wait_passes_done();
    note("alternating patterns done");

    // Write the pattern of a waiting pass
    send(commands::make(1, 1, 0, 1, .pattern(3), .stream(streams[1])));
    wait_commands_sent();
    start = pcycle;
    write_pattern_word(3, 0, ~random_bits[0], EXPECT_ERROR, written);
    if (pcycle - start > 60) fail($sformatf("write to a pattern of a waiting pass took %0d pclk cycles", pcycle - start));
    check_status_patterns();
    check_pattern_word(3, 0);
    b1.fill_random(data_rng, 0, 0, e4m3_mix());
    b1.scales_random(data_rng, 118, 134);
    routing::identity(perm);
    b1.add_beats(1, perm, beats);
    queue_beats(beats);
    check_quiet_status("after the queued pass");

    // Write a free pattern
    write_pattern_word(2, 4, ~routed_bits[4], EXPECT_OKAY, written);
    check_pattern_word(2, 4);
    send(commands::make(1, 0, 1, 1, .pattern(2), .stream(streams[0])));

    // Check error responses
    apb_write(pattern_addr(0, 1), 32'hffffffff, EXPECT_ERROR, 4'b0111);
    apb_write(STATUS, 32'hffffffff, EXPECT_ERROR);
    apb_write(12'h010, 32'h1, EXPECT_ERROR);
    apb_write(pattern_addr(1, 11), 32'h1, EXPECT_ERROR);
    begin
      logic [31:0] value;
      apb_read(pattern_addr(0, 11), value, EXPECT_ERROR);
      apb_read(12'h1f0, value, EXPECT_ERROR);
    end
    check_pattern_word(0, 1);
    check_quiet_status("after the pattern writes");
  endtask

  // Run seed counter checks
  task automatic test_seeds();
    int streams [$];
    int probe_pass, bf16_pass, rerun_probe, rerun_bf16, first_raced;
    logic [63:0] start_counter [3], counter, written, raced_base, final_counter;
    logic [127:0] first_beats [$];
    command_t raced [3];
    a_content a1 = new();
    b_content b1 = new();
    fill_beat_t beats [$];
    int perm [64];
    longint t0, t1, written_at;
    int lower, upper, order;
    routing::identity(perm);
    pick_streams(3, streams);
    fill_gap_pct = 5;
    cmd_gap_pct = 5;
    res_stall_pct = 10;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[0])));
    probe_pass = 0;
    a1.fill_random(data_rng, 1, 0, bf16_mix());
    b1.fill_random(data_rng, 1, 0, bf16_mix());
    a1.add_beats(1, beats);
    b1.add_beats(1, perm, beats);
    queue_beats(beats);
    for (int i = 0; i < 3; i++) start_counter[i] = board.model.get_counter(streams[i]);
    start_counter[0] = start_counter[0] - 1;

    send(commands::make(1, 1, 0, 0, .bf16(1), .acc_bf16(1), .stochastic(1), .stream(streams[1])));
    wait_passes_done();
    bf16_pass = board.last_pass();
    check_counter(streams[0]);
    check_counter(streams[1]);

    // Rerun from restored counters
    write_counter(streams[0], start_counter[0]);
    write_counter(streams[1], start_counter[1]);
    send(commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[0])));
    send(commands::make(1, 1, 0, 0, .bf16(1), .acc_bf16(1), .stochastic(1), .stream(streams[1])));
    wait_passes_done();
    rerun_probe = board.last_pass() - 1;
    rerun_bf16 = board.last_pass();
    board.pass_results(probe_pass, first_beats);
    board.check_known(rerun_probe, first_beats, "FP8 stochastic pass rerun from the same counter");
    board.pass_results(bf16_pass, first_beats);
    board.check_known(rerun_bf16, first_beats, "BF16 stochastic pass rerun from the same counter");
    note("reruns from restored counters repeat bit for bit");
    check_counter(streams[0]);
    check_counter(streams[1]);

    // Race a counter write
    raced_base = board.model.get_counter(streams[2]);
    written = ~raced_base ^ {data_rng.next(), data_rng.next()};
    if (written[31:0] == raced_base[31:0]) written[31:0] = ~raced_base[31:0];
    if (written[63:32] == raced_base[63:32]) written[63:32] = ~raced_base[63:32];
    apb_write(SEED_SELECT, 32'(streams[2]), EXPECT_OKAY);
    apb_write(SEED_LOW, written[31:0], EXPECT_OKAY);
    raced[0] = commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[2]));
    raced[1] = commands::make(1, 1, 0, 0, .bf16(1), .stochastic(1), .stream(streams[2]));
    raced[2] = commands::make(0, 0, 0, 0, .acc_bf16(1), .stochastic(1), .stream(streams[2]));
    board.defer_passes = 1;
    first_raced = board.passes.size();
    foreach (raced[i]) send(raced[i]);
    while (board.passes.size() <= first_raced) @(posedge clk);
    wait_cycles(data_rng.below(900));
    begin
      apb_result_t result;
      apb_request(1, SEED_HIGH, written[63:32], 4'b1111, EXPECT_OKAY, result);
      t0 = result.t0;
      t1 = result.t1;
    end
    wait_passes_done();
    board.defer_passes = 0;
    read_counter(streams[2], final_counter);

    // Place the raced write
    // Passes before the write count up from the old value and the rest from the written one.
    order = -1;
    for (int i = 0; i <= 3; i++) if (final_counter === written + 64'(3 - i)) order = i;
    lower = 0;
    upper = 0;
    for (int i = 0; i < 3; i++) begin
      if (board.passes[first_raced + i].first_result_cycle >= 0 && board.passes[first_raced + i].first_result_cycle < t0) lower = i + 1;
      if (board.passes[first_raced + i].taken_cycle <= t1) upper = i + 1;
    end
    if (order < 0) fail($sformatf("after the raced write the counter reads %h, which no order of the write and %0d passes gives (written %h, before %h)",
                                  final_counter, 3, written, raced_base));
    else if (order < lower || order > upper)
      fail($sformatf("raced counter write falls after pass %0d, outside the passes %0d to %0d that its timing allows", order, lower, upper));
    else begin
      note($sformatf("raced counter write took effect after %0d of 3 passes", order));
      for (int i = 0; i < 3; i++) begin
        logic [127:0] want [$];
        board.model.set_counter(streams[2], i < order ? raced_base + 64'(i) : written + 64'(i - order));
        board.model.run_pass(commands::encode(raced[i]), want);
        board.check_known(first_raced + i, want, $sformatf("raced pass %0d of 3", i + 1));
      end
    end
    board.model.set_counter(streams[2], final_counter);
    send(commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[2])));
    wait_passes_done();

    // Force a zero lane seed
    // The fold gives column 5 a zero seed, which must become 1.
    write_counter(streams[0], {32'h0, 32'(6 * 32'h9e3779b9)});
    send(commands::make(0, 0, 1, 1, .stochastic(1), .stream(streams[0])));
    check_quiet_status("after the raced counter");
  endtask

  // Structured columns
  function automatic real column_value(int n);
    return n < 16 ? real'(n + 1) : -real'(n - 15);
  endfunction

  function automatic real power_of_two(int exponent);
    real value = 1.0;
    if (exponent >= 0) repeat (exponent) value = value * 2.0;
    else repeat (-exponent) value = value / 2.0;
    return value;
  endfunction

  function automatic void structured_operands(bit bf16, a_content a, b_content b);
    int size = bf16 ? 2 : 8;
    for (int m = 0; m < 4; m++)
      for (int block = 0; block < 16; block++) a.scale[m][block] = m == 3 ? 8'd128 : 8'd127;
    for (int n = 0; n < 32; n++)
      for (int block = 0; block < 16; block++) b.scale[n][block] = 8'(127 + (n + block) % 2);
    for (int k = 0; k < (bf16 ? 256 : 512); k++) begin
      int g = k / size;
      for (int m = 0; m < 4; m++) begin
        real value = real'(m + 1) * power_of_two(-(g % 4));
        a.set_element(bf16, m, k, bf16 ? bf16_of(value) : {8'd0, e4m3_of(value)});
      end
      for (int n = 0; n < 32; n++) begin
        real value = column_value(n) * power_of_two(g % 3);
        b.set_element(bf16, k, n, bf16 ? bf16_of(value) : {8'd0, e4m3_of(value)});
      end
    end
  endfunction

  // Every partial sum is a small dyadic number, so FP32 holds it exactly.
  function automatic void structured_sums(bit bf16, int columns, ref logic [127:0] want [$]);
    int groups = bf16 ? 128 : 64;
    int size = bf16 ? 2 : 8;
    want.delete();
    for (int n = 0; n < columns; n++) begin
      logic [127:0] beat;
      for (int m = 0; m < 4; m++) begin
        real sum = 0.0;
        for (int g = 0; g < groups; g++) begin
          real term = real'(size) * real'(m + 1) * power_of_two(-(g % 4)) * column_value(n) * power_of_two(g % 3);
          if (!bf16) term = term * (m == 3 ? 2.0 : 1.0) * (((n + g / 4) % 2) == 1 ? 2.0 : 1.0);
          sum = sum + term;
        end
        beat[32*m +: 32] = fp32_of(sum);
      end
      want.push_back(beat);
    end
  endfunction

  task automatic test_columns();
    int streams [$];
    int perm [64];
    logic [31:0] transpose_bits [11];
    a_content a0 = new(), a1 = new();
    b_content b0 = new(), b1 = new();
    fill_beat_t beats [$];
    logic [127:0] fp8_want [$], bf16_want [$];
    int fp8_passes [$];
    int bf16_pass;
    pick_streams(1, streams);
    fill_gap_pct = 5;
    cmd_gap_pct = 5;
    res_stall_pct = 5;
    structured_operands(0, a0, b0);
    routing::identity(perm);
    bring_up(a0, b0, perm, commands::make(0, 0, 0, 0, .stream(streams[0])), streams);
    structured_sums(0, board.beats_per_pass, fp8_want);
    fp8_passes.push_back(0);

    // Transpose the same columns
    transpose_bits = TRANSPOSE_STAGES;
    write_pattern(1, transpose_bits);
    routing::transpose(perm);
    b0.add_beats(1, perm, beats);
    queue_beats(beats);
    send(commands::make(0, 1, 1, 1, .pattern(1), .stream(streams[0])));
    wait_passes_done();
    fp8_passes.push_back(board.last_pass());

    // Run BF16 columns
    structured_operands(1, a1, b1);
    structured_sums(1, board.beats_per_pass, bf16_want);
    routing::identity(perm);
    a1.add_beats(1, beats);
    b1.add_beats(1, perm, beats);
    queue_beats(beats);
    send(commands::make(1, 1, 1, 1, .bf16(1), .stream(streams[0])));
    wait_passes_done();
    bf16_pass = board.last_pass();
    foreach (fp8_passes[i]) board.check_known(fp8_passes[i], fp8_want, "structured FP8 columns");
    board.check_known(bf16_pass, bf16_want, "structured BF16 columns");
    note("every lane of every tile matches its structured column");
    check_quiet_status("after the structured columns");
  endtask

  // Run buffer ownership checks
  task automatic test_buffers();
    int streams [$];
    a_content a_next = new(), a_bf16 = new();
    b_content b_next = new(), b_bf16 = new();
    fill_beat_t beats [$], scales [$];
    int perm [64];
    longint taken_before, command_cycle;
    routing::identity(perm);
    pick_streams(2, streams);
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    res_stall_pct = 5;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stream(streams[0])));

    // Fill A0 while in use
    send(commands::make(0, 0, 1, 0, .stream(streams[1])));
    wait_commands_sent();
    command_cycle = cycle;
    taken_before = board.fill_taken_count;
    a_next.fill_random(data_rng, 0, 0, e4m3_mix());
    a_next.scales_random(data_rng, 100, 150);
    a_next.add_beats(0, beats);
    queue_beats(beats);
    wait_cycles(200);
    if (board.fill_taken_count - taken_before > 2)
      fail($sformatf("%0d beats for the A buffer in use were taken while its pass ran; the port holds two", board.fill_taken_count - taken_before));
    send(commands::make(0, 0, 0, 0, .stream(streams[0])));
    wait_passes_done();
    note("A beats waited for the buffer in use");

    // Queue B scales first
    // They wait at the head while the finishing pass still needs the old scales.
    send(commands::make(0, 0, 0, 1, .stream(streams[1])));
    wait_commands_sent();
    b_next.fill_random(data_rng, 0, 0, e4m3_mix());
    b_next.scales_random(data_rng, 100, 150);
    for (int n = 0; n < 32; n++) b_next.scale[n][15] = 8'(254 - n);
    beats.delete();
    b_next.add_scale_beats(0, scales);
    for (int b = 15; b >= 0; b--) beats.push_back(scales[b]);
    b_next.add_data_beats(0, perm, beats);
    queue_beats(beats);
    send(commands::make(0, 0, 0, 0, .stream(streams[0])));
    wait_passes_done();
    note("B scales waited for the finishing pass");

    // Hold back B1 scale beats
    beats.delete();
    scales.delete();
    a_bf16.fill_random(data_rng, 1, 0, bf16_mix());
    b_bf16.fill_random(data_rng, 1, 0, bf16_mix());
    a_bf16.add_beats(1, beats);
    b_bf16.add_data_beats(1, perm, beats);
    b_bf16.add_scale_beats(1, scales);
    queue_beats(beats);
    send(commands::make(1, 1, 1, 0, .bf16(1), .pattern(2), .stream(streams[1])));
    wait_fill_sent();
    wait_commands_sent();
    wait_cycles(300);
    check_status({19'd0, 1'b0, 1'b0, 3'd1, 4'b0100, board.full_flags()}, "with B1 short of its scale beats");
    if (board.passes[board.last_pass()].beats_received != 0) fail("the BF16 pass gave results before its buffer was full");
    shuffle(data_rng, scales);
    queue_beats(scales);
    wait_passes_done();
    note("BF16 pass waited for its scale beats");

    // Hold back A1 scale beats
    beats.delete();
    scales.delete();
    a_next.fill_random(data_rng, 0, 0, e4m3_mix());
    a_next.add_data_beats(1, beats);
    a_next.add_scale_beats(1, scales);
    queue_beats(beats);
    send(commands::make(1, 1, 0, 0, .stream(streams[0])));
    wait_fill_sent();
    wait_commands_sent();
    wait_cycles(120);
    check_status({19'd0, 1'b0, 1'b0, 3'd1, 4'b0001, board.full_flags()}, "with A1 short of its scale beats");
    queue_beats(scales);
    wait_passes_done();

    // Leave A0 empty behind a waiting command, then refill it slowly, its scales last
    send(commands::make(0, 0, 1, 0, .stream(streams[1])));
    wait_passes_done();
    send(commands::make(0, 0, 0, 0, .a_e5m2(1), .pattern(3), .stream(streams[0])));
    wait_commands_sent();
    wait_cycles(300);
    check_status({19'd0, 1'b0, 1'b0, 3'd1, 4'b1000, board.full_flags()}, "with A0 empty");
    beats.delete();
    scales.delete();
    a_next.fill_random(data_rng, 0, 1, e5m2_mix());
    a_next.add_data_beats(0, beats);
    a_next.add_scale_beats(0, scales);
    fill_gap_pct = 60;
    queue_beats(beats);
    wait_fill_sent();
    wait_cycles(120);
    check_status({19'd0, 1'b0, 1'b0, 3'd1, 4'b1000, board.full_flags()}, "with A0 short of its scale beats");
    queue_beats(scales);
    wait_passes_done();
    fill_gap_pct = 0;

    // Keep buffers over passes
    send(commands::make(1, 1, 0, 0, .acc_bf16(1), .stream(streams[1])));
    send(commands::make(0, 1, 0, 0, .stochastic(1), .stream(streams[0])));
    check_quiet_status("with every buffer kept");
    send(commands::make(1, 0, 1, 0, .stream(streams[1])));
    send(commands::make(0, 1, 0, 1, .stream(streams[0])));
    check_quiet_status("after the releases");
    send(commands::make(0, 0, 1, 1, .stream(streams[1])));
    check_quiet_status("with every buffer released");
  endtask

  // Run back-pressure checks
  task automatic test_backpressure();
    int streams [$];
    a_content a1 = new();
    b_content b1 = new();
    fill_beat_t beats [$];
    int perm [64];
    int first;
    routing::identity(perm);
    pick_streams(2, streams);
    fill_gap_pct = 40;
    cmd_gap_pct = 50;
    res_stall_pct = 40;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stream(streams[0])));
    a1.fill_random(data_rng, 0, 0, e4m3_mix());
    a1.scales_random(data_rng, 118, 134);
    a1.add_beats(1, beats);
    queue_beats(beats);
    wait_fill_sent();

    // Stall results across two passes
    cmd_gap_pct = 0;
    res_hold_low = 1;
    first = board.passes.size();
    send(commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[0])));
    send(commands::make(1, 0, 1, 0, .acc_bf16(1), .stream(streams[1])));
    send(commands::make(0, 0, 0, 0, .stream(streams[1])));
    wait_commands_sent();
    wait_cycles(700);
    if (res_valid !== 1'b1) fail("no result beat was offered during the 700-cycle stall");
    check_status(32'h1000, "with results held by res_ready", 32'h1000);
    note("released res_ready after 700 cycles");
    res_hold_low = 0;
    cmd_gap_pct = 50;

    // Refill under heavy gaps
    b1.fill_random(data_rng, 0, 1, e5m2_mix());
    b1.scales_random(data_rng, 118, 134);
    a1.fill_random(data_rng, 0, 0, e4m3_mix());
    beats.delete();
    a1.add_beats(1, beats);
    b1.add_beats(1, perm, beats);
    shuffle(data_rng, beats);
    queue_beats(beats);
    send(commands::make(1, 1, 0, 0, .b_e5m2(1), .stochastic(1), .stream(streams[0])));
    send(commands::make(0, 1, 1, 1, .b_e5m2(1), .acc_bf16(1), .stream(streams[1])));
    send(commands::make(1, 0, 1, 1, .stochastic(1), .stream(streams[0])));
    check_quiet_status("after the stalls");
  endtask

  // Reset rst_n in mid-traffic
  task automatic test_reset_clk();
    int streams [$];
    a_content a_traffic = new(), a_extra = new(), a_fresh [2];
    b_content b_traffic = new(), b_fresh = new();
    fill_beat_t beats [$], rest [$];
    int perm [64];
    logic [31:0] pattern_bits [11], pattern_value;
    logic [63:0] counter_before, counter_after, counter_low;
    fill_beat_t held_fill;
    command_t held;
    int seen_passes, held_buffer;
    longint assert_cycle;
    bit apb_done = 0;
    routing::identity(perm);
    pick_streams(3, streams);
    fill_gap_pct = 30;
    cmd_gap_pct = 0;
    res_stall_pct = 50;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stream(streams[0])));
    foreach (pattern_bits[s]) pattern_bits[s] = data_rng.next();
    write_pattern(1, pattern_bits);

    // Start passes and fills
    // The reset comes while the second pass's results drain.
    a_traffic.fill_random(data_rng, 0, 0, e4m3_mix());
    a_traffic.scales_random(data_rng, 118, 134);
    b_traffic.fill_random(data_rng, 0, 0, e4m3_mix());
    b_traffic.scales_random(data_rng, 118, 134);
    a_extra.fill_random(data_rng, 0, 1, e5m2_mix());
    a_traffic.add_beats(1, beats);
    b_traffic.add_beats(1, perm, beats);
    a_extra.add_beats(0, beats);
    queue_beats(beats);
    counter_low = board.model.get_counter(streams[1]);
    send(commands::make(0, 0, 1, 0, .stochastic(1), .pattern(1), .stream(streams[1])));
    send(commands::make(1, 0, 1, 0, .pattern(1), .stream(streams[1])));
    while (board.passes.size() < 3 || board.passes[2].beats_received == 0) @(posedge clk);

    // Start a pending APB write
    // It waits on clk while commands stream in and B1 fills.
    fork
      begin
        apb_result_t result;
        apb_request(1, pattern_addr(2, 5), 32'h5a5a0f0f, 4'b1111, EXPECT_OKAY, result);
        apb_done = 1;
      end
    join_none
    while (!(apb_psel && apb_penable)) @(posedge clk);
    for (int i = 0; i < 8; i++) send(commands::make(i % 2, 1, 1, 0, .pattern(1), .stream(streams[1])));
    fill_gap_pct = 0;
    wait_cycles(1);
    #(0.001 * (1 + data_rng.below(1100)));
    if (!fill_presenting || !cmd_presenting) fail("bench: no fill beat or command offered at the reset");
    seen_passes = 0;
    foreach (board.passes[i])
      if (commands::decode(board.passes[i].cmd).stream == streams[1] && board.passes[i].first_result_cycle >= 0) seen_passes++;
    res_hold_high = 1;
    rst_n = 1'b0;
    assert_cycle = cycle;
    note($sformatf("rst_n asserted with fill_ready %b, cmd_ready %b, %0d of %0d result beats of pass 2 taken",
                   fill_ready, cmd_ready, board.passes[2].beats_received, board.beats_per_pass));
    if (board.next_receive != 2) fail("bench: the reset did not come while pass 2's results drained");
    wait_cycles(8 + data_rng.below(12));
    held_fill = fill_offered;
    held = commands::decode(cmd_offered);
    counter_before = board.model.get_counter(streams[1]);
    if (fill_valid !== 1'b1 || cmd_valid !== 1'b1) fail("bench: valid fell during the reset");
    #(0.001 * (1 + data_rng.below(1100)));
    rst_n = 1'b1;
    board.reset(assert_cycle);
    fill_queue.delete();
    cmd_queue.delete();
    res_hold_high = 0;
    note("rst_n released; the held beat and command go in the first cycle ready is high");

    // Wait for ready
    fork
      begin
        longint start = cycle;
        while (fill_presenting && cycle - start <= 64) @(posedge clk);
        if (fill_presenting) fail("fill_ready stayed low for 64 cycles after the reset");
      end
      begin
        longint start = cycle;
        while (cmd_presenting && cycle - start <= 64) @(posedge clk);
        if (cmd_presenting) fail("cmd_ready stayed low for 64 cycles after the reset");
      end
    join

    // Refill every buffer
    // The held beat's content is completed, and the other buffers get fresh content.
    held_buffer = buffer_of(held_fill.addr);
    if (held_buffer == 0) a_extra.add_beats(0, beats);
    else if (held_buffer == 1) a_traffic.add_beats(1, beats);
    else if (held_buffer == 3) b_traffic.add_beats(1, perm, beats);
    else fatal($sformatf("bench: the held beat at %h is not part of the traffic", held_fill.addr));
    foreach (beats[i]) if (!(beats[i].addr == held_fill.addr && beats[i].data == held_fill.data)) rest.push_back(beats[i]);
    if (rest.size() != beats.size() - 1) fail($sformatf("bench: the held beat at %h is not in its content", held_fill.addr));
    beats.delete();
    foreach (a_fresh[i]) begin
      a_fresh[i] = new();
      a_fresh[i].fill_random(data_rng, 0, 0, e4m3_mix());
      if (held_buffer != i) a_fresh[i].add_beats(i, rest);
    end
    b_fresh.fill_random(data_rng, 0, 0, e4m3_mix());
    b_fresh.add_beats(0, perm, rest);
    if (held_buffer != 3) b_traffic.add_beats(1, perm, rest);
    queue_beats(rest);

    // Check patterns after reset
    // The pending write may land before or after the reset.
    while (!apb_done) @(posedge clk);
    check_pattern_word(1, 0);
    check_pattern_word(1, 7);
    apb_read(pattern_addr(2, 5), pattern_value);
    if (pattern_value !== 32'h0 && pattern_value !== 32'h5a5a0f0f)
      fail($sformatf("pattern 2 stage 5 reads %h after the pending write, expected 0 or 5a5a0f0f", pattern_value));
    board.pattern_written(2, 5, pattern_value, 0);
    board.process();

    // Check the kept counter
    read_counter(streams[1], counter_after);
    if (counter_after < counter_low + 64'(seen_passes) || counter_after > counter_before)
      fail($sformatf("counter %0d reads %h after the reset, expected %h to %h", streams[1], counter_after,
                     counter_low + 64'(seen_passes), counter_before));
    board.model.set_counter(streams[1], counter_after);
    note($sformatf("counter kept %0d updates across the reset", int'(counter_after - counter_low)));

    // Finish on the other buffers
    send(commands::make(!held.a_buf, !held.b_buf, 0, 0, .stochastic(1), .stream(streams[1])));
    send(commands::make(!held.a_buf, !held.b_buf, 0, 0, .acc_bf16(1), .pattern(2), .stream(streams[2])));
    res_stall_pct = 0;
    res_hold_high = 1;
    check_quiet_status("after the clk reset");

    // Reset again near the end of a pass, with the ports idle
    // The second pass ends about 256 cycles after the first one's results start.
    send(commands::make(!held.a_buf, !held.b_buf, 0, 0, .stream(streams[1])));
    send(commands::make(!held.a_buf, !held.b_buf, 0, 0, .stochastic(1), .stream(streams[2])));
    wait_commands_sent();
    while (board.passes[board.last_pass() - 1].beats_received == 0) @(posedge clk);
    wait_cycles(256 - data_rng.below(48));
    rst_n = 1'b0;
    assert_cycle = cycle;
    note($sformatf("rst_n asserted again with %0d of %0d result beats of the last pass taken",
                   board.passes[board.last_pass()].beats_received, board.beats_per_pass));
    wait_cycles(6);
    rst_n = 1'b1;
    board.reset(assert_cycle);
    res_hold_high = 0;

    // Refill and run once more
    a_fresh[0].add_beats(0, rest);
    b_fresh.add_beats(0, perm, rest);
    queue_beats(rest);
    send(commands::make(0, 0, 1, 1, .stochastic(1), .stream(streams[1])));
    check_quiet_status("after the second clk reset");
  endtask

  // Reset presetn during an access
  task automatic apb_reset_during(input logic [11:0] addr, input logic [31:0] data, input logic [11:0] next_addr,
                                  output logic [31:0] next_data);
    bit next_done = 0;
    apb_result_t next_result;
    fork
      begin
        apb_result_t result;
        apb_request(1, addr, data, 4'b1111, EXPECT_ANY, result);
      end
    join_none
    while (apb_psel !== 1'b1) @(posedge clk);
    repeat (data_rng.below(6)) @(posedge pclk);
    #(0.001 * (1 + data_rng.below(4900)));
    presetn = 1'b0;
    note($sformatf("presetn asserted during a write of %h", addr));
    repeat (4 + data_rng.below(6)) @(posedge pclk);
    while (apb_busy) @(posedge clk);

    // Queue the next access first, so that it starts at the first pclk edge after the release
    apb_immediate = 1;
    fork
      begin
        apb_request(0, next_addr, 32'd0, 4'b0000, EXPECT_OKAY, next_result);
        next_done = 1;
      end
    join_none
    #(0.001 * (1 + data_rng.below(4900)));
    presetn = 1'b1;
    note("presetn released");
    while (!next_done) @(posedge pclk);
    next_data = next_result.rdata;
  endtask

  task automatic test_reset_apb();
    int streams [$];
    a_content a1 = new(), a2 = new();
    fill_beat_t beats [$];
    int perm [64];
    logic [31:0] pattern_bits [11], value;
    logic [63:0] counter_old, counter_new, counter_read;
    int traffic_passes;
    routing::identity(perm);
    pick_streams(3, streams);
    fill_gap_pct = 20;
    cmd_gap_pct = 20;
    res_stall_pct = 20;
    standard_bring_up(0, streams, commands::make(0, 0, 0, 0, .stream(streams[0])));
    foreach (pattern_bits[s]) pattern_bits[s] = data_rng.next();
    write_pattern(3, pattern_bits);

    // Start clk traffic
    a1.fill_random(data_rng, 0, 1, e5m2_mix());
    a2.fill_random(data_rng, 0, 0, e4m3_mix());
    a1.add_beats(1, beats);
    a2.add_beats(0, beats);
    queue_beats(beats);
    send(commands::make(1, 0, 1, 0, .a_e5m2(1), .stochastic(1), .stream(streams[1])));
    send(commands::make(0, 0, 1, 0, .acc_bf16(1), .stream(streams[1])));
    send(commands::make(0, 0, 0, 0, .stream(streams[1])));
    traffic_passes = board.passes.size() + 3;
    wait_cycles(100);

    // Cut a pattern write
    apb_reset_during(pattern_addr(3, 6), ~pattern_bits[6], pattern_addr(3, 6), value);
    if (value !== pattern_bits[6] && value !== ~pattern_bits[6])
      fail($sformatf("pattern 3 stage 6 reads %h after the cut write, expected %h or %h", value, pattern_bits[6], ~pattern_bits[6]));
    board.pattern_written(3, 6, value, 0);
    board.process();
    check_pattern_word(3, 5);

    // Cut a counter commit
    counter_old = board.model.get_counter(streams[2]);
    counter_new = ~counter_old;
    apb_write(SEED_SELECT, 32'(streams[2]), EXPECT_OKAY);
    apb_write(SEED_LOW, counter_new[31:0], EXPECT_OKAY);
    apb_reset_during(SEED_HIGH, counter_new[63:32], SEED_LOW, value);
    counter_read[31:0] = value;
    apb_read(SEED_HIGH, value);
    counter_read[63:32] = value;
    if (counter_read !== counter_old && counter_read !== counter_new)
      fail($sformatf("counter %0d reads %h after the cut commit, expected %h or %h", streams[2], counter_read, counter_old, counter_new));
    board.counter_written(streams[2], counter_read);
    if (board.next_receive >= traffic_passes) note("bench: the traffic finished before the resets");

    // Check the clk side
    send(commands::make(0, 0, 1, 1, .stochastic(1), .stream(streams[2])));
    check_quiet_status("after the pclk resets");
    check_counter(streams[2]);
  endtask

  // Measure sustained throughput
  // The figure is the MACs of count passes over the cycles from the first result beat
  // of pass first to that of pass first + count.
  task automatic measure(string name, int first, int count, int macs_per_pass, int goal);
    longint span = board.passes[first + count].first_result_cycle - board.passes[first].first_result_cycle;
    real figure;
    longint scaled;
    if (board.passes[first].first_result_cycle < 0 || board.passes[first + count].first_result_cycle < 0 || span <= 0) begin
      fail($sformatf("%s: passes %0d and %0d have no result times", name, first, first + count));
      return;
    end
    figure = real'(longint'(count) * longint'(macs_per_pass)) / real'(span);
    scaled = longint'(figure * 1000.0);
    if (real'(scaled) > figure * 1000.0) scaled = scaled - 1;
    note($sformatf("%s: %0d passes of %0d MACs in %0d cycles, from the first result beat of pass %0d to that of pass %0d",
                   name, count, macs_per_pass, span, first, first + count));
    $display("FIGURE %s %0d.%03d", name, scaled / 1000, scaled % 1000);
    if (figure < real'(goal) * real'(board.lanes) / 4.0)
      fail($sformatf("%s is %0d.%03d, below the goal of %0d at four lanes (%0d lanes here)", name, scaled / 1000,
                     scaled % 1000, goal, board.lanes));
  endtask

  task automatic test_workload();
    int streams [$];
    a_content a [$];
    b_content b_fp8 = new(), b_bf16 = new();
    fill_beat_t beats [$];
    int perm [64];
    int first_fp8, first_bf16;
    int measured = 10;
    routing::identity(perm);
    pick_streams(2, streams);
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    res_stall_pct = 0;
    res_hold_high = 1;
    for (int i = 0; i < 2 * measured; i++) begin
      a_content content = new();
      bit bf16 = i >= measured;
      content.fill_random(data_rng, bf16, 0, bf16 ? bf16_mix() : e4m3_mix());
      content.scales_random(data_rng, 118, 134);
      a.push_back(content);
    end
    b_fp8.fill_random(data_rng, 0, 0, e4m3_mix());
    b_fp8.scales_random(data_rng, 118, 134);
    b_bf16.fill_random(data_rng, 1, 0, bf16_mix());
    bring_up(a[0], b_fp8, perm, commands::make(0, 0, 0, 0, .stochastic(1), .stream(streams[0])), streams);

    // Queue the A stream
    b_bf16.add_beats(1, perm, beats);
    for (int i = 1; i < 2 * measured; i++) a[i].add_beats(i % 2, beats);
    queue_beats(beats);
    while (fill_queue.size() > 66 * (2 * measured - 2)) @(posedge clk);
    wait_cycles(300);

    // Run passes back to back
    first_fp8 = board.passes.size();
    for (int i = 0; i < measured; i++) send(commands::make(i % 2, 0, 1, 0, .stochastic(i % 2 == 0), .stream(streams[i % 2])));
    first_bf16 = board.passes.size() + measured;
    for (int i = measured; i < 2 * measured; i++)
      send(commands::make(i % 2, 1, 1, 0, .bf16(1), .acc_bf16(i % 4 == 1), .stochastic(i % 2 == 0), .stream(streams[i % 2])));
    drain(30000);
    measure("fp8_macs_per_cycle", first_fp8, 8, 4 * board.beats_per_pass * 512, 256);
    measure("bf16_macs_per_cycle", first_bf16, 8, 4 * board.beats_per_pass * 256, 64);
    res_hold_high = 0;
    check_quiet_status("after the workload");
  endtask

  // Run a random mix
  task automatic test_random();
    int streams [$];
    int perm [64];
    logic [31:0] bits [11];
    int b_uses_left = 0;
    bit b_current = 0;
    bit b_bf16 = 0, b_e5m2 = 0;
    int jobs = 10;
    bit apb_running = 1;
    pick_streams(4, streams);
    fill_gap_pct = data_rng.between(0, 40);
    cmd_gap_pct = data_rng.between(0, 60);
    res_stall_pct = data_rng.between(0, 50);
    note($sformatf("gaps: fill %0d%%, command %0d%%, result stalls %0d%%", fill_gap_pct, cmd_gap_pct, res_stall_pct));
    standard_bring_up(0, streams, commands::make(0, 0, 1, 1, .stream(streams[0])));
    for (int p = 1; p < 4; p++) begin
      foreach (bits[s]) bits[s] = data_rng.next();
      write_pattern(p, bits);
    end

    fork
      // Drive random APB traffic
      begin
        while (apb_running) begin
          int p = apb_rng.below(4), s = apb_rng.below(11);
          bit written;
          case (apb_rng.below(3))
            0: check_status_patterns();
            1: check_pattern_word(p, s);
            2: write_pattern_word(p, s, apb_rng.next(), EXPECT_FROM_USE, written);
          endcase
        end
      end

      // Run random jobs
      // A alternates buffers and is released every pass, and B lives for one to three passes.
      begin
        for (int job = 0; job < jobs; job++) begin
          fill_beat_t beats [$];
          a_content a = new();
          bit bf16, a_e5m2, release_b;
          command_t c;
          if (b_uses_left == 0) begin
            b_content b = new();
            b_current = !b_current;
            b_bf16 = data_rng.below(4) == 0;
            b_e5m2 = data_rng.below(2);
            b.fill_random(data_rng, b_bf16, b_e5m2, b_bf16 ? mix(4, 6, 1, 100, 154) : mix(4, 10, 1, 1, b_e5m2 ? 28 : 15));
            b.scales_random(data_rng, 112, 140);
            routing::identity(perm);
            b.add_beats(b_current, perm, beats);
            b_uses_left = data_rng.between(1, 3);
          end
          bf16 = b_bf16;
          a_e5m2 = data_rng.below(2);
          a.fill_random(data_rng, bf16, a_e5m2, bf16 ? mix(4, 6, 1, 100, 154) : mix(4, 10, 1, 1, a_e5m2 ? 28 : 15));
          a.scales_random(data_rng, 112, 140);
          begin
            fill_beat_t a_beats [$];
            a.add_beats(job % 2, a_beats);
            if (data_rng.below(2) == 0) shuffle(data_rng, a_beats);
            foreach (a_beats[i]) beats.push_back(a_beats[i]);
          end
          if (data_rng.below(2) == 0) shuffle(data_rng, beats);
          if (data_rng.below(2) == 0) foreach (beats[i]) beats[i].addr |= 12'(data_rng.next()) & unnamed_bits(beats[i].addr);
          queue_beats(beats);
          b_uses_left--;
          release_b = b_uses_left == 0;
          c = commands::make(job % 2, b_current, 1, release_b, bf16, a_e5m2, b_e5m2, data_rng.below(2), data_rng.below(2),
                      data_rng.below(4), streams[data_rng.below(4)]);
          if (data_rng.below(2) == 0) send(c);
          else cmd_queue.push_back(commands::encode(c) | ({data_rng.next(), data_rng.next()} & RESERVED_BITS));
          if (data_rng.below(8) == 0) begin
            int stall = data_rng.between(50, 400);
            note($sformatf("result port stalled for %0d cycles", stall));
            res_hold_low = 1;
            wait_cycles(stall);
            res_hold_low = 0;
          end
          while (cmd_queue.size() > 2) @(posedge clk);
        end
        drain(40000);
        apb_running = 0;
      end
    join
    check_quiet_status("after the random mix");
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_rng = new(seed);
    port_rng = new(seed * 31 + 7);
    apb_rng = new(seed * 131 + 3);
    cycle_limit = test_name == "workload" ? 40000 : 30000;
    $display("dpa_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Release both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (24) @(posedge clk);
    fork
      begin
        #(0.001 * (1 + data_rng.below(1100)));
        rst_n = 1'b1;
      end
      begin
        repeat (data_rng.below(3)) @(posedge pclk);
        #(0.001 * (1 + data_rng.below(4900)));
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
    note("reset released");

    case (test_name)
      "fp8_e4m3": test_fp8_e4m3();
      "fp8_e5m2_sr": test_fp8_e5m2_sr();
      "bf16": test_bf16();
      "patterns": test_patterns();
      "seeds": test_seeds();
      "columns": test_columns();
      "buffers": test_buffers();
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "workload": test_workload();
      "random": test_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (board.error_count == 0) begin
      note($sformatf("%0d passes checked, %0d result beats", board.passes.size(), res_beats_taken));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", board.error_count, test_name);
    end
    $finish;
  end

endmodule
