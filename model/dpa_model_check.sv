// Reference model self-check

// Every compared value is widened to 128 bits on purpose
/* verilator lint_off WIDTHEXPAND */

module dpa_model_check;
  import dpa_model_pkg::*;

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NAN = 32'h7FC0_0000;
  localparam logic [31:0] POS_INF = 32'h7F80_0000;
  localparam logic [31:0] NEG_INF = 32'hFF80_0000;

  logic [31:0] noise = 32'h2545_F491;

  class result_tally;
    int passed = 0;
    int failed = 0;

    function void check(string name, logic [127:0] got, logic [127:0] expected);
      if (got === expected) begin
        passed++;
      end else begin
        failed++;
        $display("  MISMATCH %s: got %h, expected %h", name, got, expected);
      end
    endfunction

    // Check one FP8 group add
    function void fp8(string name, logic [31:0] expected, logic [63:0] a, logic [63:0] b,
                      logic [7:0] xa = 8'd127, logic [7:0] xb = 8'd127, logic [31:0] acc = 32'h0,
                      bit stochastic = 0, logic [15:0] rnd = 16'h0, bit a_e5m2 = 0, bit b_e5m2 = 0,
                      bit acc_bf16 = 0);
      check(name, group_add(0, a_e5m2, b_e5m2, a, b, xa, xb, acc, acc_bf16, stochastic, rnd), expected);
    endfunction

    // Check one BF16 group add
    function void bf16(string name, logic [31:0] expected, logic [31:0] a, logic [31:0] b,
                       logic [31:0] acc = 32'h0, bit acc_bf16 = 0, bit stochastic = 0,
                       logic [15:0] rnd = 16'h0, logic [7:0] scale = 8'd127);
      check(name, group_add(1, 0, 0, {32'h0, a}, {32'h0, b}, scale, scale, acc, acc_bf16, stochastic, rnd), expected);
    endfunction
  endclass

  result_tally tally = new;

  function automatic logic [31:0] next_noise();
    noise = xorshift32(noise);
    return noise;
  endfunction

  // Shuffle a permutation with the check's own generator
  function automatic void shuffle(ref int values [64]);
    for (int p = 0; p < 64; p++)
      values[p] = p;
    for (int p = 63; p > 0; p--) begin
      int other;
      int held;
      other = int'(next_noise() % 32'(p + 1));
      held = values[p];
      values[p] = values[other];
      values[other] = held;
    end
  endfunction

  function automatic bit same(logic [127:0] left [$], logic [127:0] right [$]);
    if (left.size() != right.size())
      return 0;
    foreach (left[i])
      if (left[i] !== right[i])
        return 0;
    return 1;
  endfunction

  // Straightforward reference for the sum window: a fixed-point vector wide
  // enough for every sum, with weight 2^0 at bit 320
  function automatic logic [31:0] wide_accumulate(logic [31:0] acc, bit acc_bf16, longint group_sum,
                                                  int value_exponent, bit stochastic, logic [15:0] rnd);
    /* verilator no_inline_task */
    int precision = acc_bf16 ? 8 : 24;
    logic [639:0] acc_fix = '0;
    logic [639:0] value_fix = '0;
    logic [639:0] sum;
    logic [639:0] magnitude;
    bit negative;
    int top = -1;
    int exponent;
    int lsb;
    logic [24:0] kept;
    bit round_up;

    // Place both operands
    if (acc[30:23] != 0) begin
      longint mantissa;
      mantissa = (acc_bf16 ? longint'(acc[22:16]) : longint'(acc[22:0])) | (longint'(1) << (precision - 1));
      acc_fix = 640'(mantissa) << (int'(acc[30:23]) - 127 - (precision - 1) + 320);
      if (acc[31])
        acc_fix = -acc_fix;
    end
    if (group_sum > 0)
      value_fix = 640'(group_sum) << (value_exponent + 320);
    if (group_sum < 0)
      value_fix = -(640'(-group_sum) << (value_exponent + 320));
    sum = acc_fix + value_fix;
    negative = sum[639];
    magnitude = negative ? -sum : sum;

    // Find the leading one
    for (int i = 639; i >= 0; i--) begin
      if (magnitude[i]) begin
        top = i;
        break;
      end
    end
    exponent = top - 320;
    if (top < 0 || exponent < -127)
      return 32'h0;

    // Round and apply the range
    lsb = top - (precision - 1);
    kept = 25'(magnitude >> lsb);
    if (stochastic)
      round_up = (17'(magnitude[lsb-16 +: 16]) + 17'(rnd)) >= 17'h10000;
    else
      round_up = magnitude[lsb-1] && (kept[0] || (magnitude << (641 - lsb)) != 0);
    kept += 25'(round_up);
    if (kept[precision]) begin
      kept >>= 1;
      exponent++;
    end
    if (exponent >= 128)
      return {negative, 8'hFF, 23'h0};
    if (exponent < -126)
      return 32'h0;
    if (acc_bf16)
      return {negative, 8'(exponent + 127), kept[6:0], 16'h0};
    return {negative, 8'(exponent + 127), kept[22:0]};
  endfunction

  // Compare the sum window with the reference on one random add. Exponent
  // gaps cluster around the sticky threshold, and every eighth add nearly
  // cancels the accumulator.
  function automatic int compare_random_sum();
    logic [31:0] acc;
    bit acc_bf16;
    longint group_sum;
    int value_exponent;
    bit stochastic;
    logic [15:0] rnd;
    int acc_exponent;
    int gap;
    logic [31:0] fast;
    logic [31:0] wide;

    acc_bf16 = next_noise() % 4 == 0;
    acc = next_noise();
    if (next_noise() % 16 == 0)
      acc[30:23] = 8'h00;
    if (acc[30:23] == 8'hFF)
      acc[30:23] = 8'hFE;
    if (acc_bf16)
      acc[15:0] = 16'h0;
    acc_exponent = int'(acc[30:23]) - 127 - (acc_bf16 ? 7 : 23);

    group_sum = longint'(next_noise() & 32'h7FFF_FFFF) >> (next_noise() % 32);
    if (next_noise() % 2 == 0)
      group_sum = -group_sum;
    case (next_noise() % 4)
      0: gap = int'(next_noise() % 281) - 140;
      1: gap = int'(next_noise() % 41) - 20;
      2: gap = int'(next_noise() % 41) - 20 + (next_noise() % 2 == 0 ? 50 : -50);
      default: gap = int'(next_noise() % 41) - 20 + (next_noise() % 2 == 0 ? 80 : -80);
    endcase
    if (next_noise() % 8 == 0 && acc[30:23] != 0) begin
      int shift;
      shift = int'(next_noise() % 8);
      group_sum = longint'(acc_bf16 ? {1'b1, acc[22:16]} : {1'b1, acc[22:0]}) << shift;
      group_sum += longint'(next_noise() % 5) - 2;
      if (!acc[31])
        group_sum = -group_sum;
      gap = -shift;
    end
    value_exponent = acc_exponent + gap;
    if (value_exponent < -308)
      value_exponent = -308;
    if (value_exponent > 258)
      value_exponent = 258;

    stochastic = next_noise() % 2 == 0;
    rnd = next_noise() % 3 == 0 ? 16'hFFFF : 16'(next_noise());
    fast = accumulate(acc, acc_bf16, group_sum, value_exponent, stochastic, rnd);
    wide = wide_accumulate(acc, acc_bf16, group_sum, value_exponent, stochastic, rnd);
    if (fast !== wide)
      $display("  MISMATCH sum window: acc %h bf16 %0d G %0d e %0d sr %0d r %h: got %h, reference %h",
               acc, acc_bf16, group_sum, value_exponent, stochastic, rnd, fast, wide);
    return fast !== wide;
  endfunction

  function automatic logic [127:0] fold(logic [127:0] hash, logic [127:0] beat);
    return {hash[126:0], hash[127]} ^ beat;
  endfunction

  // Element stores written from the buffer layouts
  logic [63:0] a_words [256];
  logic [511:0] b_words [256];
  logic [7:0] a_scales [4][16];
  logic [7:0] b_scales [32][16];

  function automatic void clear_operands(logic [7:0] a_scale, logic [7:0] b_scale);
    foreach (a_words[i])
      a_words[i] = '0;
    foreach (b_words[i])
      b_words[i] = '0;
    foreach (a_scales[m, j])
      a_scales[m][j] = a_scale;
    foreach (b_scales[n, j])
      b_scales[n][j] = b_scale;
  endfunction

  function automatic void put_a_fp8(int m, int k, logic [7:0] value);
    a_words[4 * (k / 8) + m][8 * (k % 8) +: 8] = value;
  endfunction

  function automatic void put_b_fp8(int k, int n, logic [7:0] value);
    b_words[4 * (k / 8) + n / 8][8 * (8 * (n % 8) + k % 8) +: 8] = value;
  endfunction

  function automatic void put_b_fp8_transposed(int k, int n, logic [7:0] value);
    b_words[4 * (k / 8) + n / 8][8 * (8 * (k % 8) + n % 8) +: 8] = value;
  endfunction

  function automatic void put_a_bf16(int m, int k, logic [15:0] value);
    a_words[4 * (k / 4) + m][16 * (k % 4) +: 16] = value;
  endfunction

  function automatic void put_b_bf16(int k, int n, logic [15:0] value);
    b_words[4 * (k / 4) + n / 8][8 * (8 * (n % 8) + 2 * (k % 4)) +: 16] = value;
  endfunction

  // Send every beat of one A buffer
  function automatic void send_a(dpa_model model, int buffer);
    logic [255:0] data;
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < 4; i++)
        data[64*i +: 64] = a_words[4*b + i];
      model.fill({2'd0, 1'(buffer), 3'd0, 6'(b)}, data);
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 32; i++)
        data[8*i +: 8] = a_scales[2*b + i/16][i % 16];
      model.fill({2'd2, 1'(buffer), 8'd0, 1'(b)}, data);
    end
  endfunction

  // Send every beat of one B buffer
  function automatic void send_b(dpa_model model, int buffer);
    logic [255:0] data;
    for (int b = 0; b < 512; b++)
      model.fill({2'd1, 1'(buffer), 9'(b)}, b_words[b / 2][256 * (b % 2) +: 256]);
    for (int b = 0; b < 16; b++) begin
      for (int n = 0; n < 32; n++)
        data[8*n +: 8] = b_scales[n][b];
      model.fill({2'd3, 1'(buffer), 5'd0, 4'(b)}, data);
    end
  endfunction

  function automatic logic [63:0] command(int a_buf, int b_buf, bit a_release, bit b_release, bit bf16_mode,
                                          bit acc_bf16, bit stochastic, int pattern, int stream);
    logic [63:0] word = '0;
    word[0] = 1'(a_buf);
    word[1] = 1'(b_buf);
    word[2] = a_release;
    word[3] = b_release;
    word[4] = bf16_mode;
    word[7] = acc_bf16;
    word[8] = stochastic;
    word[10:9] = 2'(pattern);
    word[17:11] = 7'(stream);
    return word;
  endfunction

  // Expect one nonzero result in a pass
  function automatic void check_single(string name, logic [127:0] beats [$], int lanes, int row, int column,
                                       logic [31:0] value);
    tally.check({name, " beat count"}, 128'(beats.size()), 128'(8 * lanes));
    for (int n = 0; n < beats.size(); n++)
      tally.check($sformatf("%s column %0d", name, n), beats[n], n == column ? 128'(value) << (32 * row) : '0);
  endfunction

  // Stochastic result of 256 + frac below the last place, frac in 16ths of u
  function automatic logic [31:0] rounded_256(logic [63:0] counter, int column, int add, logic [15:0] frac);
    logic [31:0] state;
    state = lane_seed(counter, column);
    for (int j = 0; j <= add; j++)
      state = xorshift32(state);
    return (17'(state[31:16]) + 17'(frac)) >= 17'h10000 ? 32'h4380_0001 : 32'h4380_0000;
  endfunction

  initial begin
    dpa_model model;
    logic [127:0] beats [$];
    logic [127:0] again [$];
    logic [31:0] stage_bits [11];
    logic [31:0] zero_bits [11];
    int perm [64];
    int target [64];
    int timing_passes;
    int random_sums;
    int mismatches;
    int rounded_up;
    logic [127:0] hash;
    logic [63:0] counter;

    $display("model check: E4M3 and E5M2 decoding");
    tally.fp8("E4M3 1.0", ONE, 64'h38, 64'h38);
    tally.fp8("E4M3 448", 32'h43E0_0000, 64'h7E, 64'h38);
    tally.fp8("E4M3 -1.0", 32'hBF80_0000, 64'hB8, 64'h38);
    tally.fp8("E4M3 smallest subnormal", 32'h3B00_0000, 64'h01, 64'h38);
    tally.fp8("E4M3 largest subnormal", 32'h3C60_0000, 64'h07, 64'h38);
    tally.fp8("E4M3 smallest normal", 32'h3C80_0000, 64'h08, 64'h38);
    tally.fp8("E4M3 sum 1+2+3", 32'h40C0_0000, 64'h44_40_38, 64'h38_38_38);
    tally.fp8("E4M3 NaN", NAN, 64'h7F, 64'h38);
    tally.fp8("E4M3 negative NaN", NAN, 64'hFF, 64'h38);
    tally.fp8("E4M3 NaN times zero", NAN, 64'h7F, 64'h00);
    tally.fp8("E5M2 1.0", ONE, 64'h3C, 64'h38, .a_e5m2(1));
    tally.fp8("E5M2 57344", 32'h4760_0000, 64'h7B, 64'h38, .a_e5m2(1));
    tally.fp8("E5M2 smallest subnormal", 32'h3780_0000, 64'h01, 64'h38, .a_e5m2(1));
    tally.fp8("E5M2 subnormal 3", 32'h3840_0000, 64'h03, 64'h38, .a_e5m2(1));
    tally.fp8("E5M2 times E4M3 subnormals", 32'h3300_0000, 64'h01, 64'h01, .a_e5m2(1));
    tally.fp8("E5M2 times E5M2 subnormals", 32'h2F80_0000, 64'h01, 64'h01, .a_e5m2(1), .b_e5m2(1));
    tally.fp8("E5M2 in B", ONE, 64'h38, 64'h3C, .b_e5m2(1));
    tally.fp8("E5M2 NaN", NAN, 64'h7D, 64'h38, .a_e5m2(1));

    $display("model check: group sum and window");
    tally.fp8("eight 448 x 448", 32'h49C4_0000, {8{8'h7E}}, {8{8'h7E}});
    tally.fp8("eight 240 x 240", 32'h48E1_0000, {8{8'h77}}, {8{8'h77}});
    tally.fp8("eight -240 x 240", 32'hC8E1_0000, {8{8'hF7}}, {8{8'h77}});
    tally.fp8("truncation below the window", 32'h3A60_0000, 64'h0F_E8_68, 64'h0F_50_50);
    tally.fp8("truncation of a negative product", 32'hBA60_0000, 64'h8F_E8_68, 64'h0F_50_50);
    tally.fp8("product 28 places down", 32'h0, 64'h01_FE_7E, 64'h01_7E_7E);
    tally.fp8("zero group keeps acc", 32'h4049_0FDB, 64'h0, 64'h0, .acc(32'h4049_0FDB));
    tally.fp8("scales as exponent offset", 32'h4180_0000, 64'h40, 64'h38, .xa(8'd128), .xb(8'd129));

    $display("model check: round to nearest even");
    tally.fp8("tie to even, down", ONE, 64'h38, 64'h38, .xa(8'd103), .acc(ONE));
    tally.fp8("tie to even, up", 32'h3F80_0002, 64'h38, 64'h38, .xa(8'd103), .acc(32'h3F80_0001));
    tally.fp8("negative tie to even", 32'hBF80_0002, 64'hB8, 64'h38, .xa(8'd103), .acc(32'hBF80_0001));
    tally.fp8("above the tie", 32'h3F80_0001, 64'h44, 64'h38, .xa(8'd102), .acc(ONE));
    tally.fp8("tie plus sticky", 32'h3F80_0001, 64'h01_38, 64'h01_38, .xa(8'd103), .acc(ONE));
    tally.fp8("cancellation to zero", 32'h0, 64'hB8, 64'h38, .acc(ONE));
    tally.fp8("negative zero acc", 32'h0, 64'h0, 64'h0, .acc(32'h8000_0000));
    tally.fp8("subnormal acc flushed", ONE, 64'h38, 64'h38, .acc(32'h0000_0001));
    tally.fp8("subnormal acc alone", 32'h0, 64'h0, 64'h0, .acc(32'h0040_0000));

    $display("model check: stochastic rounding");
    tally.fp8("half place, r = 0", ONE, 64'h38, 64'h38, .xa(8'd103), .acc(ONE), .stochastic(1), .rnd(16'h0000));
    tally.fp8("half place, r = FFFF", 32'h3F80_0001, 64'h38, 64'h38, .xa(8'd103), .acc(ONE), .stochastic(1), .rnd(16'hFFFF));
    tally.fp8("half place, r = 7FFF", ONE, 64'h38, 64'h38, .xa(8'd103), .acc(ONE), .stochastic(1), .rnd(16'h7FFF));
    tally.fp8("half place, r = 8000", 32'h3F80_0001, 64'h38, 64'h38, .xa(8'd103), .acc(ONE), .stochastic(1), .rnd(16'h8000));
    tally.fp8("negative, r = FFFF", 32'hBF80_0001, 64'hB8, 64'h38, .xa(8'd103), .acc(32'hBF80_0000), .stochastic(1),
        .rnd(16'hFFFF));
    tally.fp8("17 places below, r = FFFF", ONE, 64'h38, 64'h38, .xa(8'd87), .acc(ONE), .stochastic(1), .rnd(16'hFFFF));
    tally.fp8("16 places below, r = FFFF", 32'h3F80_0001, 64'h38, 64'h38, .xa(8'd88), .acc(ONE), .stochastic(1),
        .rnd(16'hFFFF));
    tally.fp8("16 places below, r = FFFE", ONE, 64'h38, 64'h38, .xa(8'd88), .acc(ONE), .stochastic(1), .rnd(16'hFFFE));
    tally.fp8("1 - 2^-100, r = 0", 32'h3F7F_FFFF, 64'hB8, 64'h38, .xa(8'd77), .xb(8'd77), .acc(ONE), .stochastic(1),
        .rnd(16'h0000));
    tally.fp8("1 - 2^-100, r = 1", ONE, 64'hB8, 64'h38, .xa(8'd77), .xb(8'd77), .acc(ONE), .stochastic(1), .rnd(16'h0001));
    tally.fp8("1 - 2^-100, r = FFFF", ONE, 64'hB8, 64'h38, .xa(8'd77), .xb(8'd77), .acc(ONE), .stochastic(1),
        .rnd(16'hFFFF));
    tally.fp8("1 - 2^-100, nearest", ONE, 64'hB8, 64'h38, .xa(8'd77), .xb(8'd77), .acc(ONE));

    $display("model check: overflow and flush");
    tally.fp8("2^254 overflows", POS_INF, 64'h38, 64'h38, .xa(8'd254), .xb(8'd254));
    tally.fp8("-2^254 overflows", NEG_INF, 64'hB8, 64'h38, .xa(8'd254), .xb(8'd254));
    tally.fp8("largest plus half place", POS_INF, 64'h38, 64'h38, .xa(8'd179), .xb(8'd178), .acc(32'h7F7F_FFFF));
    tally.fp8("largest plus quarter place", 32'h7F7F_FFFF, 64'h38, 64'h38, .xa(8'd178), .xb(8'd178), .acc(32'h7F7F_FFFF));
    tally.fp8("largest plus half place, r = 0", 32'h7F7F_FFFF, 64'h38, 64'h38, .xa(8'd179), .xb(8'd178),
        .acc(32'h7F7F_FFFF), .stochastic(1), .rnd(16'h0000));
    tally.fp8("largest plus half place, r = FFFF", POS_INF, 64'h38, 64'h38, .xa(8'd179), .xb(8'd178),
        .acc(32'h7F7F_FFFF), .stochastic(1), .rnd(16'hFFFF));
    tally.fp8("2^-127 flushes", 32'h0, 64'h38, 64'h38, .xa(8'd0), .xb(8'd127));
    tally.fp8("-2^-130 flushes to +0", 32'h0, 64'hB8, 64'h38, .xa(8'd0), .xb(8'd124));
    tally.fp8("rounds up to 2^-126", 32'h0080_0000, 64'hB8, 64'h38, .xa(8'd0), .xb(8'd102), .acc(32'h0080_0000));
    tally.fp8("truncates below 2^-126, r = 3FFF", 32'h0, 64'hB8, 64'h38, .xa(8'd0), .xb(8'd102), .acc(32'h0080_0000),
        .stochastic(1), .rnd(16'h3FFF));
    tally.fp8("rounds up to 2^-126, r = 4000", 32'h0080_0000, 64'hB8, 64'h38, .xa(8'd0), .xb(8'd102),
        .acc(32'h0080_0000), .stochastic(1), .rnd(16'h4000));

    $display("model check: special values");
    tally.fp8("NaN scale A", NAN, 64'h0, 64'h0, .xa(8'hFF));
    tally.fp8("NaN scale B", NAN, 64'h38, 64'h38, .xb(8'hFF));
    tally.fp8("NaN scale before infinity", NAN, 64'h7C, 64'h38, .xa(8'hFF), .a_e5m2(1));
    tally.fp8("infinity", POS_INF, 64'h7C, 64'h38, .a_e5m2(1));
    tally.fp8("negative infinity", NEG_INF, 64'hFC, 64'h38, .a_e5m2(1));
    tally.fp8("infinity times infinity", NEG_INF, 64'hFC, 64'h7C, .a_e5m2(1), .b_e5m2(1));
    tally.fp8("infinity times zero", NAN, 64'h7C, 64'h00, .a_e5m2(1));
    tally.fp8("infinities of both signs", NAN, 64'hFC_7C, 64'h38_38, .a_e5m2(1));
    tally.fp8("acc +inf plus group -inf", NAN, 64'hFC, 64'h38, .acc(POS_INF), .a_e5m2(1));
    tally.fp8("acc -inf plus group -inf", NEG_INF, 64'hFC, 64'h38, .acc(NEG_INF), .a_e5m2(1));
    tally.fp8("acc +inf plus finite", POS_INF, 64'hB8, 64'h38, .acc(POS_INF));
    tally.fp8("acc -inf plus 2^254", NEG_INF, 64'h38, 64'h38, .xa(8'd254), .xb(8'd254), .acc(NEG_INF));
    tally.fp8("acc NaN", NAN, 64'h38, 64'h38, .acc(32'h7F80_0001));
    tally.fp8("acc negative NaN", NAN, 64'h0, 64'h0, .acc(32'hFFC0_0000));

    $display("model check: BF16 operands");
    tally.bf16("1.5 x 3 - 1", 32'h4060_0000, 32'hBF80_3FC0, 32'h3F80_4040);
    tally.bf16("subnormal flushed", 32'h0, 32'h0040, 32'h7F00);
    tally.bf16("infinity times flushed subnormal", NAN, 32'h7F80, 32'h0001);
    tally.bf16("NaN element", NAN, 32'h7FC1, 32'h3F80);
    tally.bf16("scales unused", 32'h3F80_0000, 32'h3F80, 32'h3F80, .scale(8'hFF));
    tally.bf16("truncation in the window", ONE, 32'h3381_3F80, 32'h3F80_3F80);
    tally.bf16("both operands BF16", 32'h3FAB_0000, 32'h3FAB, 32'h3F80, .acc_bf16(1));

    $display("model check: BF16 accumulator");
    tally.fp8("tie to even, down", ONE, 64'h38, 64'h38, .xa(8'd119), .acc(ONE), .acc_bf16(1));
    tally.fp8("tie to even, up", 32'h3F82_0000, 64'h38, 64'h38, .xa(8'd119), .acc(32'h3F81_0000), .acc_bf16(1));
    tally.fp8("three quarters up", 32'h3F81_0000, 64'h44, 64'h38, .xa(8'd118), .acc(ONE), .acc_bf16(1));
    tally.fp8("half place, r = 7FFF", ONE, 64'h38, 64'h38, .xa(8'd119), .acc(ONE), .acc_bf16(1), .stochastic(1),
        .rnd(16'h7FFF));
    tally.fp8("half place, r = 8000", 32'h3F81_0000, 64'h38, 64'h38, .xa(8'd119), .acc(ONE), .acc_bf16(1),
        .stochastic(1), .rnd(16'h8000));
    tally.fp8("largest plus half place", POS_INF, 64'h38, 64'h38, .xa(8'd190), .xb(8'd183), .acc(32'h7F7F_0000),
        .acc_bf16(1));
    tally.fp8("2^-127 flushes", 32'h0, 64'h38, 64'h38, .xa(8'd0), .xb(8'd127), .acc_bf16(1));
    tally.fp8("NaN", NAN, 64'h7F, 64'h38, .acc_bf16(1));

    $display("model check: sum window against the wide reference");
    if (!$value$plusargs("random_sums=%d", random_sums))
      random_sums = 100000;
    mismatches = 0;
    for (int trial = 0; trial < random_sums && mismatches < 10; trial++)
      mismatches += compare_random_sum();
    tally.check($sformatf("%0d random sums", random_sums), mismatches, 0);

    $display("model check: generator and seeds");
    tally.check("xorshift32 from 1", xorshift32(32'h1), 32'h0004_2021);
    tally.check("xorshift32 second step", xorshift32(32'h0004_2021), 32'h0408_0601);
    tally.check("xorshift32 third step", xorshift32(32'h0408_0601), 32'h9DCC_A8C5);
    tally.check("seed of counter 0, column 0", lane_seed(64'h0, 0), 32'h9E37_79B9);
    tally.check("seed that would be zero", lane_seed(64'h9E37_79B9, 0), 32'h0000_0001);
    tally.check("seed folds the high word", lane_seed(64'h1234_5678_0000_0000, 1), 32'h2E5A_A50A);
    tally.check("seed of column 31", lane_seed(64'h0, 31), 32'hC6EF_3720);

    $display("model check: Benes network");
    foreach (zero_bits[s])
      zero_bits[s] = '0;
    benes_perm(zero_bits, perm);
    for (int p = 0; p < 64; p++)
      tally.check($sformatf("identity output %0d", p), perm[p], p);
    stage_bits = zero_bits;
    stage_bits[0] = 32'h1;
    benes_perm(stage_bits, perm);
    tally.check("first stage switch 0", {perm[0], perm[1], perm[2]}, {32'd1, 32'd0, 32'd2});
    stage_bits = zero_bits;
    stage_bits[10] = 32'h8000_0000;
    benes_perm(stage_bits, perm);
    tally.check("last stage switch 31", {perm[61], perm[62], perm[63]}, {32'd61, 32'd63, 32'd62});
    stage_bits = zero_bits;
    stage_bits[5] = 32'h1;
    benes_perm(stage_bits, perm);
    tally.check("middle stage switch 0", {perm[0], perm[1], perm[32]}, {32'd32, 32'd1, 32'd0});
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < 8; k++)
        target[8*t + k] = 8*k + t;
    benes_route(target, stage_bits);
    benes_perm(stage_bits, perm);
    for (int p = 0; p < 64; p++)
      tally.check($sformatf("transpose output %0d", p), perm[p], target[p]);
    for (int trial = 0; trial < 200; trial++) begin
      shuffle(target);
      mismatches = 0;
      benes_route(target, stage_bits);
      benes_perm(stage_bits, perm);
      for (int p = 0; p < 64; p++)
        if (perm[p] != target[p])
          mismatches++;
      tally.check($sformatf("random permutation %0d", trial), mismatches, 0);
    end

    $display("model check: buffers and fill rule");
    model = new(4);
    clear_operands(8'd127, 8'd127);
    put_a_fp8(2, 77, 8'h38);
    a_scales[2][2] = 8'd128;
    send_a(model, 0);
    tally.check("A0 full after 66 beats", model.buffer_full(0), 1);
    tally.check("A1 still empty", model.buffer_full(1), 0);
    model.reset_clk();
    tally.check("A0 empty after reset", model.buffer_full(0), 0);
    for (int b = 0; b < 65; b++)
      model.fill({2'd0, 1'b0, 3'd0, 6'(b)}, '0);
    tally.check("A0 not full after 65 beats", model.buffer_full(0), 0);
    model.reset_clk();
    send_a(model, 0);
    clear_operands(8'd127, 8'd127);
    put_b_fp8(77, 13, 8'h40);
    b_scales[13][2] = 8'd129;
    send_b(model, 0);
    tally.check("B0 full after 528 beats", model.buffer_full(2), 1);

    $display("model check: FP8 pass with the identity pattern");
    model.set_counter(5, 64'd41);
    model.run_pass(command(0, 0, 0, 1, 0, 0, 0, 0, 5), beats);
    check_single("FP8 identity", beats, 4, 2, 13, 32'h4180_0000);
    tally.check("counter advanced", model.get_counter(5), 64'd42);
    tally.check("B0 released", model.buffer_full(2), 0);
    tally.check("A0 kept", model.buffer_full(0), 1);

    $display("model check: FP8 pass with the transpose pattern");
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < 8; k++)
        target[8*t + k] = 8*k + t;
    benes_route(target, stage_bits);
    for (int s = 0; s < 11; s++)
      model.set_pattern_word(2, s, stage_bits[s]);
    tally.check("pattern word readback", model.get_pattern_word(2, 3), stage_bits[3]);
    clear_operands(8'd127, 8'd127);
    put_b_fp8_transposed(77, 11, 8'h40);
    b_scales[11][2] = 8'd129;
    send_b(model, 1);
    model.run_pass(command(0, 1, 0, 0, 0, 0, 0, 2, 5), beats);
    check_single("FP8 transpose", beats, 4, 2, 11, 32'h4180_0000);

    // Hold the new B0 content behind B1, which is still full
    $display("model check: beats waiting on a full buffer");
    clear_operands(8'hFF, 8'hFF);
    put_b_bf16(99, 22, 16'hC040);
    model.fill({2'd1, 1'b1, 9'd0}, '1);
    send_b(model, 0);
    tally.check("B0 waits behind B1", model.buffer_full(2), 0);
    model.run_pass(command(0, 1, 0, 1, 0, 0, 0, 2, 5), beats);
    check_single("waiting beat leaves the pass alone", beats, 4, 2, 11, 32'h4180_0000);
    tally.check("B0 written after the release", model.buffer_full(2), 1);
    tally.check("B1 holds one beat", model.beats_taken[3], 1);

    $display("model check: BF16 pass");
    clear_operands(8'hFF, 8'hFF);
    put_a_bf16(1, 99, 16'h3FC0);
    send_a(model, 1);
    model.run_pass(command(1, 0, 0, 0, 1, 0, 0, 0, 9), beats);
    check_single("BF16 FP32", beats, 4, 1, 22, 32'hC090_0000);
    model.run_pass(command(1, 0, 1, 0, 1, 1, 1, 0, 9), beats);
    check_single("BF16 BF16", beats, 4, 1, 22, 32'hC090_0000);
    tally.check("A1 released", model.buffer_full(1), 0);
    tally.check("counter 9 advanced twice", model.get_counter(9), 64'd2);

    $display("model check: FP8 stochastic pass, add 22");
    model.reset_clk();
    clear_operands(8'd127, 8'd127);
    put_a_fp8(2, 40, 8'h58);
    put_a_fp8(2, 41, 8'h01);
    for (int n = 0; n < 32; n++) begin
      put_b_fp8(40, n, 8'h58);
      put_b_fp8(41, n, 8'h01);
    end
    send_a(model, 0);
    send_b(model, 0);
    counter = 64'h0123_4567_89AB_CDEF;
    model.set_counter(127, counter);
    model.run_pass(command(0, 0, 0, 0, 0, 0, 1, 0, 127), beats);
    rounded_up = 0;
    for (int n = 0; n < 32; n++) begin
      logic [31:0] expected;
      expected = rounded_256(counter, n, 22, 16'h2000);
      rounded_up += int'(expected[0]);
      tally.check($sformatf("FP8 stochastic column %0d", n), beats[n], {32'h0, expected, 64'h0});
    end
    tally.check("both roundings occur", rounded_up > 0 && rounded_up < 32, 1);
    model.set_counter(127, counter);
    model.run_pass(command(0, 0, 0, 0, 0, 0, 1, 0, 127), again);
    tally.check("rerun from the same counter", same(again, beats), 1);
    model.run_pass(command(0, 0, 0, 0, 0, 0, 1, 0, 127), again);
    tally.check("next counter differs", same(again, beats), 0);
    model.run_pass(command(0, 0, 0, 0, 0, 0, 0, 0, 127), again);
    for (int n = 0; n < 32; n++)
      tally.check($sformatf("FP8 nearest column %0d", n), again[n], {32'h0, 32'h4380_0000, 64'h0});

    $display("model check: BF16 stochastic pass, add 311");
    model.reset_clk();
    clear_operands(8'd127, 8'd127);
    put_a_bf16(3, 154, 16'h4380);
    put_a_bf16(3, 155, 16'h3F80);
    for (int n = 0; n < 32; n++) begin
      put_b_bf16(154, n, 16'h3F80);
      put_b_bf16(155, n, 16'h3700);
    end
    send_a(model, 1);
    send_b(model, 1);
    counter = 64'hFFFF_FFFF_FFFF_FFFF;
    model.set_counter(0, counter);
    model.run_pass(command(1, 1, 0, 0, 1, 0, 1, 0, 0), beats);
    rounded_up = 0;
    for (int n = 0; n < 32; n++) begin
      logic [31:0] expected;
      expected = rounded_256(counter, n, 311, 16'h4000);
      rounded_up += int'(expected[0]);
      tally.check($sformatf("BF16 stochastic column %0d", n), beats[n], {expected, 96'h0});
    end
    tally.check("both roundings occur", rounded_up > 0 && rounded_up < 32, 1);
    tally.check("counter wraps", model.get_counter(0), 64'h0);

    $display("model check: three lanes");
    model = new(3);
    clear_operands(8'd127, 8'd127);
    put_a_fp8(0, 0, 8'h38);
    put_b_fp8(0, 23, 8'h38);
    put_b_fp8(0, 31, 8'h38);
    send_a(model, 0);
    send_b(model, 0);
    model.run_pass(command(0, 0, 0, 0, 0, 0, 0, 0, 1), beats);
    check_single("three lanes", beats, 3, 0, 23, ONE);

    // Run random passes for timing and for comparing simulators
    if (!$value$plusargs("timing_passes=%d", timing_passes))
      timing_passes = 2;
    $display("model check: %0d random passes of each kind", timing_passes);
    model = new(4);
    shuffle(target);
    benes_route(target, stage_bits);
    for (int s = 0; s < 11; s++)
      model.set_pattern_word(1, s, stage_bits[s]);
    hash = '0;
    for (int pass = 0; pass < timing_passes; pass++) begin
      for (int i = 0; i < 256; i++) begin
        for (int h = 0; h < 16; h++) begin
          logic [31:0] bits;
          // Clear one exponent bit of every FP8 and BF16 element, so that
          // none is NaN or infinite and the sums stay mostly finite
          bits = next_noise() & 32'hB7F7_B7F7;
          if (h < 2)
            a_words[i][32*h +: 32] = bits;
          b_words[i][32*h +: 32] = bits;
        end
      end
      foreach (a_scales[m, j])
        a_scales[m][j] = 8'(120 + next_noise() % 16);
      foreach (b_scales[n, j])
        b_scales[n][j] = 8'(120 + next_noise() % 16);
      send_a(model, 0);
      send_b(model, 0);
      model.run_pass(command(0, 0, 0, 0, 0, 0, 1, 1, 3), beats);
      foreach (beats[n])
        hash = fold(hash, beats[n]);
      model.run_pass(command(0, 0, 1, 1, 1, pass % 2 == 1, 1, 1, 3), beats);
      foreach (beats[n])
        hash = fold(hash, beats[n]);
    end
    $display("model check: random pass hash %h", hash);

    $display("%s: %0d passed, %0d failed", tally.failed == 0 ? "PASS" : "FAIL", tally.passed, tally.failed);
    if (tally.failed != 0)
      $fatal(1, "model check failed");
    $finish;
  end
endmodule
