// Lane element decode and multipliers

module dpa_lane_product (
    input  wire        clk,
    input  wire        bf16,
    input  wire        a_e5m2,
    input  wire        b_e5m2,
    input  wire        half,
    input  wire [63:0] a_data,
    input  wire [63:0] b_data,
    input  wire [7:0]  a_scale,
    input  wire [7:0]  b_scale,
    output reg  [63:0] partial,
    output reg  [17:0] exponent_wide,
    output reg  [35:0] exponent_narrow,
    output reg  [7:0]  nonzero,
    output reg  [7:0]  sign,
    output reg  [8:0]  scale_sum,
    output reg         group_nan,
    output reg         group_inf,
    output reg         group_inf_sign
);

    // FP8 fields of the eight pairs
    wire [31:0] fp8_a_significand;
    wire [31:0] fp8_b_significand;
    wire [39:0] fp8_a_exponent;
    wire [39:0] fp8_b_exponent;
    wire [7:0]  fp8_nonzero;
    wire [7:0]  fp8_sign;
    wire [7:0]  fp8_nan;
    wire [7:0]  fp8_inf;

    // BF16 fields of the two pairs
    wire [15:0] bf16_a_significand;
    wire [15:0] bf16_b_significand;
    wire [15:0] bf16_a_exponent;
    wire [15:0] bf16_b_exponent;
    wire [1:0]  bf16_nonzero;
    wire [1:0]  bf16_sign;
    wire [1:0]  bf16_nan;
    wire [1:0]  bf16_inf;

    wire [63:0] partial_next;
    wire [35:0] exponent_narrow_next;
    wire [17:0] exponent_wide_next;
    wire [7:0]  nonzero_next;
    wire [7:0]  sign_next;
    wire        any_nan;
    wire        inf_positive;
    wire        inf_negative;
    wire        scale_nan;

    genvar k;

    // Decode FP8 pairs
    // The exponent is kept as w + 17, which is 0 to 30 in both formats.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_fp8
            wire [7:0] a_byte = a_data[8*k +: 8];
            wire [7:0] b_byte = b_data[8*k +: 8];
            wire       a_zero = (a_byte[6:0] == 7'd0);
            wire       b_zero = (b_byte[6:0] == 7'd0);
            wire       a_nan;
            wire       b_nan;
            wire       a_inf;
            wire       b_inf;

            dpa_lane_decode u_decode_a (
                .code        (a_byte[6:0]),
                .e5m2        (a_e5m2),
                .significand (fp8_a_significand[4*k +: 4]),
                .exponent    (fp8_a_exponent[5*k +: 5]),
                .nan         (a_nan),
                .inf         (a_inf)
            );

            dpa_lane_decode u_decode_b (
                .code        (b_byte[6:0]),
                .e5m2        (b_e5m2),
                .significand (fp8_b_significand[4*k +: 4]),
                .exponent    (fp8_b_exponent[5*k +: 5]),
                .nan         (b_nan),
                .inf         (b_inf)
            );

            assign fp8_nonzero[k] = !a_zero && !b_zero;
            assign fp8_sign[k] = a_byte[7] ^ b_byte[7];
            assign fp8_nan[k] = a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
            assign fp8_inf[k] = a_inf || b_inf;
        end
    endgenerate

    // Decode BF16 pairs
    // The exponent is kept as w + 133, which is E - 1. Subnormals flush to zero.
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_bf16
            wire [15:0] a_word = a_data[16*k +: 16];
            wire [15:0] b_word = half ? b_data[32 + 16*k +: 16] : b_data[16*k +: 16];
            wire        a_zero = (a_word[14:7] == 8'd0);
            wire        b_zero = (b_word[14:7] == 8'd0);
            wire        a_top = (a_word[14:7] == 8'hFF);
            wire        b_top = (b_word[14:7] == 8'hFF);
            wire        a_nan = a_top && (a_word[6:0] != 7'd0);
            wire        b_nan = b_top && (b_word[6:0] != 7'd0);
            wire        a_inf = a_top && (a_word[6:0] == 7'd0);
            wire        b_inf = b_top && (b_word[6:0] == 7'd0);

            assign bf16_a_significand[8*k +: 8] = a_zero ? 8'd0 : {1'b1, a_word[6:0]};
            assign bf16_b_significand[8*k +: 8] = b_zero ? 8'd0 : {1'b1, b_word[6:0]};
            assign bf16_a_exponent[8*k +: 8] = a_word[14:7] - 8'd1;
            assign bf16_b_exponent[8*k +: 8] = b_word[14:7] - 8'd1;
            assign bf16_nonzero[k] = !a_zero && !b_zero;
            assign bf16_sign[k] = a_word[15] ^ b_word[15];
            assign bf16_nan[k] = a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
            assign bf16_inf[k] = a_inf || b_inf;
        end
    endgenerate

    // Multiply on eight 4 x 4 multipliers
    // A BF16 product takes four of them: low x low, low x high, high x low,
    // high x high, in that order.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_multiply
            wire [7:0] a_bf16 = bf16_a_significand[8*(k/4) +: 8];
            wire [7:0] b_bf16 = bf16_b_significand[8*(k/4) +: 8];
            wire [3:0] a_nibble = ((k % 4) >= 2) ? a_bf16[7:4] : a_bf16[3:0];
            wire [3:0] b_nibble = ((k % 2) == 1) ? b_bf16[7:4] : b_bf16[3:0];
            wire [3:0] multiplicand = bf16 ? a_nibble : fp8_a_significand[4*k +: 4];
            wire [3:0] multiplier = bf16 ? b_nibble : fp8_b_significand[4*k +: 4];

            assign partial_next[8*k +: 8] = multiplicand * multiplier;
        end
    endgenerate

    // Add product exponents
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_exponent
            wire [5:0] fp8_sum = {1'b0, fp8_a_exponent[5*k +: 5]} + {1'b0, fp8_b_exponent[5*k +: 5]};

            if (k < 2) begin : g_wide
                wire [8:0] bf16_sum = {1'b0, bf16_a_exponent[8*k +: 8]} + {1'b0, bf16_b_exponent[8*k +: 8]};

                assign exponent_wide_next[9*k +: 9] = bf16 ? bf16_sum : {3'd0, fp8_sum};
                assign nonzero_next[k] = bf16 ? bf16_nonzero[k] : fp8_nonzero[k];
                assign sign_next[k] = bf16 ? bf16_sign[k] : fp8_sign[k];
            end else begin : g_narrow
                assign exponent_narrow_next[6*(k-2) +: 6] = fp8_sum;
                assign nonzero_next[k] = !bf16 && fp8_nonzero[k];
                assign sign_next[k] = fp8_sign[k];
            end
        end
    endgenerate

    // Collect group specials
    assign any_nan = bf16 ? (|bf16_nan) : (|fp8_nan);
    assign inf_positive = bf16 ? (|(bf16_inf & ~bf16_sign)) : (|(fp8_inf & ~fp8_sign));
    assign inf_negative = bf16 ? (|(bf16_inf & bf16_sign)) : (|(fp8_inf & fp8_sign));
    assign scale_nan = !bf16 && ((a_scale == 8'hFF) || (b_scale == 8'hFF));

    always @(posedge clk) begin
        partial <= partial_next;
        exponent_wide <= exponent_wide_next;
        exponent_narrow <= exponent_narrow_next;
        nonzero <= nonzero_next;
        sign <= sign_next;
        scale_sum <= {1'b0, a_scale} + {1'b0, b_scale};
        group_nan <= any_nan || scale_nan || (inf_positive && inf_negative);
        group_inf <= inf_positive || inf_negative;
        group_inf_sign <= inf_negative;
    end

endmodule
