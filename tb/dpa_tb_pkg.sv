// Testbench operands and commands
package dpa_tb_pkg;

  `include "transpose_pattern.svh"
  `include "known_answers.svh"

  typedef struct {
    logic [11:0]  addr;
    logic [255:0] data;
  } fill_beat_t;

  typedef struct {
    bit a_buf;
    bit b_buf;
    bit a_release;
    bit b_release;
    bit bf16;
    bit a_e5m2;
    bit b_e5m2;
    bit acc_bf16;
    bit stochastic;
    int pattern;
    int stream;
  } command_t;

  localparam int FP8_PASS_CYCLES = 256;
  localparam int BF16_PASS_CYCLES = 512;

  // Command fields
  class commands;
    static function logic [63:0] encode(command_t c);
      logic [63:0] word = '0;
      word[0] = c.a_buf;
      word[1] = c.b_buf;
      word[2] = c.a_release;
      word[3] = c.b_release;
      word[4] = c.bf16;
      word[5] = c.a_e5m2;
      word[6] = c.b_e5m2;
      word[7] = c.acc_bf16;
      word[8] = c.stochastic;
      word[10:9] = 2'(c.pattern);
      word[17:11] = 7'(c.stream);
      return word;
    endfunction

    static function command_t decode(logic [63:0] word);
      command_t c;
      c.a_buf = word[0];
      c.b_buf = word[1];
      c.a_release = word[2];
      c.b_release = word[3];
      c.bf16 = word[4];
      c.a_e5m2 = word[5];
      c.b_e5m2 = word[6];
      c.acc_bf16 = word[7];
      c.stochastic = word[8];
      c.pattern = int'(word[10:9]);
      c.stream = int'(word[17:11]);
      return c;
    endfunction

    static function command_t make(bit a_buf, bit b_buf, bit a_release, bit b_release, bit bf16 = 0,
                               bit a_e5m2 = 0, bit b_e5m2 = 0, bit acc_bf16 = 0, bit stochastic = 0,
                               int pattern = 0, int stream = 0);
      command_t c;
      c.a_buf = a_buf;
      c.b_buf = b_buf;
      c.a_release = a_release;
      c.b_release = b_release;
      c.bf16 = bf16;
      c.a_e5m2 = a_e5m2;
      c.b_e5m2 = b_e5m2;
      c.acc_bf16 = acc_bf16;
      c.stochastic = stochastic;
      c.pattern = pattern;
      c.stream = stream;
      return c;
    endfunction

    static function string describe(logic [63:0] word);
      command_t c = decode(word);
      string text;
      if (c.bf16) text = "BF16";
      else text = {c.a_e5m2 ? "E5M2" : "E4M3", " x ", c.b_e5m2 ? "E5M2" : "E4M3"};
      text = {text, c.acc_bf16 ? ", BF16 accumulator" : ", FP32 accumulator"};
      if (c.stochastic) text = {text, ", stochastic"};
      else text = {text, ", RNE"};
      text = {text, $sformatf(", A%0d", c.a_buf)};
      if (c.a_release) text = {text, " released"};
      text = {text, $sformatf(", B%0d", c.b_buf)};
      if (c.b_release) text = {text, " released"};
      return {text, $sformatf(", pattern %0d, stream %0d", c.pattern, c.stream)};
    endfunction

    static function int cycles(logic [63:0] word);
      return word[4] ? BF16_PASS_CYCLES : FP8_PASS_CYCLES;
    endfunction
  endclass

  // Fill addresses
  function automatic logic [11:0] a_data_addr(bit buffer, int beat);
    return {2'd0, buffer, 3'd0, 6'(beat)};
  endfunction

  function automatic logic [11:0] b_data_addr(bit buffer, int beat);
    return {2'd1, buffer, 9'(beat)};
  endfunction

  function automatic logic [11:0] a_scale_addr(bit buffer, int beat);
    return {2'd2, buffer, 8'd0, 1'(beat)};
  endfunction

  function automatic logic [11:0] b_scale_addr(bit buffer, int beat);
    return {2'd3, buffer, 5'd0, 4'(beat)};
  endfunction

  // Buffer number in STATUS order
  function automatic int buffer_of(logic [11:0] addr);
    return (addr[10] ? 2 : 0) + int'(addr[9]);
  endfunction

  // Random numbers
  // A generator of its own gives the same sequence in every simulator.
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9e3779b97f4a7c15 + 64'h632be59bd9b4e019;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // Element mixes
  typedef struct {
    int zero_pct;
    int subnormal_pct;
    int special_permille;
    int exponent_low;
    int exponent_high;
  } element_mix_t;

  function automatic element_mix_t mix(int zero_pct, int subnormal_pct, int special_permille,
                                       int exponent_low, int exponent_high);
    element_mix_t value;
    value.zero_pct = zero_pct;
    value.subnormal_pct = subnormal_pct;
    value.special_permille = special_permille;
    value.exponent_low = exponent_low;
    value.exponent_high = exponent_high;
    return value;
  endfunction

  function automatic logic [7:0] random_fp8(random_source source, bit e5m2, element_mix_t shape);
    bit sign = source.below(2) == 1;
    int draw = source.below(100);
    int exponent_max = e5m2 ? 30 : 15;
    int exponent, mantissa;
    if (source.below(1000) < shape.special_permille) begin
      if (e5m2) return {sign, 5'h1f, source.below(2) == 1 ? 2'(source.between(1, 3)) : 2'd0};
      return {sign, 7'h7f};
    end
    if (draw < shape.zero_pct) return {sign, 7'h00};
    if (draw < shape.zero_pct + shape.subnormal_pct) begin
      if (e5m2) return {sign, 5'd0, 2'(source.between(1, 3))};
      return {sign, 4'd0, 3'(source.between(1, 7))};
    end
    exponent = source.between(shape.exponent_low < 1 ? 1 : shape.exponent_low,
                              shape.exponent_high > exponent_max ? exponent_max : shape.exponent_high);
    if (e5m2) begin
      mantissa = source.below(4);
      return {sign, 5'(exponent), 2'(mantissa)};
    end
    mantissa = source.below(8);
    if (exponent == 15 && mantissa == 7) mantissa = 6;
    return {sign, 4'(exponent), 3'(mantissa)};
  endfunction

  function automatic logic [15:0] random_bf16(random_source source, element_mix_t shape);
    bit sign = source.below(2) == 1;
    int draw = source.below(100);
    if (source.below(1000) < shape.special_permille)
      return {sign, 8'hff, source.below(2) == 1 ? 7'(source.between(1, 127)) : 7'd0};
    if (draw < shape.zero_pct) return {sign, 15'd0};
    if (draw < shape.zero_pct + shape.subnormal_pct) return {sign, 8'd0, 7'(source.between(1, 127))};
    return {sign, 8'(source.between(shape.exponent_low < 1 ? 1 : shape.exponent_low,
                                     shape.exponent_high > 254 ? 254 : shape.exponent_high)),
            7'(source.below(128))};
  endfunction

  // Standard mixes
  function automatic element_mix_t e4m3_mix();
    return mix(4, 10, 0, 1, 15);
  endfunction

  function automatic element_mix_t e5m2_mix();
    return mix(4, 10, 0, 8, 22);
  endfunction

  function automatic element_mix_t bf16_mix();
    return mix(4, 4, 0, 112, 142);
  endfunction

  // Encode exact values
  function automatic logic [7:0] e4m3_of(real value);
    int exponent = 0;
    real magnitude = value < 0 ? -value : value;
    bit sign = value < 0;
    if (magnitude == 0.0) return {sign, 7'd0};
    while (magnitude >= 2.0) begin magnitude = magnitude / 2.0; exponent++; end
    while (magnitude < 1.0) begin magnitude = magnitude * 2.0; exponent--; end
    if (exponent < -6) return {sign, 4'd0, 3'(int'(value < 0 ? -value * 512.0 : value * 512.0))};
    return {sign, 4'(exponent + 7), 3'(int'((magnitude - 1.0) * 8.0))};
  endfunction

  function automatic logic [31:0] fp32_of(real value);
    logic [63:0] bits = $realtobits(value);
    if (value == 0.0) return 32'd0;
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  function automatic logic [15:0] bf16_of(real value);
    logic [31:0] bits = fp32_of(value);
    return bits[31:16];
  endfunction

  // A buffer content
  class a_content;
    logic [63:0] word [256];
    logic [7:0] scale [4][16];

    function new();
      for (int w = 0; w < 256; w++) word[w] = '0;
      for (int m = 0; m < 4; m++) for (int b = 0; b < 16; b++) scale[m][b] = 8'd127;
    endfunction

    function void set_element(bit bf16, int m, int k, logic [15:0] value);
      if (bf16) word[4 * (k / 4) + m][16 * (k % 4) +: 16] = value;
      else word[4 * (k / 8) + m][8 * (k % 8) +: 8] = value[7:0];
    endfunction

    function void fill_random(random_source source, bit bf16, bit e5m2, element_mix_t shape);
      for (int m = 0; m < 4; m++)
        for (int k = 0; k < (bf16 ? 256 : 512); k++)
          set_element(bf16, m, k, bf16 ? random_bf16(source, shape) : {8'd0, random_fp8(source, e5m2, shape)});
    endfunction

    function void scales_random(random_source source, int low, int high);
      for (int m = 0; m < 4; m++) for (int b = 0; b < 16; b++) scale[m][b] = 8'(source.between(low, high));
    endfunction

    function void add_data_beats(bit buffer, ref fill_beat_t beats [$]);
      fill_beat_t beat;
      for (int b = 0; b < 64; b++) begin
        beat.addr = a_data_addr(buffer, b);
        for (int i = 0; i < 4; i++) beat.data[64*i +: 64] = word[4*b + i];
        beats.push_back(beat);
      end
    endfunction

    function void add_scale_beats(bit buffer, ref fill_beat_t beats [$]);
      fill_beat_t beat;
      for (int b = 0; b < 2; b++) begin
        beat.addr = a_scale_addr(buffer, b);
        for (int i = 0; i < 32; i++) beat.data[8*i +: 8] = scale[2*b + i/16][i % 16];
        beats.push_back(beat);
      end
    endfunction

    function void add_beats(bit buffer, ref fill_beat_t beats [$]);
      add_data_beats(buffer, beats);
      add_scale_beats(buffer, beats);
    endfunction
  endclass

  // B buffer content
  // Words hold what the network delivers, not what is stored.
  class b_content;
    logic [511:0] word [256];
    logic [7:0] scale [32][16];

    function new();
      for (int w = 0; w < 256; w++) word[w] = '0;
      for (int n = 0; n < 32; n++) for (int b = 0; b < 16; b++) scale[n][b] = 8'd127;
    endfunction

    // Column n is lane n/8 of tile n mod 8
    function void set_element(bit bf16, int k, int n, logic [15:0] value);
      int lane = n / 8, tile = n % 8;
      if (bf16) word[4 * (k / 4) + lane][64*tile + 16*(k % 4) +: 16] = value;
      else word[4 * (k / 8) + lane][64*tile + 8*(k % 8) +: 8] = value[7:0];
    endfunction

    function void fill_random(random_source source, bit bf16, bit e5m2, element_mix_t shape);
      for (int k = 0; k < (bf16 ? 256 : 512); k++)
        for (int n = 0; n < 32; n++)
          set_element(bf16, k, n, bf16 ? random_bf16(source, shape) : {8'd0, random_fp8(source, e5m2, shape)});
    endfunction

    function void scales_random(random_source source, int low, int high);
      for (int n = 0; n < 32; n++) for (int b = 0; b < 16; b++) scale[n][b] = 8'(source.between(low, high));
    endfunction

    // Store words for a pattern
    // Input byte perm[p] holds delivered byte p.
    function void add_data_beats(bit buffer, int perm [64], ref fill_beat_t beats [$]);
      fill_beat_t beat;
      logic [511:0] stored;
      for (int w = 0; w < 256; w++) begin
        for (int p = 0; p < 64; p++) stored[8*perm[p] +: 8] = word[w][8*p +: 8];
        for (int half = 0; half < 2; half++) begin
          beat.addr = b_data_addr(buffer, 2*w + half);
          beat.data = stored[256*half +: 256];
          beats.push_back(beat);
        end
      end
    endfunction

    function void add_scale_beats(bit buffer, ref fill_beat_t beats [$]);
      fill_beat_t beat;
      for (int b = 0; b < 16; b++) begin
        beat.addr = b_scale_addr(buffer, b);
        for (int n = 0; n < 32; n++) beat.data[8*n +: 8] = scale[n][b];
        beats.push_back(beat);
      end
    endfunction

    function void add_beats(bit buffer, int perm [64], ref fill_beat_t beats [$]);
      add_data_beats(buffer, perm, beats);
      add_scale_beats(buffer, beats);
    endfunction
  endclass

  // Shuffle beats in place
  function automatic void shuffle(random_source source, ref fill_beat_t beats [$]);
    fill_beat_t swap;
    for (int i = beats.size() - 1; i > 0; i--) begin
      int j = source.below(i + 1);
      swap = beats[i];
      beats[i] = beats[j];
      beats[j] = swap;
    end
  endfunction

  // Interleave two beat lists
  function automatic void interleave(ref fill_beat_t first [$], ref fill_beat_t second [$], input int ratio,
                                     ref fill_beat_t merged [$]);
    while (first.size() > 0 || second.size() > 0) begin
      if (first.size() > 0) merged.push_back(first.pop_front());
      for (int i = 0; i < ratio && second.size() > 0; i++) merged.push_back(second.pop_front());
    end
  endfunction

endpackage
