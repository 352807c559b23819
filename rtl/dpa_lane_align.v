// Lane product alignment

module dpa_lane_align (
    input  wire         clk,
    input  wire         bf16,
    input  wire [63:0]  partial,
    input  wire [17:0]  exponent_wide,
    input  wire [35:0]  exponent_narrow,
    input  wire [7:0]   nonzero,
    input  wire [7:0]   sign,
    input  wire [8:0]   scale_sum,
    input  wire         group_nan,
    input  wire         group_inf,
    input  wire         group_inf_sign,
    output reg  [223:0] term,
    output reg  [7:0]   term_sign,
    output reg  [9:0]   group_exponent,
    output reg          term_nan,
    output reg          term_inf,
    output reg          term_inf_sign
);

    // Combine stage registers
    reg  [31:0] magnitude_wide;
    reg  [47:0] magnitude_narrow;
    reg  [17:0] product_exponent_wide;
    reg  [35:0] product_exponent_narrow;
    reg  [8:0]  largest_exponent;
    reg  [7:0]  product_sign;
    reg  [8:0]  product_scale_sum;
    reg         product_bf16;
    reg         product_nan;
    reg         product_inf;
    reg         product_inf_sign;

    wire [31:0] magnitude_wide_next;
    wire [47:0] magnitude_narrow_next;
    wire [47:0] fp8_candidate;
    wire [5:0]  fp8_largest;
    wire [8:0]  bf16_candidate_0;
    wire [8:0]  bf16_candidate_1;
    wire [8:0]  bf16_largest;
    wire [223:0] term_next;

    genvar k;

    // Combine BF16 partial products
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_combine
            wire [15:0] low_low = {8'd0, partial[32*k +: 8]};
            wire [15:0] low_high = {4'd0, partial[32*k + 8 +: 8], 4'd0};
            wire [15:0] high_low = {4'd0, partial[32*k + 16 +: 8], 4'd0};
            wire [15:0] high_high = {partial[32*k + 24 +: 8], 8'd0};
            wire [15:0] bf16_product = low_low + low_high + high_low + high_high;

            assign magnitude_wide_next[16*k +: 16] = bf16 ? bf16_product : {partial[8*k +: 8], 8'd0};
        end
    endgenerate

    // Drop the BF16 partial products from the FP8 slots
    generate
        for (k = 2; k < 8; k = k + 1) begin : g_narrow
            assign magnitude_narrow_next[8*(k-2) +: 8] = bf16 ? 8'd0 : partial[8*k +: 8];
        end
    endgenerate

    // Find the largest FP8 product exponent
    // Zero products take 0, the smallest exponent, so they never win.
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_candidate
            if (k < 2) begin : g_wide
                assign fp8_candidate[6*k +: 6] = nonzero[k] ? exponent_wide[9*k +: 6] : 6'd0;
            end else begin : g_narrow
                assign fp8_candidate[6*k +: 6] = nonzero[k] ? exponent_narrow[6*(k-2) +: 6] : 6'd0;
            end
        end
    endgenerate

    dpa_lane_maximum u_fp8_maximum (
        .candidate (fp8_candidate),
        .largest   (fp8_largest)
    );

    // Find the larger BF16 product exponent
    assign bf16_candidate_0 = nonzero[0] ? exponent_wide[8:0] : 9'd0;
    assign bf16_candidate_1 = nonzero[1] ? exponent_wide[17:9] : 9'd0;
    assign bf16_largest = (bf16_candidate_1 > bf16_candidate_0) ? bf16_candidate_1 : bf16_candidate_0;

    always @(posedge clk) begin
        magnitude_wide <= magnitude_wide_next;
        magnitude_narrow <= magnitude_narrow_next;
        product_exponent_wide <= exponent_wide;
        product_exponent_narrow <= exponent_narrow;
        largest_exponent <= bf16 ? bf16_largest : {3'd0, fp8_largest};
        product_sign <= sign;
        product_scale_sum <= scale_sum;
        product_bf16 <= bf16;
        product_nan <= group_nan;
        product_inf <= group_inf;
        product_inf_sign <= group_inf_sign;
    end

    // Shift each product into the 28-bit window, truncating below
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_shift
            if (k < 2) begin : g_wide
                wire [8:0]  distance = largest_exponent - product_exponent_wide[9*k +: 9];
                wire [27:0] placed = {magnitude_wide[16*k +: 16], 12'd0};

                assign term_next[28*k +: 28] = (distance >= 9'd28) ? 28'd0 : placed >> distance[4:0];
            end else begin : g_narrow
                wire [5:0]  distance = largest_exponent[5:0] - product_exponent_narrow[6*(k-2) +: 6];
                wire [27:0] placed = {magnitude_narrow[8*(k-2) +: 8], 20'd0};

                assign term_next[28*k +: 28] = (distance >= 6'd28) ? 28'd0 : placed >> distance[4:0];
            end
        end
    endgenerate

    // Form the group exponent
    // It is the exponent of bit 30 of the group sum, biased by 512. The
    // constants fold in the product exponent offsets (34 in FP8, 266 in BF16),
    // the window (20 and 12) and, in FP8, the biases of the two scales.
    always @(posedge clk) begin
        term <= term_next;
        term_sign <= product_sign;
        if (product_bf16) begin
            group_exponent <= {1'b0, largest_exponent} + 10'd264;
        end else begin
            group_exponent <= {1'b0, largest_exponent} + {1'b0, product_scale_sum} + 10'd234;
        end
        term_nan <= product_nan;
        term_inf <= product_inf;
        term_inf_sign <= product_inf_sign;
    end

endmodule
