// Lane accumulator loop

module dpa_lane_accum (
    input  wire        clk,
    input  wire        reset,
    input  wire        valid,
    input  wire        first,
    input  wire        last,
    input  wire [1:0]  row,
    input  wire        acc_bf16,
    input  wire        stochastic,
    input  wire        value_sign,
    input  wire [30:0] value_significand,
    input  wire [9:0]  value_exponent,
    input  wire        value_zero,
    input  wire        value_nan,
    input  wire        value_inf,
    input  wire [31:0] seed,
    output wire        result_write,
    output wire [1:0]  result_row,
    output wire [31:0] result_data
);

    // Exponents in the loop are those of the leading one, biased by 512. A
    // zero operand takes 0, so it never becomes the larger one.
    localparam [9:0] FP32_OFFSET = 10'd385;
    localparam [9:0] OVERFLOW_EXPONENT = 10'd640;
    localparam [9:0] UNDERFLOW_EXPONENT = 10'd386;

    // Round stage registers, which close the ring
    reg  [31:0] round_value;
    reg         round_valid;
    reg         round_last;
    reg  [1:0]  round_row;

    // Decode the accumulator
    wire [31:0] acc = (valid && first) ? 32'd0 : round_value;
    wire        acc_sign = acc[31];
    wire [7:0]  acc_field = acc[30:23];
    wire        acc_zero = (acc_field == 8'd0);
    wire        acc_top = (acc_field == 8'hFF);
    wire        acc_nan = acc_top && (acc[22:0] != 23'd0);
    wire        acc_inf = acc_top && (acc[22:0] == 23'd0);
    wire [9:0]  acc_exponent = acc_zero ? 10'd0 : {2'd0, acc_field} + FP32_OFFSET;
    wire [30:0] acc_significand = acc_zero ? 31'd0 : {1'b1, acc[22:0], 7'd0};

    // Take the group value
    // An idle slot adds zero and rounds to FP32 nearest, which gives back
    // every accumulator value unchanged, in either accumulator format.
    wire        group_zero = !valid || value_zero;
    wire        group_nan = valid && value_nan;
    wire        group_inf = valid && value_inf;
    wire [9:0]  group_exponent = group_zero ? 10'd0 : value_exponent;
    wire [30:0] group_significand = group_zero ? 31'd0 : value_significand;

    // Order the operands by magnitude
    wire        acc_exponent_above = (acc_exponent > group_exponent);
    wire        exponent_equal = (acc_exponent == group_exponent);
    wire        acc_significand_not_below = (acc_significand >= group_significand);
    wire        acc_big = acc_exponent_above || (exponent_equal && acc_significand_not_below);
    wire [30:0] big_significand = acc_big ? acc_significand : group_significand;
    wire [30:0] small_significand = acc_big ? group_significand : acc_significand;
    wire        big_sign = acc_big ? acc_sign : value_sign;
    wire        small_sign = acc_big ? value_sign : acc_sign;

    // Measure the exponent distance, saturated at 63
    wire [9:0]  acc_lead = acc_exponent - group_exponent;
    wire [9:0]  group_lead = group_exponent - acc_exponent;
    wire [9:0]  distance = acc_exponent_above ? acc_lead : group_lead;
    wire [5:0]  shift = (distance[9:6] != 4'd0) ? 6'd63 : distance[5:0];

    // Align the smaller operand
    // The window holds 41 bits below the carry. Bits of the smaller operand
    // that fall below it are ORed into an extra sticky bit under the window,
    // so a subtraction borrows from them and the window keeps the floor of
    // the exact sum, which stochastic rounding needs.
    wire [40:0] small_shifted = {small_significand, 10'd0} >> shift;
    reg  [30:0] sticky_mask;
    integer     mask_bit;

    always @(*) begin
        for (mask_bit = 0; mask_bit < 31; mask_bit = mask_bit + 1) begin
            sticky_mask[mask_bit] = ({26'd0, shift} >= mask_bit + 11);
        end
    end

    wire        small_sticky = ((small_significand & sticky_mask) != 31'd0);

    // Align stage registers
    reg  [30:0] align_big;
    reg  [41:0] align_small;
    reg  [9:0]  align_exponent;
    reg         align_sign;
    reg         align_subtract;
    reg         align_nan;
    reg         align_inf;
    reg         align_inf_sign;
    reg         align_valid;
    reg         align_last;
    reg  [1:0]  align_row;
    reg         align_acc_bf16;
    reg         align_stochastic;
    reg         align_seed;

    always @(posedge clk) begin
        align_big <= big_significand;
        align_small <= {small_shifted, small_sticky};
        align_exponent <= acc_big ? acc_exponent : group_exponent;
        align_sign <= big_sign;
        align_subtract <= big_sign ^ small_sign;
        align_nan <= acc_nan || group_nan || (acc_inf && group_inf && (acc_sign != value_sign));
        align_inf <= acc_inf || group_inf;
        align_inf_sign <= acc_inf ? acc_sign : value_sign;
        align_last <= last;
        align_row <= row;
        align_acc_bf16 <= valid && acc_bf16;
        align_stochastic <= valid && stochastic;
        align_seed <= valid && first && (row == 2'd0);
    end

    // Add or subtract the magnitudes
    // The larger operand comes first, so the result is never negative.
    wire [42:0] big_window = {1'b0, align_big, 11'd0};
    wire [42:0] small_window = {1'b0, align_small};

    // Add stage registers
    reg  [42:0] add_magnitude;
    reg  [9:0]  add_exponent;
    reg         add_sign;
    reg         add_nan;
    reg         add_inf;
    reg         add_inf_sign;
    reg         add_valid;
    reg         add_last;
    reg  [1:0]  add_row;
    reg         add_acc_bf16;
    reg         add_stochastic;
    reg         add_seed;

    always @(posedge clk) begin
        if (align_subtract) begin
            add_magnitude <= big_window - small_window;
        end else begin
            add_magnitude <= big_window + small_window;
        end
        add_exponent <= align_exponent;
        add_sign <= align_sign;
        add_nan <= align_nan;
        add_inf <= align_inf;
        add_inf_sign <= align_inf_sign;
        add_last <= align_last;
        add_row <= align_row;
        add_acc_bf16 <= align_acc_bf16;
        add_stochastic <= align_stochastic;
        add_seed <= align_seed;
    end

    // Count leading zeros
    reg  [5:0]  leading_zeros;
    integer     bit_index;

    always @(*) begin
        leading_zeros = 6'd0;
        for (bit_index = 0; bit_index < 43; bit_index = bit_index + 1) begin
            if (add_magnitude[bit_index]) begin
                leading_zeros = 6'd42 - bit_index[5:0];
            end
        end
    end

    // Normalize, shifting the leading one out of the top
    wire [41:0] normalized = add_magnitude[41:0] << leading_zeros;

    // Normalize stage registers
    reg  [38:0] norm_significand;
    reg         norm_sticky;
    reg  [9:0]  norm_exponent;
    reg         norm_sign;
    reg         norm_zero;
    reg         norm_nan;
    reg         norm_inf;
    reg         norm_inf_sign;
    reg         norm_valid;
    reg         norm_last;
    reg  [1:0]  norm_row;
    reg         norm_acc_bf16;
    reg         norm_stochastic;

    always @(posedge clk) begin
        norm_significand <= normalized[41:3];
        norm_sticky <= (normalized[2:0] != 3'd0);
        norm_exponent <= add_exponent + 10'd1 - {4'd0, leading_zeros};
        norm_sign <= add_sign;
        norm_zero <= (add_magnitude == 43'd0);
        norm_nan <= add_nan;
        norm_inf <= add_inf;
        norm_inf_sign <= add_inf_sign;
        norm_last <= add_last;
        norm_row <= add_row;
        norm_acc_bf16 <= add_acc_bf16;
        norm_stochastic <= add_stochastic;
    end

    // Step the generator once for every add
    wire [15:0] random;

    dpa_xorshift u_xorshift (
        .clk    (clk),
        .step   (add_valid),
        .load   (add_seed),
        .seed   (seed),
        .random (random)
    );

    // Split the kept fraction, the 16 bits below it and the sticky rest
    wire [22:0] kept = norm_acc_bf16 ? {norm_significand[38:32], 16'd0} : norm_significand[38:16];
    wire [15:0] below = norm_acc_bf16 ? norm_significand[31:16] : norm_significand[15:0];
    wire        rest = norm_acc_bf16 ? ((norm_significand[15:0] != 16'd0) || norm_sticky) : norm_sticky;
    wire        kept_odd = norm_acc_bf16 ? norm_significand[32] : norm_significand[16];

    // Decide the rounding increment
    // Stochastic rounding goes up when the random value carries out of the
    // 16 bits below the kept ones.
    wire        nearest_up = below[15] && ((below[14:0] != 15'd0) || rest || kept_odd);
    wire        stochastic_up = (below > ~random);
    wire        round_up = norm_stochastic ? stochastic_up : nearest_up;
    wire [23:0] increment = norm_acc_bf16 ? {7'd0, round_up, 16'd0} : {23'd0, round_up};
    wire [23:0] rounded = {1'b0, kept} + increment;

    // Check the range after rounding
    // A carry out of the fraction moves the result up one binade.
    wire [9:0]  final_exponent = norm_exponent + {9'd0, rounded[23]};
    wire        overflow = (final_exponent >= OVERFLOW_EXPONENT);
    wire        underflow = (final_exponent < UNDERFLOW_EXPONENT);
    wire [7:0]  field = final_exponent[7:0] - FP32_OFFSET[7:0];

    // Pack the result
    always @(posedge clk) begin
        if (norm_nan) begin
            round_value <= 32'h7FC00000;
        end else if (norm_inf) begin
            round_value <= {norm_inf_sign, 8'hFF, 23'd0};
        end else if (norm_zero || underflow) begin
            round_value <= 32'd0;
        end else if (overflow) begin
            round_value <= {norm_sign, 8'hFF, 23'd0};
        end else begin
            round_value <= {norm_sign, field, rounded[22:0]};
        end
        round_last <= norm_last;
        round_row <= norm_row;
    end

    // Track slots through the ring
    always @(posedge clk) begin
        if (reset) begin
            align_valid <= 1'b0;
            add_valid <= 1'b0;
            norm_valid <= 1'b0;
            round_valid <= 1'b0;
        end else begin
            align_valid <= valid;
            add_valid <= align_valid;
            norm_valid <= add_valid;
            round_valid <= norm_valid;
        end
    end

    assign result_write = round_valid && round_last;
    assign result_row = round_row;
    assign result_data = round_value;

endmodule
