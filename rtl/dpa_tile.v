// Dot-product tile

module dpa_tile #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  tile_id,
    input  wire        a_valid,
    input  wire [1:0]  a_row,
    input  wire        a_first,
    input  wire        a_last,
    input  wire        a_load,
    input  wire        a_half,
    input  wire [63:0] a_data,
    input  wire [7:0]  a_scale,
    input  wire        a_bbuf,
    input  wire [3:0]  a_block,
    input  wire        ctl_bf16,
    input  wire        ctl_a_e5m2,
    input  wire        ctl_b_e5m2,
    input  wire        ctl_acc_bf16,
    input  wire        ctl_stochastic,
    input  wire [31:0] ctl_seed,
    input  wire        b_valid,
    input  wire [1:0]  b_lane,
    input  wire [63:0] b_data,
    input  wire        bsc_valid,
    input  wire        bsc_buf,
    input  wire [3:0]  bsc_block,
    input  wire [31:0] bsc_data,
    input  wire [1:0]  sum_lane,
    input  wire [1:0]  sum_row,
    output reg  [31:0] sum_data,
    output reg         sum_done,
    input  wire        scan_en,
    // Scan chains are stitched by the flow, so the RTL leaves these open
    // verilator lint_off UNUSEDSIGNAL
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]  scan_out
);

    localparam SCALE_WIDTH = 8 * LANES;

    // Input register
    reg         in_reset;
    reg  [2:0]  tile_id_q;
    reg         a_valid_q;
    reg  [1:0]  a_row_q;
    reg         a_first_q;
    reg         a_last_q;
    reg         a_load_q;
    reg         a_half_q;
    reg  [63:0] a_data_q;
    reg  [7:0]  a_scale_q;
    reg         a_bbuf_q;
    reg  [3:0]  a_block_q;
    reg         ctl_bf16_q;
    reg         ctl_a_e5m2_q;
    reg         ctl_b_e5m2_q;
    reg         ctl_acc_bf16_q;
    reg         ctl_stochastic_q;
    reg  [31:0] ctl_seed_q;
    reg         b_valid_q;
    reg  [1:0]  b_lane_q;
    reg  [63:0] b_data_q;
    reg         bsc_valid_q;
    reg         bsc_buf_q;
    reg  [3:0]  bsc_block_q;
    reg  [SCALE_WIDTH-1:0] bsc_data_q;
    reg  [1:0]  sum_lane_q;
    reg  [1:0]  sum_row_q;

    always @(posedge clk) begin
        in_reset <= !rst_n;
        tile_id_q <= tile_id;
        a_row_q <= a_row;
        a_first_q <= a_first;
        a_last_q <= a_last;
        a_load_q <= a_load;
        a_half_q <= a_half;
        a_data_q <= a_data;
        a_scale_q <= a_scale;
        a_bbuf_q <= a_bbuf;
        a_block_q <= a_block;
        ctl_bf16_q <= ctl_bf16;
        ctl_a_e5m2_q <= ctl_a_e5m2;
        ctl_b_e5m2_q <= ctl_b_e5m2;
        ctl_acc_bf16_q <= ctl_acc_bf16;
        ctl_stochastic_q <= ctl_stochastic;
        ctl_seed_q <= ctl_seed;
        b_lane_q <= b_lane;
        b_data_q <= b_data;
        bsc_buf_q <= bsc_buf;
        bsc_block_q <= bsc_block;
        bsc_data_q <= bsc_data[SCALE_WIDTH-1:0];
        sum_lane_q <= sum_lane;
        sum_row_q <= sum_row;
    end

    always @(posedge clk) begin
        if (in_reset) begin
            a_valid_q <= 1'b0;
            b_valid_q <= 1'b0;
            bsc_valid_q <= 1'b0;
        end else begin
            a_valid_q <= a_valid;
            b_valid_q <= b_valid;
            bsc_valid_q <= bsc_valid;
        end
    end

    // Slot register shared by the lanes
    reg         slot_valid;
    reg  [1:0]  slot_row;
    reg         slot_first;
    reg         slot_last;
    reg         slot_half;
    reg  [63:0] slot_a_data;
    reg  [7:0]  slot_a_scale;
    reg         slot_bf16;
    reg         slot_a_e5m2;
    reg         slot_b_e5m2;
    reg         slot_acc_bf16;
    reg         slot_stochastic;

    always @(posedge clk) begin
        if (in_reset) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= a_valid_q;
        end
    end

    always @(posedge clk) begin
        slot_row <= a_row_q;
        slot_first <= a_first_q;
        slot_last <= a_last_q;
        slot_half <= a_half_q;
        slot_a_data <= a_data_q;
        slot_a_scale <= a_scale_q;
        slot_bf16 <= ctl_bf16_q;
        slot_a_e5m2 <= ctl_a_e5m2_q;
        slot_b_e5m2 <= ctl_b_e5m2_q;
        slot_acc_bf16 <= ctl_acc_bf16_q;
        slot_stochastic <= ctl_stochastic_q;
    end

    // Hold the pass seed
    // The lanes read it about ten cycles after the first slot, when that slot
    // reaches their generators. A pass lasts at least 256 cycles, so the next
    // seed never arrives before the current one has been used.
    reg  [31:0] pass_seed;
    wire        seed_load = a_valid_q && a_first_q && (a_row_q == 2'd0);

    always @(posedge clk) begin
        if (seed_load) begin
            pass_seed <= ctl_seed_q;
        end
    end

    // B scale store, one gated entry per buffer and block
    wire [32*SCALE_WIDTH-1:0] scale_store;

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_scale_entry
            wire [4:0]             entry_index = entry;
            wire                   entry_write = bsc_valid_q && ({bsc_buf_q, bsc_block_q} == entry_index);
            wire                   entry_clk;
            reg  [SCALE_WIDTH-1:0] entry_scales;

            dpa_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write || in_reset),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_scales <= bsc_data_q;
            end

            assign scale_store[SCALE_WIDTH*entry +: SCALE_WIDTH] = entry_scales;
        end
    endgenerate

    // Scale entry of the group being loaded
    wire [SCALE_WIDTH-1:0] load_scales = scale_store[SCALE_WIDTH*{a_bbuf_q, a_block_q} +: SCALE_WIDTH];
    wire                   working_load = a_valid_q && a_load_q;

    // Lanes with their B registers
    wire [511:0] result_flat;
    wire         first_lane_write;
    wire [1:0]   first_lane_row;

    genvar lane;
    genvar row;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            if (lane < LANES) begin : g_present
                wire [1:0]  lane_index = lane;
                wire        staging_clk;
                wire        working_clk;
                reg  [63:0] staging;
                reg  [63:0] working;
                reg  [7:0]  working_scale;
                wire        lane_write;
                wire [1:0]  lane_row;
                wire [31:0] lane_data;

                // Staging register, loaded from the B input
                dpa_clock_gate u_staging_gate (
                    .clk         (clk),
                    .enable      ((b_valid_q && (b_lane_q == lane_index)) || in_reset),
                    .test_enable (scan_en),
                    .gated_clk   (staging_clk)
                );

                always @(posedge staging_clk) begin
                    staging <= b_data_q;
                end

                // Working register and block scale, loaded at the rotation boundary
                dpa_clock_gate u_working_gate (
                    .clk         (clk),
                    .enable      (working_load || in_reset),
                    .test_enable (scan_en),
                    .gated_clk   (working_clk)
                );

                always @(posedge working_clk) begin
                    working <= staging;
                    working_scale <= load_scales[8*lane +: 8];
                end

                dpa_lane u_lane (
                    .clk             (clk),
                    .reset           (in_reset),
                    .column          ({lane_index, tile_id_q}),
                    .slot_valid      (slot_valid),
                    .slot_row        (slot_row),
                    .slot_first      (slot_first),
                    .slot_last       (slot_last),
                    .slot_half       (slot_half),
                    .slot_a_data     (slot_a_data),
                    .slot_a_scale    (slot_a_scale),
                    .mode_bf16       (slot_bf16),
                    .mode_a_e5m2     (slot_a_e5m2),
                    .mode_b_e5m2     (slot_b_e5m2),
                    .mode_acc_bf16   (slot_acc_bf16),
                    .mode_stochastic (slot_stochastic),
                    .b_data          (working),
                    .b_scale         (working_scale),
                    .seed            (pass_seed),
                    .result_write    (lane_write),
                    .result_row      (lane_row),
                    .result_data     (lane_data)
                );

                // Result registers, one gated word per row
                for (row = 0; row < 4; row = row + 1) begin : g_result
                    wire [1:0]  row_index = row;
                    wire        result_clk;
                    reg  [31:0] result;

                    dpa_clock_gate u_result_gate (
                        .clk         (clk),
                        .enable      ((lane_write && (lane_row == row_index)) || in_reset),
                        .test_enable (scan_en),
                        .gated_clk   (result_clk)
                    );

                    always @(posedge result_clk) begin
                        result <= lane_data;
                    end

                    assign result_flat[128*lane + 32*row +: 32] = result;
                end

                if (lane == 0) begin : g_done_source
                    assign first_lane_write = lane_write;
                    assign first_lane_row = lane_row;
                end
            end else begin : g_absent
                assign result_flat[128*lane +: 128] = 128'd0;
            end
        end
    endgenerate

    // Result read port
    always @(posedge clk) begin
        sum_data <= result_flat[32*{sum_lane_q, sum_row_q} +: 32];
    end

    // Flag the pass complete once row 3 is written
    always @(posedge clk) begin
        if (in_reset) begin
            sum_done <= 1'b0;
        end else begin
            sum_done <= first_lane_write && (first_lane_row == 2'd3);
        end
    end

    assign scan_out = 4'd0;

endmodule
