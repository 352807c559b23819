// Result collector

module dpa_result #(
    parameter LANES = 4
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // Tile result registers, tile t in sum_data[32t+31:32t]
    input              sum_done,
    input      [255:0] sum_data,
    output reg [1:0]   sum_lane,
    output reg [1:0]   sum_row,

    // Result port
    output             res_valid,
    output reg [127:0] res_data,
    input              res_ready,
    output             result_done
);

    localparam [1:0] LAST_LANE = LANES[1:0] - 2'd1;

    reg       busy;
    reg [1:0] lane;
    reg       issuing;
    reg [1:0] issue_row;
    reg       select_valid;
    reg       capture1;
    reg [1:0] capture1_row;
    reg       capture2;
    reg [1:0] capture2_row;
    reg       lane_ready;
    reg [2:0] tile;
    reg       res_valid_q;
    reg       res_last;

    wire send;
    wire taken;
    wire lane_end;

    assign res_valid = res_valid_q & rst_n;
    assign taken = res_valid & res_ready;
    assign send = lane_ready & (~res_valid_q | res_ready);
    assign lane_end = send & tile == 3'd7;
    assign result_done = taken & res_last;

    // Walk the rows of one lane in all tiles, then send its eight beats
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            lane <= 2'd0;
            issuing <= 1'b0;
            issue_row <= 2'd0;
            select_valid <= 1'b0;
            sum_lane <= 2'd0;
            sum_row <= 2'd0;
            capture1 <= 1'b0;
            capture1_row <= 2'd0;
            capture2 <= 1'b0;
            capture2_row <= 2'd0;
            lane_ready <= 1'b0;
            tile <= 3'd0;
        end else begin
            // Select one row of every tile a cycle
            select_valid <= issuing;
            if (issuing) begin
                sum_lane <= lane;
                sum_row <= issue_row;
                issue_row <= issue_row + 2'd1;
                issuing <= issue_row != 2'd3;
            end

            // Follow the select through the tile registers
            capture1 <= select_valid;
            capture1_row <= sum_row;
            capture2 <= capture1;
            capture2_row <= capture1_row;

            // Start a pass, or the next lane once the buffer is free
            if (~busy & sum_done) begin
                busy <= 1'b1;
                lane <= 2'd0;
                issuing <= 1'b1;
                issue_row <= 2'd0;
            end else if (lane_end & lane != LAST_LANE) begin
                lane <= lane + 2'd1;
                issuing <= 1'b1;
                issue_row <= 2'd0;
            end else if (lane_end) begin
                busy <= 1'b0;
            end

            // Count the beats of the buffered lane
            if (capture2 & capture2_row == 2'd3) begin
                lane_ready <= 1'b1;
                tile <= 3'd0;
            end else if (send) begin
                lane_ready <= tile != 3'd7;
                tile <= tile + 3'd1;
            end
        end
    end

    // Lane buffer, one gated row of all tiles at a time
    wire [255:0] row_word [0:3];

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_row
            wire        gated_clk;
            reg [255:0] value;

            dpa_clock_gate u_gate (
                .clk         (clk),
                .enable      ((capture2 & capture2_row == r) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= sum_data;
            end

            assign row_word[r] = value;
        end
    endgenerate

    // Output register
    wire res_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
            res_last <= 1'b0;
        end else if (send) begin
            res_valid_q <= 1'b1;
            res_last <= lane == LAST_LANE & tile == 3'd7;
        end else if (taken) begin
            res_valid_q <= 1'b0;
        end
    end

    dpa_clock_gate u_res_gate (
        .clk         (clk),
        .enable      (send | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (res_clk)
    );

    always @(posedge res_clk) begin
        res_data <= {row_word[3][32*tile +: 32], row_word[2][32*tile +: 32],
                     row_word[1][32*tile +: 32], row_word[0][32*tile +: 32]};
    end

endmodule
