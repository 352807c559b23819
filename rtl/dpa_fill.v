// Fill port

module dpa_fill (
    input              clk,
    input              rst_n,
    input              scan_en,

    // Fill port
    input              fill_valid,
    input      [11:0]  fill_addr,
    input      [255:0] fill_data,
    output             fill_ready,

    // Buffer flags, A0 A1 B0 B1
    output     [3:0]   buffer_full,
    output     [1:0]   a_full_next,
    output     [1:0]   a_filling,
    input      [1:0]   a_release,
    input      [1:0]   b_release,

    // A memory writes
    output     [1:0]   a_write,
    output     [7:0]   a_write_address,
    output     [63:0]  a_write_data,

    // B memory writes, two memories of a buffer at once
    output     [7:0]   b_write,
    output     [7:0]   b_write_address,
    output     [255:0] b_write_data,

    // A scale read
    input              scale_buf,
    input      [1:0]   scale_row,
    input      [3:0]   scale_block,
    output     [7:0]   scale,

    // B scale bus
    output reg         bsc_valid,
    output reg         bsc_buf,
    output reg [3:0]   bsc_block,
    output reg [255:0] bsc_data
);

    localparam A_BEATS = 7'd66;
    localparam B_BEATS = 10'd528;

    // Two-entry queue
    reg         head_valid;
    reg [11:0]  head_addr;
    reg [255:0] head_data;
    reg         tail_valid;
    reg [11:0]  tail_addr;
    reg [255:0] tail_data;
    reg         ready_q;

    wire take;

    assign fill_ready = ready_q & rst_n;
    assign take = fill_valid & fill_ready;

    // Decode the head beat
    wire [1:0] region;
    wire       head_buf;
    wire       is_a_data;
    wire       is_b_data;
    wire       is_a_scale;
    wire       is_b_scale;

    assign region = head_addr[11:10];
    assign head_buf = head_addr[9];
    assign is_a_data = region == 2'd0;
    assign is_b_data = region == 2'd1;
    assign is_a_scale = region == 2'd2;
    assign is_b_scale = region == 2'd3;

    // Holding register state
    reg       hold_valid;
    reg       hold_buf;
    reg [5:0] hold_beat;
    reg [1:0] hold_index;

    wire hold_free;
    wire hold_done;

    assign hold_free = ~hold_valid | hold_index == 2'd3;
    assign hold_done = hold_valid & hold_index == 2'd3;

    // Flags and open buffers
    wire [1:0] a_full_q;
    wire [1:0] b_full_q;
    wire [1:0] a_open;
    wire [1:0] b_open;

    assign a_open = ~a_full_q | a_release;
    assign b_open = ~b_full_q | b_release;

    // Process the head beat when its buffer is open
    wire pop;

    assign pop = head_valid & (is_a_data ? a_open[head_buf] & hold_free
                             : is_a_scale ? a_open[head_buf]
                             : b_open[head_buf]);

    // Advance the queue
    wire head_valid_next;
    wire tail_valid_next;

    assign head_valid_next = (head_valid & ~pop) | tail_valid | take;
    assign tail_valid_next = head_valid & ~pop & (tail_valid | take);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            ready_q <= 1'b1;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
            ready_q <= ~tail_valid_next;
        end
    end

    // Load a free entry in every cycle. Only the valid bits wait on fill_valid, which arrives late.
    always @(posedge clk) begin
        if (head_valid & pop & tail_valid) begin
            head_addr <= tail_addr;
            head_data <= tail_data;
        end else if (~head_valid | pop) begin
            head_addr <= fill_addr;
            head_data <= fill_data;
        end
    end

    always @(posedge clk) begin
        if (~tail_valid) begin
            tail_addr <= fill_addr;
            tail_data <= fill_data;
        end
    end

    // A holding register
    wire        hold_load;
    wire        hold_clk;
    reg [255:0] hold_data;

    assign hold_load = pop & is_a_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_buf <= 1'b0;
            hold_beat <= 6'd0;
            hold_index <= 2'd0;
        end else if (hold_load) begin
            hold_valid <= 1'b1;
            hold_buf <= head_buf;
            hold_beat <= head_addr[5:0];
            hold_index <= 2'd0;
        end else if (hold_valid) begin
            hold_valid <= ~hold_done;
            hold_index <= hold_index + 2'd1;
        end
    end

    dpa_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= head_data;
    end

    // Write one A word a cycle from the holding register
    assign a_write[0] = hold_valid & ~hold_buf;
    assign a_write[1] = hold_valid & hold_buf;
    assign a_write_address = {hold_beat, hold_index};
    assign a_write_data = hold_data[64*hold_index +: 64];

    // Write B data straight from the head
    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_b_write
            localparam integer BUFFER = q / 4;
            localparam integer HALF = (q / 2) % 2;

            assign b_write[q] = pop & is_b_data & head_buf == BUFFER[0] & head_addr[0] == HALF[0];
        end
    endgenerate

    assign b_write_address = head_addr[8:1];
    assign b_write_data = head_data;

    // A scale registers, two beats for each buffer
    wire [255:0] scale_word [0:3];

    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_scale
            localparam integer BUFFER = beat / 2;
            localparam integer INDEX = beat % 2;

            wire        load;
            wire        gated_clk;
            reg [255:0] value;

            assign load = pop & is_a_scale & head_buf == BUFFER[0] & head_addr[0] == INDEX[0];

            dpa_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= head_data;
            end

            assign scale_word[beat] = value;
        end
    endgenerate

    // Read the scale of a row and block
    wire [255:0] scale_beat;

    assign scale_beat = scale_word[{scale_buf, scale_row[1]}];
    assign scale = scale_beat[8*{scale_row[0], scale_block} +: 8];

    // Send B scales to the tiles
    wire bsc_load;
    wire bsc_clk;

    assign bsc_load = pop & is_b_scale;

    always @(posedge clk) begin
        if (!rst_n) begin
            bsc_valid <= 1'b0;
            bsc_buf <= 1'b0;
            bsc_block <= 4'd0;
        end else begin
            bsc_valid <= bsc_load;
            bsc_buf <= bsc_load & head_buf;
            bsc_block <= bsc_load ? head_addr[3:0] : 4'd0;
        end
    end

    dpa_clock_gate u_bsc_gate (
        .clk         (clk),
        .enable      (bsc_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bsc_clk)
    );

    always @(posedge bsc_clk) begin
        bsc_data <= head_data;
    end

    // Count completed beats of every buffer
    genvar x;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_count
            wire       hold_step;
            wire       scale_step;
            wire       scale_ready;
            wire       b_step;
            wire [6:0] a_count_next;
            wire [9:0] b_count_next;
            reg  [6:0] a_count;
            reg  [9:0] b_count;
            reg        a_full;
            reg        b_full;
            reg        a_one_left;
            reg        a_two_left;

            assign hold_step = hold_done & hold_buf == x;
            assign scale_step = pop & is_a_scale & head_buf == x;
            assign b_step = pop & (is_b_data | is_b_scale) & head_buf == x;
            assign a_count_next = (a_release[x] ? 7'd0 : a_count) + {6'd0, hold_step} + {6'd0, scale_step};
            assign b_count_next = (b_release[x] ? 10'd0 : b_count) + {9'd0, b_step};

            // Take the full flag of the next cycle from registers only, since the sequencer waits on it.
            // A scale beat for a buffer that is not full always pops, whatever the release.
            assign scale_ready = head_valid & is_a_scale & head_buf == x & ~a_full;
            assign a_full_next[x] = (a_full & ~a_release[x])
                                  | (a_one_left & (hold_step | scale_ready))
                                  | (a_two_left & hold_step & scale_ready);

            always @(posedge clk) begin
                if (!rst_n) begin
                    a_count <= 7'd0;
                    b_count <= 10'd0;
                    a_full <= 1'b0;
                    b_full <= 1'b0;
                    a_one_left <= 1'b0;
                    a_two_left <= 1'b0;
                end else begin
                    a_count <= a_count_next;
                    a_one_left <= a_count_next == A_BEATS - 7'd1;
                    a_two_left <= a_count_next == A_BEATS - 7'd2;
                    b_count <= b_count_next;
                    a_full <= a_full_next[x];
                    b_full <= (b_full & ~b_release[x]) | b_count_next == B_BEATS;
                end
            end

            assign a_full_q[x] = a_full;
            assign b_full_q[x] = b_full;

            assign a_filling[x] = hold_valid & hold_buf == x;
        end
    endgenerate

    assign buffer_full = {b_full_q, a_full_q};

endmodule
