// ALMADA-DPA reference model

package dpa_model_pkg;

  // The sum of accumulator and group value is formed in a 128-bit window
  // whose bit SUM_TOP holds the larger operand's leading one. Each operand
  // has at most 31 significant bits. An operand whose leading one lies more
  // than STICKY_GAP places lower is replaced by one unit at bit 0. Rounding
  // reads nothing more than 40 places below the larger leading one, and
  // there both sums agree, so the far operand only decides the sticky bit.
  localparam int SUM_TOP = 120;
  localparam int STICKY_GAP = 50;

  localparam int WINDOW = 28;
  localparam logic [31:0] NAN_CODE = 32'h7FC0_0000;
  localparam logic [31:0] GOLDEN = 32'h9E37_79B9;

  localparam int A_BEATS = 66;
  localparam int B_BEATS = 528;

  // Decode one FP8 element
  function automatic void decode_fp8(input logic [7:0] code, input bit e5m2,
                                     output bit sign, output int significand, output int exponent,
                                     output bit nan, output bit inf);
    sign = code[7];
    nan = 0;
    inf = 0;
    if (e5m2) begin
      if (code[6:2] == 0) begin
        significand = 2 * int'(code[1:0]);
        exponent = -17;
      end else begin
        significand = 2 * (4 + int'(code[1:0]));
        exponent = int'(code[6:2]) - 18;
      end
      if (code[6:2] == 5'd31) begin
        nan = code[1:0] != 0;
        inf = code[1:0] == 0;
        significand = 0;
      end
    end else begin
      if (code[6:3] == 0) begin
        significand = int'(code[2:0]);
        exponent = -9;
      end else begin
        significand = 8 + int'(code[2:0]);
        exponent = int'(code[6:3]) - 10;
      end
      if (code[6:0] == 7'h7F) begin
        nan = 1;
        significand = 0;
      end
    end
  endfunction

  // Decode one BF16 element, flushing subnormals
  function automatic void decode_bf16(input logic [15:0] code,
                                      output bit sign, output int significand, output int exponent,
                                      output bit nan, output bit inf);
    sign = code[15];
    nan = code[14:7] == 8'hFF && code[6:0] != 0;
    inf = code[14:7] == 8'hFF && code[6:0] == 0;
    exponent = int'(code[14:7]) - 134;
    significand = (code[14:7] == 0 || code[14:7] == 8'hFF) ? 0 : 128 + int'(code[6:0]);
  endfunction

  function automatic logic [31:0] infinity(bit sign);
    return {sign, 8'hFF, 23'h0};
  endfunction

  // Index of the highest set bit, or -1 for zero
  function automatic int leading_one(logic [127:0] value);
    for (int word = 3; word >= 0; word--) begin
      logic [31:0] chunk;
      chunk = value[32*word +: 32];
      if (chunk != 0) begin
        for (int position = 31; position >= 0; position--)
          if (chunk[position])
            return 32 * word + position;
      end
    end
    return -1;
  endfunction

  // Place one operand in the sum window as a two's complement value
  function automatic logic [127:0] place(longint magnitude, int exponent, bit negative, int window_lsb);
    logic [127:0] placed;
    if (magnitude == 0)
      return '0;
    if (exponent + leading_one(128'(magnitude)) < window_lsb + SUM_TOP - STICKY_GAP)
      placed = 128'h1;
    else
      placed = 128'(magnitude) << (exponent - window_lsb);
    return negative ? -placed : placed;
  endfunction

  // Add G x 2^e to a finite accumulator and round the exact sum
  function automatic logic [31:0] accumulate(logic [31:0] acc, bit acc_bf16, longint group_sum, int value_exponent,
                                             bit stochastic, logic [15:0] rnd);
    int precision = acc_bf16 ? 8 : 24;
    longint acc_mantissa = 0;
    int acc_exponent = int'(acc[30:23]) - 127 - (precision - 1);
    longint value_mantissa = group_sum < 0 ? -group_sum : group_sum;
    int top = -10000;
    int window_lsb;
    logic [127:0] sum;
    logic [127:0] magnitude;
    bit negative;
    int exponent;
    int lsb;
    logic [24:0] kept;
    bit round_up;

    // Decode the accumulator, flushing subnormals
    if (acc[30:23] != 0) begin
      acc_mantissa = acc_bf16 ? longint'(acc[22:16]) : longint'(acc[22:0]);
      acc_mantissa |= longint'(1) << (precision - 1);
      top = acc_exponent + precision - 1;
    end
    if (value_mantissa != 0 && value_exponent + leading_one(128'(value_mantissa)) > top)
      top = value_exponent + leading_one(128'(value_mantissa));
    if (acc_mantissa == 0 && value_mantissa == 0)
      return 32'h0;

    // Form the sum in the window
    window_lsb = top - SUM_TOP;
    sum = place(acc_mantissa, acc_exponent, acc[31], window_lsb)
        + place(value_mantissa, value_exponent, group_sum < 0, window_lsb);
    negative = sum[127];
    magnitude = negative ? -sum : sum;

    // Return +0 for a zero sum or one that stays below 2^-126 after rounding
    if (magnitude == 0)
      return 32'h0;
    lsb = leading_one(magnitude) - (precision - 1);
    exponent = lsb + window_lsb + precision - 1;
    if (exponent < -127)
      return 32'h0;

    // Round to the accumulator's precision
    kept = 25'(magnitude >> lsb);
    if (stochastic)
      round_up = (17'(magnitude[lsb-16 +: 16]) + 17'(rnd)) >= 17'h10000;
    else
      round_up = magnitude[lsb-1] && (kept[0] || (magnitude << (129 - lsb)) != 0);
    kept += 25'(round_up);
    if (kept[precision]) begin
      kept >>= 1;
      exponent++;
    end

    // Apply the exponent range
    if (exponent >= 128)
      return infinity(negative);
    if (exponent < -126)
      return 32'h0;
    if (acc_bf16)
      return {negative, 8'(exponent + 127), kept[6:0], 16'h0};
    return {negative, 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [31:0] group_add(bit bf16, bit a_e5m2, bit b_e5m2, logic [63:0] a, logic [63:0] b,
                                            logic [7:0] xa, logic [7:0] xb, logic [31:0] acc, bit acc_bf16,
                                            bit stochastic, logic [15:0] rnd);
    /* verilator no_inline_task */
    int count = bf16 ? 2 : 8;
    int head = bf16 ? WINDOW - 16 : WINDOW - 8;
    bit nan = 0;
    bit pos_inf = 0;
    bit neg_inf = 0;
    bit any = 0;
    int w_max = 0;
    bit product_sign [8];
    int product_significand [8];
    int product_exponent [8];
    longint group_sum = 0;
    int value_exponent;
    bit acc_nan;
    bit acc_inf;

    // Form the products
    for (int i = 0; i < count; i++) begin
      bit sign_a, sign_b, nan_a, nan_b, inf_a, inf_b;
      int sig_a, sig_b, exp_a, exp_b;
      if (bf16) begin
        decode_bf16(a[16*i +: 16], sign_a, sig_a, exp_a, nan_a, inf_a);
        decode_bf16(b[16*i +: 16], sign_b, sig_b, exp_b, nan_b, inf_b);
      end else begin
        decode_fp8(a[8*i +: 8], a_e5m2, sign_a, sig_a, exp_a, nan_a, inf_a);
        decode_fp8(b[8*i +: 8], b_e5m2, sign_b, sig_b, exp_b, nan_b, inf_b);
      end
      product_sign[i] = sign_a ^ sign_b;
      product_significand[i] = sig_a * sig_b;
      product_exponent[i] = exp_a + exp_b;
      if (nan_a || nan_b)
        nan = 1;
      else if (inf_a || inf_b) begin
        if ((inf_a && !inf_b && sig_b == 0) || (inf_b && !inf_a && sig_a == 0))
          nan = 1;
        else if (product_sign[i])
          neg_inf = 1;
        else
          pos_inf = 1;
      end
      if (product_significand[i] > 0 && (!any || product_exponent[i] > w_max)) begin
        w_max = product_exponent[i];
        any = 1;
      end
    end

    // Apply the group's special values
    if (!bf16 && (xa == 8'hFF || xb == 8'hFF))
      nan = 1;
    if (pos_inf && neg_inf)
      nan = 1;

    // Resolve specials in the add
    acc_nan = acc[30:23] == 8'hFF && (acc_bf16 ? acc[22:16] != 0 : acc[22:0] != 0);
    acc_inf = acc[30:23] == 8'hFF && !acc_nan;
    if (nan || acc_nan || (acc_inf && (pos_inf || neg_inf) && acc[31] != neg_inf))
      return NAN_CODE;
    if (acc_inf)
      return infinity(acc[31]);
    if (pos_inf || neg_inf)
      return infinity(neg_inf);

    // Align and sum the products in the window
    for (int i = 0; i < count; i++) begin
      int shift;
      longint aligned;
      shift = w_max - product_exponent[i];
      if (product_significand[i] == 0 || shift >= WINDOW)
        continue;
      aligned = (longint'(product_significand[i]) << head) >> shift;
      group_sum += product_sign[i] ? -aligned : aligned;
    end
    value_exponent = w_max - head;
    if (!bf16)
      value_exponent += int'(xa) + int'(xb) - 254;

    return accumulate(acc, acc_bf16, group_sum, value_exponent, stochastic, rnd);
  endfunction

  function automatic logic [31:0] xorshift32(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] lane_seed(logic [63:0] counter, int column);
    logic [31:0] seed = counter[31:0] ^ counter[63:32] ^ (32'(column + 1) * GOLDEN);
    return seed == 0 ? 32'h1 : seed;
  endfunction

  // Trace the bytes through the 11 stages
  function automatic void benes_perm(input logic [31:0] stage_bits [11], output int perm [64]);
    /* verilator no_inline_task */
    int position [64];
    int next [64];
    for (int x = 0; x < 64; x++)
      position[x] = x;
    for (int stage = 0; stage < 11; stage++) begin
      for (int i = 0; i < 32; i++) begin
        if (stage_bits[stage][i]) begin
          int held;
          held = position[2*i];
          position[2*i] = position[2*i+1];
          position[2*i+1] = held;
        end
      end
      if (stage == 10)
        break;
      for (int x = 0; x < 64; x++) begin
        int block;
        int local_index;
        int target;
        block = stage <= 4 ? 64 >> stage : 4 << (stage - 5);
        local_index = x % block;
        if (stage <= 4)
          target = local_index % 2 == 0 ? local_index / 2 : block / 2 + (local_index - 1) / 2;
        else
          target = local_index < block / 2 ? 2 * local_index : 2 * (local_index - block / 2) + 1;
        next[x - local_index + target] = position[x];
      end
      position = next;
    end
    perm = position;
  endfunction

  // Each level splits every subnetwork into an upper half (even outputs of
  // its input switches) and a lower half. route[base + x] is the local output
  // that local input x of the subnetwork at base must reach.
  function automatic void benes_route(input int perm [64], output logic [31:0] stage_bits [11]);
    /* verilator no_inline_task */
    int route [64];
    int next [64];
    int source [64];
    int side [64];
    for (int stage = 0; stage < 11; stage++)
      stage_bits[stage] = '0;
    for (int p = 0; p < 64; p++)
      route[perm[p]] = p;

    for (int level = 0; level < 5; level++) begin
      int size;
      int half;
      size = 64 >> level;
      half = size / 2;
      for (int base = 0; base < 64; base += size) begin
        for (int x = 0; x < size; x++) begin
          source[route[base + x]] = x;
          side[x] = -1;
        end

        // Close each loop of constraints, starting in the upper half
        for (int i = 0; i < half; i++) begin
          int x;
          x = 2 * i;
          while (side[x] < 0) begin
            side[x] = 0;
            side[x ^ 1] = 1;
            x = source[route[base + (x ^ 1)] ^ 1];
          end
        end

        // Set the switches and pass the halves down
        for (int i = 0; i < half; i++) begin
          int upper;
          upper = side[2*i] == 0 ? 2 * i : 2 * i + 1;
          stage_bits[level][base / 2 + i] = side[2*i] == 1;
          stage_bits[10 - level][base / 2 + i] = side[source[2*i]] == 1;
          next[base + i] = route[base + upper] / 2;
          next[base + half + i] = route[base + (upper ^ 1)] / 2;
        end
      end
      route = next;
    end

    for (int base = 0; base < 64; base += 2)
      stage_bits[5][base / 2] = route[base] == 1;
  endfunction

  class dpa_model;
    int lanes;
    logic [63:0] a_word [2][256];
    logic [511:0] b_word [2][256];
    logic [7:0] a_scale [2][4][16];
    logic [7:0] b_scale [2][32][16];
    int beats_taken [4];
    logic [31:0] pattern [4][11];
    logic [63:0] counter [128];
    logic [11:0] waiting_addr [$];
    logic [255:0] waiting_data [$];
    logic [511:0] routed [256];

    // Clear the memories so that both simulators start from the same state.
    // The hardware's SRAMs power up unknown.
    function new(int lanes = 4);
      if (lanes < 3 || lanes > 4)
        $error("dpa_model: LANES must be 3 or 4, got %0d", lanes);
      this.lanes = lanes;
      foreach (a_word[i, j])
        a_word[i][j] = '0;
      foreach (b_word[i, j])
        b_word[i][j] = '0;
      foreach (a_scale[i, j, k])
        a_scale[i][j][k] = '0;
      foreach (b_scale[i, j, k])
        b_scale[i][j][k] = '0;
      foreach (counter[i])
        counter[i] = '0;
      reset_clk();
    endfunction

    // Beats waiting in the port are dropped with the port's registers
    function void reset_clk();
      foreach (beats_taken[i])
        beats_taken[i] = 0;
      foreach (pattern[i, j])
        pattern[i][j] = '0;
      waiting_addr.delete();
      waiting_data.delete();
    endfunction

    function int buffer_of(logic [11:0] addr);
      return (addr[10] ? 2 : 0) + int'(addr[9]);
    endfunction

    function bit buffer_full(int which);
      return beats_taken[which] >= (which < 2 ? A_BEATS : B_BEATS);
    endfunction

    // Write one beat into its buffer
    function void write_beat(logic [11:0] addr, logic [255:0] data);
      int buffer = int'(addr[9]);
      case (addr[11:10])
        2'd0:
          for (int i = 0; i < 4; i++)
            a_word[buffer][4 * int'(addr[5:0]) + i] = data[64*i +: 64];
        2'd1:
          b_word[buffer][int'(addr[8:1])][256*int'(addr[0]) +: 256] = data;
        2'd2:
          for (int i = 0; i < 32; i++)
            a_scale[buffer][2 * int'(addr[0]) + i / 16][i % 16] = data[8*i +: 8];
        default:
          for (int n = 0; n < 8 * lanes; n++)
            b_scale[buffer][n][int'(addr[3:0])] = data[8*n +: 8];
      endcase
      beats_taken[buffer_of(addr)]++;
    endfunction

    // Write waiting beats in order until one meets a full buffer
    function void drain();
      while (waiting_addr.size() > 0 && !buffer_full(buffer_of(waiting_addr[0]))) begin
        write_beat(waiting_addr[0], waiting_data[0]);
        void'(waiting_addr.pop_front());
        void'(waiting_data.pop_front());
      end
    endfunction

    function void fill(logic [11:0] addr, logic [255:0] data);
      waiting_addr.push_back(addr);
      waiting_data.push_back(data);
      drain();
    endfunction

    function void set_pattern_word(int p, int s, logic [31:0] word);
      pattern[p][s] = word;
    endfunction

    function logic [31:0] get_pattern_word(int p, int s);
      return pattern[p][s];
    endfunction

    function void set_counter(int stream, logic [63:0] value);
      counter[stream] = value;
    endfunction

    function logic [63:0] get_counter(int stream);
      return counter[stream];
    endfunction

    function void run_pass(logic [63:0] cmd, ref logic [127:0] beats [$]);
      int a_buf = int'(cmd[0]);
      int b_buf = int'(cmd[1]);
      bit bf16 = cmd[4];
      bit a_e5m2 = cmd[5];
      bit b_e5m2 = cmd[6];
      bit acc_bf16 = cmd[7];
      bit stochastic = cmd[8];
      int stream = int'(cmd[17:11]);
      logic [63:0] seed_count;
      logic [31:0] stage_bits [11];
      int perm [64];

      if (!buffer_full(a_buf) || !buffer_full(2 + b_buf))
        $error("dpa_model: pass on A%0d and B%0d before both are full", a_buf, b_buf);

      // Take the stream counter
      seed_count = counter[stream];
      counter[stream] = seed_count + 64'd1;

      // Route every B word through the pattern
      stage_bits = pattern[int'(cmd[10:9])];
      benes_perm(stage_bits, perm);
      for (int w = 0; w < 256; w++)
        for (int p = 0; p < 64; p++)
          routed[w][8*p +: 8] = b_word[b_buf][w][8*perm[p] +: 8];

      // Accumulate every column in add order
      beats.delete();
      for (int n = 0; n < 8 * lanes; n++) begin
        int lane;
        int tile;
        logic [31:0] state;
        logic [31:0] acc [4];
        lane = n / 8;
        tile = n % 8;
        state = lane_seed(seed_count, n);
        acc = '{default: '0};
        for (int g = 0; g < (bf16 ? 128 : 64); g++) begin
          for (int m = 0; m < 4; m++) begin
            logic [63:0] a;
            logic [63:0] b;
            state = xorshift32(state);
            if (bf16) begin
              a = {32'h0, a_word[a_buf][4 * (g / 2) + m][32 * (g % 2) +: 32]};
              b = {32'h0, routed[4 * (g / 2) + lane][64 * tile + 32 * (g % 2) +: 32]};
            end else begin
              a = a_word[a_buf][4 * g + m];
              b = routed[4 * g + lane][64 * tile +: 64];
            end
            acc[m] = group_add(bf16, a_e5m2, b_e5m2, a, b, a_scale[a_buf][m][g / 4], b_scale[b_buf][n][g / 4],
                               acc[m], acc_bf16, stochastic, state[31:16]);
          end
        end
        beats.push_back({acc[3], acc[2], acc[1], acc[0]});
      end

      // Release the buffers and let waiting beats in
      if (cmd[2])
        beats_taken[a_buf] = 0;
      if (cmd[3])
        beats_taken[2 + b_buf] = 0;
      drain();
    endfunction
  endclass

endpackage
