// Tile testbench passes
package dpa_tile_tb_pkg;
  import dpa_model_pkg::*;

  localparam int MAX_ROTATIONS = 128;
  localparam int FP8_ROTATIONS = 64;
  localparam int BF16_ROTATIONS = 128;

  // Random numbers by splitmix64, independent of the simulator's generator
  class tile_random;
    logic [63:0] state;

    function new(longint start);
      state = 64'(start) * 64'hd1b5_4a32_d192_ed03;
    endfunction

    function logic [63:0] next64();
      logic [63:0] mixed;
      state += 64'h9e37_79b9_7f4a_7c15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
      return mixed ^ (mixed >> 31);
    endfunction

    function logic [31:0] next();
      logic [63:0] value = next64();
      return value[63:32];
    endfunction

    function bit bit_value();
      logic [31:0] value = next();
      return value[31];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Shuffle by Fisher and Yates
    function void shuffle(ref int items [$]);
      for (int last = items.size() - 1; last > 0; last--) begin
        int pick = below(last + 1);
        int held = items[last];
        items[last] = items[pick];
        items[pick] = held;
      end
    endfunction
  endclass

  // Draw one FP8 element
  // Most are normal numbers. A pass with specials also takes NaN and, in
  // E5M2, infinity, at about one element in a hundred.
  function automatic logic [7:0] fp8_element(tile_random rng, bit e5m2, bit specials);
    logic [7:0] code = 8'(rng.next());
    int kind = rng.below(1000);
    if (kind < 50) begin
      code[6:0] = '0;
    end else if (kind < 100) begin
      if (e5m2) code[6:2] = '0;
      else code[6:3] = '0;
    end else if (specials && kind < 110) begin
      if (e5m2) code[6:2] = 5'h1f;
      else code[6:0] = 7'h7f;
    end else if (e5m2) begin
      code[6:2] = 5'(rng.between(1, 30));
    end else begin
      code[6:3] = 4'(rng.between(1, 15));
      if (code[6:0] == 7'h7f) code[0] = 1'b0;
    end
    return code;
  endfunction

  // Draw one BF16 element
  // Exponents stay within 24 binades of 1.0 unless the pass takes the whole
  // range, so that most sums stay finite.
  function automatic logic [15:0] bf16_element(tile_random rng, bit wide, bit specials);
    logic [15:0] code = 16'(rng.next());
    int kind = rng.below(1000);
    if (kind < 50) code[14:0] = '0;
    else if (kind < 80) code[14:7] = '0;
    else if (specials && kind < 90) code[14:7] = 8'hff;
    else if (wide) code[14:7] = 8'(rng.between(1, 254));
    else code[14:7] = 8'(rng.between(103, 151));
    return code;
  endfunction

  // Draw one E8M0 scale
  function automatic logic [7:0] scale_value(tile_random rng, bit specials);
    int kind = rng.below(1000);
    if (specials && kind < 10) return 8'hff;
    if (kind < 60) return 8'(rng.between(0, 254));
    return 8'(rng.between(115, 139));
  endfunction

  // One pass of the tile with its operands and expected results
  class tile_pass;
    int index;
    bit bf16;
    bit a_e5m2;
    bit b_e5m2;
    bit acc_bf16;
    bit stochastic;
    bit specials;
    bit wide;
    bit bbuf;
    logic [31:0] seed;
    int rotations;
    logic [63:0] a_data [MAX_ROTATIONS][4];
    logic [7:0] a_scale [16][4];
    logic [63:0] b_word [MAX_ROTATIONS][4];
    logic [7:0] b_scale [16][4];
    logic [31:0] expected [4][4];
    int idle_rotations = 0;
    int results_read = 0;

    function new(int index);
      this.index = index;
    endfunction

    // An FP8 rotation loads a new B word, a BF16 one every second rotation
    function bit loads(int rotation);
      return !bf16 || rotation % 2 == 0;
    endfunction

    function int word_of(int rotation);
      return bf16 ? rotation / 2 : rotation;
    endfunction

    // A block spans 32 elements of K, four FP8 or eight BF16 rotations
    function int block_of(int rotation);
      return bf16 ? (rotation / 8) % 16 : rotation / 4;
    endfunction

    // BF16 ignores the scales, so its passes write none
    function int blocks();
      return bf16 ? 0 : (rotations + 3) / 4;
    endfunction

    function logic [31:0] scale_word(int block);
      return {b_scale[block][3], b_scale[block][2], b_scale[block][1], b_scale[block][0]};
    endfunction

    function string describe();
      string text;
      if (bf16) text = "BF16";
      else text = $sformatf("FP8 %s x %s", a_e5m2 ? "E5M2" : "E4M3", b_e5m2 ? "E5M2" : "E4M3");
      text = {text, stochastic ? ", stochastic" : ", nearest", acc_bf16 ? ", BF16 sums" : ", FP32 sums"};
      text = {text, $sformatf(", %0d rotations", rotations)};
      if (specials) text = {text, ", specials"};
      return text;
    endfunction

    // Draw the formats, length and operands
    function void randomize_pass(tile_random rng, bit long_passes, int tile);
      bf16 = rng.chance(35);
      a_e5m2 = rng.bit_value();
      b_e5m2 = rng.bit_value();
      acc_bf16 = rng.bit_value();
      stochastic = rng.chance(50);
      specials = rng.chance(15);
      wide = rng.chance(15);
      bbuf = rng.bit_value();
      seed = rng.next();

      // Fold the seed of one lane to zero now and then
      if (rng.chance(5)) seed = 32'(8 * rng.below(4) + tile + 1) * GOLDEN;

      // Take short passes unless the run asks for whole ones
      if (long_passes || rng.chance(8)) rotations = bf16 ? BF16_ROTATIONS : FP8_ROTATIONS;
      else if (bf16) rotations = 2 * rng.between(2, 8);
      else rotations = rng.between(3, 12);

      for (int rotation = 0; rotation < rotations; rotation++) begin
        for (int row = 0; row < 4; row++) begin
          a_data[rotation][row] = {rng.next(), rng.next()};
          for (int element = 0; element < (bf16 ? 2 : 8); element++) begin
            if (bf16) a_data[rotation][row][16*element +: 16] = bf16_element(rng, wide, specials);
            else a_data[rotation][row][8*element +: 8] = fp8_element(rng, a_e5m2, specials);
          end
        end
      end
      for (int word = 0; word < word_of(rotations - 1) + 1; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int element = 0; element < (bf16 ? 4 : 8); element++) begin
            if (bf16) b_word[word][lane][16*element +: 16] = bf16_element(rng, wide, specials);
            else b_word[word][lane][8*element +: 8] = fp8_element(rng, b_e5m2, specials);
          end
        end
      end
      for (int block = 0; block < 16; block++) begin
        for (int row = 0; row < 4; row++) a_scale[block][row] = scale_value(rng, specials);
        for (int lane = 0; lane < 4; lane++) b_scale[block][lane] = scale_value(rng, specials);
      end
    endfunction

    // Compute every result with the reference model
    // The generator of a lane steps before every add, in slot order.
    function void predict(int tile);
      for (int lane = 0; lane < 4; lane++) begin
        int column = 8 * lane + tile;
        logic [31:0] state = lane_seed({32'h0, seed}, column);
        logic [31:0] acc [4] = '{default: '0};
        for (int rotation = 0; rotation < rotations; rotation++) begin
          for (int row = 0; row < 4; row++) begin
            logic [63:0] a;
            logic [63:0] b;
            state = xorshift32(state);
            if (bf16) begin
              a = {32'h0, a_data[rotation][row][31:0]};
              b = {32'h0, b_word[word_of(rotation)][lane][32 * (rotation % 2) +: 32]};
            end else begin
              a = a_data[rotation][row];
              b = b_word[word_of(rotation)][lane];
            end
            acc[row] = group_add(bf16, a_e5m2, b_e5m2, a, b, a_scale[block_of(rotation)][row],
                                 b_scale[block_of(rotation)][lane], acc[row], acc_bf16, stochastic, state[31:16]);
          end
        end
        for (int row = 0; row < 4; row++) expected[lane][row] = acc[row];
      end
    endfunction
  endclass

endpackage
