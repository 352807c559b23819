// B permutation network

module dpa_bnet (
    input              clk,
    input              rst_n,
    input              scan_en,

    // Pattern registers
    input              pattern_write,
    input      [1:0]   pattern_index,
    input      [3:0]   pattern_stage,
    input      [31:0]  pattern_data,
    output reg [31:0]  pattern_read_data,

    // Read launched at edge 0
    input              read_valid,
    input              read_buf,
    input      [1:0]   read_lane,
    input      [1:0]   read_pattern,
    input              read_last,

    // Memory data at edge 1
    input      [511:0] bank0_data,
    input      [511:0] bank1_data,

    // Band output register at edge 5
    output reg [7:0]   b_valid,
    output reg [15:0]  b_lane,
    output reg [511:0] b_data,
    output reg         last_valid,
    output reg [1:0]   last_pattern
);

    // Pattern words, 11 stages for each pattern
    wire [31:0] pattern_word [0:43];
    wire [31:0] read_part [0:43];

    genvar word;
    generate
        for (word = 0; word < 44; word = word + 1) begin : g_pattern
            localparam integer INDEX = word / 11;
            localparam integer STAGE = word % 11;

            wire       hit;
            wire       select;
            wire       gated_clk;
            reg [31:0] value;

            assign hit = pattern_index == INDEX[1:0] & pattern_stage == STAGE[3:0];
            assign select = pattern_write & hit;

            dpa_clock_gate u_gate (
                .clk         (clk),
                .enable      (select | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!rst_n)
                    value <= 32'd0;
                else
                    value <= pattern_data;
            end

            assign pattern_word[word] = value;
            assign read_part[word] = {32{hit}} & value;
        end
    endgenerate

    // Read back a pattern word
    integer read_word;

    always @(*) begin
        pattern_read_data = 32'd0;
        for (read_word = 0; read_word < 44; read_word = read_word + 1) begin
            pattern_read_data = pattern_read_data | read_part[read_word];
        end
    end

    // Tag at the memory output
    reg       valid1;
    reg       buf1;
    reg [1:0] lane1;
    reg [1:0] pattern1;
    reg       last1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            buf1 <= 1'b0;
            lane1 <= 2'd0;
            pattern1 <= 2'd0;
            last1 <= 1'b0;
        end else begin
            valid1 <= read_valid;
            buf1 <= read_buf;
            lane1 <= read_lane;
            pattern1 <= read_pattern;
            last1 <= read_valid & read_last;
        end
    end

    // Tags of the network registers
    reg       valid2;
    reg [1:0] lane2;
    reg [1:0] pattern2;
    reg       last2;
    reg       valid3;
    reg [1:0] lane3;
    reg [1:0] pattern3;
    reg       last3;
    reg       valid4;
    reg [1:0] lane4;
    reg [1:0] pattern4;
    reg       last4;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            lane2 <= 2'd0;
            pattern2 <= 2'd0;
            last2 <= 1'b0;
            valid3 <= 1'b0;
            lane3 <= 2'd0;
            pattern3 <= 2'd0;
            last3 <= 1'b0;
            valid4 <= 1'b0;
            lane4 <= 2'd0;
            pattern4 <= 2'd0;
            last4 <= 1'b0;
        end else begin
            valid2 <= valid1;
            lane2 <= lane1;
            pattern2 <= pattern1;
            last2 <= last1;
            valid3 <= valid2;
            lane3 <= lane2;
            pattern3 <= pattern2;
            last3 <= last2;
            valid4 <= valid3;
            lane4 <= lane3;
            pattern4 <= pattern3;
            last4 <= last3;
        end
    end

    // Switch settings of each stage, from the pattern its word carries
    wire [31:0] swap [0:10];

    genvar s;
    generate
        for (s = 0; s < 11; s = s + 1) begin : g_cross
            wire [1:0] index;

            if (s < 4) begin : g_first
                assign index = pattern2;
            end else if (s < 8) begin : g_middle
                assign index = pattern3;
            end else begin : g_last
                assign index = pattern4;
            end

            assign swap[s] = index[1] ? (index[0] ? pattern_word[33 + s] : pattern_word[22 + s])
                                       : (index[0] ? pattern_word[11 + s] : pattern_word[s]);
        end
    endgenerate

    // Gated clocks of the data registers, each loaded only by a valid word
    wire clk2;
    wire clk3;
    wire clk4;
    wire clk5;

    dpa_clock_gate u_gate2 (
        .clk         (clk),
        .enable      (valid1 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk2)
    );

    dpa_clock_gate u_gate3 (
        .clk         (clk),
        .enable      (valid2 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk3)
    );

    dpa_clock_gate u_gate4 (
        .clk         (clk),
        .enable      (valid3 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk4)
    );

    dpa_clock_gate u_gate5 (
        .clk         (clk),
        .enable      (valid4 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk5)
    );

    // Input register after the buffer select
    reg [511:0] data2;

    always @(posedge clk2) begin
        data2 <= buf1 ? bank1_data : bank0_data;
    end

    // Stages 1 to 4, 5 to 8 and 9 to 11
    wire [511:0] stage_in  [0:10];
    wire [511:0] stage_out [0:10];
    reg  [511:0] data3;
    reg  [511:0] data4;

    generate
        for (s = 0; s < 11; s = s + 1) begin : g_stage
            if (s == 0) begin : g_from2
                assign stage_in[s] = data2;
            end else if (s == 4) begin : g_from3
                assign stage_in[s] = data3;
            end else if (s == 8) begin : g_from4
                assign stage_in[s] = data4;
            end else begin : g_chain
                assign stage_in[s] = stage_out[s - 1];
            end

            dpa_bnet_stage #(
                .STAGE (s)
            ) u_stage (
                .data_in  (stage_in[s]),
                .swap    (swap[s]),
                .data_out (stage_out[s])
            );
        end
    endgenerate

    always @(posedge clk3) begin
        data3 <= stage_out[3];
    end

    always @(posedge clk4) begin
        data4 <= stage_out[7];
    end

    always @(posedge clk5) begin
        b_data <= stage_out[10];
    end

    // Band output register, one tag copy for each tile
    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 8'd0;
            b_lane <= 16'd0;
            last_valid <= 1'b0;
            last_pattern <= 2'd0;
        end else begin
            b_valid <= {8{valid4}};
            b_lane <= {8{lane4}};
            last_valid <= last4;
            last_pattern <= pattern4;
        end
    end

endmodule
