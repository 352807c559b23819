// Lane group sum and normalization

module dpa_lane_sum (
    input  wire         clk,
    input  wire [223:0] term,
    input  wire [7:0]   term_sign,
    input  wire [9:0]   group_exponent,
    input  wire         term_nan,
    input  wire         term_inf,
    input  wire         term_inf_sign,
    output reg          value_sign,
    output reg  [30:0]  value_significand,
    output reg  [9:0]   value_exponent,
    output reg          value_zero,
    output reg          value_nan,
    output reg          value_inf
);

    // Adder tree stage registers
    reg  [31:0] group_sum;
    reg  [9:0]  sum_exponent;
    reg         sum_nan;
    reg         sum_inf;
    reg         sum_inf_sign;

    // Magnitude stage registers
    reg  [30:0] magnitude;
    reg  [9:0]  magnitude_exponent;
    reg         magnitude_sign;
    reg         magnitude_zero;
    reg         magnitude_nan;
    reg         magnitude_inf;

    wire [255:0] signed_term;
    wire [31:0]  group_sum_next;
    wire [30:0]  negated_sum;
    reg  [4:0]   leading_zeros;

    integer i;
    genvar k;

    // Apply the product signs
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_sign
            wire [31:0] extended = {4'd0, term[28*k +: 28]};

            assign signed_term[32*k +: 32] = term_sign[k] ? (32'd0 - extended) : extended;
        end
    endgenerate

    // Sum the eight terms, exactly in 32 bits
    assign group_sum_next = signed_term[31:0] + signed_term[63:32] + signed_term[95:64] + signed_term[127:96] + signed_term[159:128] + signed_term[191:160] + signed_term[223:192] + signed_term[255:224];

    always @(posedge clk) begin
        group_sum <= group_sum_next;
        sum_exponent <= group_exponent;
        sum_nan <= term_nan;
        sum_inf <= term_inf;
        sum_inf_sign <= term_inf_sign;
    end

    // Take the magnitude
    // The sum is below 2^31 in magnitude, so 31 bits hold it.
    assign negated_sum = 31'd0 - group_sum[30:0];

    always @(posedge clk) begin
        magnitude <= group_sum[31] ? negated_sum : group_sum[30:0];
        magnitude_exponent <= sum_exponent;
        magnitude_sign <= sum_inf ? sum_inf_sign : group_sum[31];
        magnitude_zero <= (group_sum == 32'd0);
        magnitude_nan <= sum_nan;
        magnitude_inf <= sum_inf;
    end

    // Count leading zeros
    always @(*) begin
        leading_zeros = 5'd0;
        for (i = 0; i < 31; i = i + 1) begin
            if (magnitude[i]) begin
                leading_zeros = 5'd30 - i[4:0];
            end
        end
    end

    // Normalize so that bit 30 is set
    always @(posedge clk) begin
        value_sign <= magnitude_sign;
        value_significand <= magnitude << leading_zeros;
        value_exponent <= magnitude_exponent - {5'd0, leading_zeros};
        value_zero <= magnitude_zero;
        value_nan <= magnitude_nan;
        value_inf <= magnitude_inf;
    end

endmodule
