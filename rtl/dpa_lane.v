// Dot-product lane

module dpa_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire [4:0]  column,
    input  wire        slot_valid,
    input  wire [1:0]  slot_row,
    input  wire        slot_first,
    input  wire        slot_last,
    input  wire        slot_half,
    input  wire [63:0] slot_a_data,
    input  wire [7:0]  slot_a_scale,
    input  wire        mode_bf16,
    input  wire        mode_a_e5m2,
    input  wire        mode_b_e5m2,
    input  wire        mode_acc_bf16,
    input  wire        mode_stochastic,
    input  wire [63:0] b_data,
    input  wire [7:0]  b_scale,
    input  wire [31:0] seed,
    output wire        result_write,
    output wire [1:0]  result_row,
    output wire [31:0] result_data
);

    // Slot control, one entry per stage ahead of the loop
    localparam STAGES = 6;

    reg  [STAGES-1:0]   stage_valid;
    reg  [STAGES-1:0]   stage_first;
    reg  [STAGES-1:0]   stage_last;
    reg  [2*STAGES-1:0] stage_row;
    reg  [STAGES-1:0]   stage_acc_bf16;
    reg  [STAGES-1:0]   stage_stochastic;
    reg                 stage_bf16;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], slot_valid};
        end
    end

    always @(posedge clk) begin
        stage_first <= {stage_first[STAGES-2:0], slot_first};
        stage_last <= {stage_last[STAGES-2:0], slot_last};
        stage_row <= {stage_row[2*STAGES-3:0], slot_row};
        stage_acc_bf16 <= {stage_acc_bf16[STAGES-2:0], mode_acc_bf16};
        stage_stochastic <= {stage_stochastic[STAGES-2:0], mode_stochastic};
        stage_bf16 <= mode_bf16;
    end

    // Hash the column index for the generator seed
    wire [5:0]  column_count = {1'b0, column} + 6'd1;
    wire [31:0] column_hash = {26'd0, column_count} * 32'h9E3779B9;

    // Decode and multiply
    wire [63:0] partial;
    wire [17:0] exponent_wide;
    wire [35:0] exponent_narrow;
    wire [7:0]  nonzero;
    wire [7:0]  product_sign;
    wire [8:0]  scale_sum;
    wire        product_nan;
    wire        product_inf;
    wire        product_inf_sign;

    dpa_lane_product u_product (
        .clk             (clk),
        .bf16            (mode_bf16),
        .a_e5m2          (mode_a_e5m2),
        .b_e5m2          (mode_b_e5m2),
        .half            (slot_half),
        .a_data          (slot_a_data),
        .b_data          (b_data),
        .a_scale         (slot_a_scale),
        .b_scale         (b_scale),
        .partial         (partial),
        .exponent_wide   (exponent_wide),
        .exponent_narrow (exponent_narrow),
        .nonzero         (nonzero),
        .sign            (product_sign),
        .scale_sum       (scale_sum),
        .group_nan       (product_nan),
        .group_inf       (product_inf),
        .group_inf_sign  (product_inf_sign)
    );

    // Align to the largest product
    wire [223:0] term;
    wire [7:0]   term_sign;
    wire [9:0]   group_exponent;
    wire         term_nan;
    wire         term_inf;
    wire         term_inf_sign;

    dpa_lane_align u_align (
        .clk             (clk),
        .bf16            (stage_bf16),
        .partial         (partial),
        .exponent_wide   (exponent_wide),
        .exponent_narrow (exponent_narrow),
        .nonzero         (nonzero),
        .sign            (product_sign),
        .scale_sum       (scale_sum),
        .group_nan       (product_nan),
        .group_inf       (product_inf),
        .group_inf_sign  (product_inf_sign),
        .term            (term),
        .term_sign       (term_sign),
        .group_exponent  (group_exponent),
        .term_nan        (term_nan),
        .term_inf        (term_inf),
        .term_inf_sign   (term_inf_sign)
    );

    // Sum the group and normalize it
    wire        value_sign;
    wire [30:0] value_significand;
    wire [9:0]  value_exponent;
    wire        value_zero;
    wire        value_nan;
    wire        value_inf;

    dpa_lane_sum u_sum (
        .clk               (clk),
        .term              (term),
        .term_sign         (term_sign),
        .group_exponent    (group_exponent),
        .term_nan          (term_nan),
        .term_inf          (term_inf),
        .term_inf_sign     (term_inf_sign),
        .value_sign        (value_sign),
        .value_significand (value_significand),
        .value_exponent    (value_exponent),
        .value_zero        (value_zero),
        .value_nan         (value_nan),
        .value_inf         (value_inf)
    );

    // Accumulate and round
    dpa_lane_accum u_accum (
        .clk               (clk),
        .reset             (reset),
        .valid             (stage_valid[STAGES-1]),
        .first             (stage_first[STAGES-1]),
        .last              (stage_last[STAGES-1]),
        .row               (stage_row[2*STAGES-1 -: 2]),
        .acc_bf16          (stage_acc_bf16[STAGES-1]),
        .stochastic        (stage_stochastic[STAGES-1]),
        .value_sign        (value_sign),
        .value_significand (value_significand),
        .value_exponent    (value_exponent),
        .value_zero        (value_zero),
        .value_nan         (value_nan),
        .value_inf         (value_inf),
        .seed              (seed ^ column_hash),
        .result_write      (result_write),
        .result_row        (result_row),
        .result_data       (result_data)
    );

endmodule
