// Pass sequencer

module dpa_seq (
    input              clk,
    input              rst_n,

    // Command port
    input              cmd_valid,
    input      [17:0]  cmd_data,
    output             cmd_ready,
    input              pattern_arm,

    // Buffer flags, A0 A1 B0 B1
    input      [3:0]   buffer_full,
    input      [1:0]   a_full_next,
    input      [1:0]   a_filling,
    output     [1:0]   a_release,
    output     [1:0]   b_release,

    // B read, launched at edge 0
    output reg         b_read,
    output reg         b_read_buf,
    output reg [7:0]   b_read_address,
    output reg [1:0]   b_read_lane,
    output reg [1:0]   b_read_pattern,
    output reg         b_read_last,

    // Last B word of a pass in the band output register
    input              net_last,
    input      [1:0]   net_last_pattern,

    // A read, launched 7 cycles after the B read of the same slot
    output reg         a_read,
    output reg         a_read_buf,
    output reg [7:0]   a_read_address,
    input      [7:0]   a_read_scale,
    input      [63:0]  amem0_data,
    input      [63:0]  amem1_data,

    // A broadcast register
    output reg         a_valid,
    output reg [1:0]   a_row,
    output reg         a_first,
    output reg         a_last,
    output reg         a_load,
    output reg         a_half,
    output reg [63:0]  a_data,
    output reg [7:0]   a_scale,
    output reg         a_bbuf,
    output reg [3:0]   a_block,
    output reg         ctl_bf16,
    output reg         ctl_a_e5m2,
    output reg         ctl_b_e5m2,
    output reg         ctl_acc_bf16,
    output reg         ctl_stochastic,
    output reg [31:0]  ctl_seed,

    // Seed memory port
    output reg         seed_enable,
    output reg         seed_write,
    output     [6:0]   seed_address,
    output     [63:0]  seed_write_data,
    input      [63:0]  seed_read_data,

    // Seed access from the register file
    input              seed_request,
    input              seed_request_write,
    input      [6:0]   seed_request_index,
    input      [63:0]  seed_request_data,
    output reg         seed_grant,

    // Last result beat of a pass taken
    input              result_done,

    // Status
    output     [3:0]   pattern_in_use,
    output     [2:0]   queue_count,
    output             pass_running,
    output             results_waiting
);

    // Command fields
    localparam A_BUF = 0;
    localparam B_BUF = 1;
    localparam A_RELEASE = 2;
    localparam B_RELEASE = 3;
    localparam BF16 = 4;
    localparam PATTERN = 9;
    localparam STREAM = 11;

    // Command queue of four
    reg  [17:0] queue [0:3];
    reg  [1:0]  queue_head;
    reg  [2:0]  queue_size;
    reg         cmd_ready_q;
    wire        take;
    wire        pop;
    wire [2:0]  queue_size_next;
    wire [1:0]  queue_tail;
    wire [17:0] head_command;
    wire        head_valid;

    assign cmd_ready = cmd_ready_q & rst_n;
    assign take = cmd_valid & cmd_ready;
    assign queue_size_next = queue_size + {2'd0, take} - {2'd0, pop};
    assign queue_tail = queue_head + queue_size[1:0];
    assign head_command = queue[queue_head];
    assign head_valid = queue_size != 3'd0;

    // Leave the pop of this cycle out of cmd_ready, which keeps the pass start off the port's path.
    // Drop cmd_ready in the cycle of a pattern write, so that no command is taken as a pattern changes.
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_size <= 3'd0;
            cmd_ready_q <= 1'b1;
        end else begin
            queue_head <= queue_head + {1'b0, pop};
            queue_size <= queue_size_next;
            cmd_ready_q <= queue_size + {2'd0, take} != 3'd4 & ~pattern_arm;
        end
    end

    // Load the free tail entry in every cycle. Only the count waits on cmd_valid, which arrives late.
    always @(posedge clk) begin
        if (cmd_ready_q)
            queue[queue_tail] <= cmd_data;
    end

    assign queue_count = queue_size;

    // Count commands and passes on each pattern until their last word has left the network
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_in_use
            reg  [2:0] count;
            wire       up;
            wire       down;

            assign up = take & cmd_data[10:9] == p;
            assign down = net_last & net_last_pattern == p;

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 3'd0;
                else
                    count <= count + {2'd0, up} - {2'd0, down};
            end

            assign pattern_in_use[p] = count != 3'd0;
        end
    endgenerate

    // Rotation position of the next launch
    reg [1:0] phase;

    always @(posedge clk) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // B release timer
    reg       release_active;
    reg       release_buf;
    reg [3:0] release_count;

    assign b_release[0] = release_active & release_count == 4'd12 & ~release_buf;
    assign b_release[1] = release_active & release_count == 4'd12 & release_buf;

    // B stream state
    reg         b_busy;
    reg  [8:0]  b_slot;
    reg  [17:0] b_pass;
    reg         outstanding;
    wire        abort;

    wire [17:0] b_command;
    wire [8:0]  b_slot_now;
    wire        b_bf16;
    wire [8:0]  last_rotation;
    wire [8:0]  b_last_slot;
    wire        b_hold;
    wire        b_open;
    wire        a_hopeful;
    wire        b_start;
    wire        b_step;
    wire        b_launch;
    wire        b_reads;
    wire [7:0]  b_word;
    wire        b_last_word;

    assign b_command = b_busy ? b_pass : head_command;
    assign b_slot_now = b_busy ? b_slot : 9'd0;
    assign b_bf16 = b_command[BF16];
    assign last_rotation = b_bf16 ? 9'd508 : 9'd252;
    assign b_last_slot = b_bf16 ? 9'd511 : 9'd255;

    // Hold the last rotation until the previous results are out
    assign b_hold = b_slot == last_rotation & (outstanding | phase != 2'd0);

    // Start on a full B buffer whose release is not pending, and an A buffer that is full or filling.
    // The A buffer is checked again at the first A slot, 7 cycles later.
    assign b_open = buffer_full[{1'b1, head_command[B_BUF]}] & ~(release_active & release_buf == head_command[B_BUF]);
    assign a_hopeful = buffer_full[{1'b0, head_command[A_BUF]}] | a_filling[head_command[A_BUF]];
    assign b_start = ~b_busy & head_valid & phase == 2'd0 & b_open & a_hopeful;
    assign b_step = b_busy & ~b_hold & ~abort;
    assign b_launch = b_start | b_step;

    // BF16 reads B in even rotations only
    assign b_reads = ~b_bf16 | ~b_slot_now[2];
    assign b_word = b_bf16 ? {b_slot_now[8:3], b_slot_now[1:0]} : b_slot_now[7:0];
    assign b_last_word = b_slot_now == (b_bf16 ? 9'd507 : 9'd255);

    always @(posedge clk) begin
        if (!rst_n) begin
            b_busy <= 1'b0;
            b_slot <= 9'd0;
            outstanding <= 1'b0;
        end else begin
            if (abort)
                b_busy <= 1'b0;
            else if (b_start)
                b_busy <= 1'b1;
            else if (b_step & b_slot == b_last_slot)
                b_busy <= 1'b0;
            if (b_launch)
                b_slot <= b_slot_now + 9'd1;
            if (b_step & b_slot == last_rotation)
                outstanding <= 1'b1;
            else if (result_done)
                outstanding <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (b_start)
            b_pass <= head_command;
    end

    // Launch the B read, with a zero tag in idle slots
    always @(posedge clk) begin
        if (!rst_n) begin
            b_read <= 1'b0;
            b_read_buf <= 1'b0;
            b_read_address <= 8'd0;
            b_read_lane <= 2'd0;
            b_read_pattern <= 2'd0;
            b_read_last <= 1'b0;
        end else begin
            b_read <= b_launch & b_reads;
            b_read_buf <= b_launch & b_command[B_BUF];
            b_read_address <= b_word;
            b_read_lane <= b_slot_now[1:0];
            b_read_pattern <= b_launch ? b_command[PATTERN +: 2] : 2'd0;
            b_read_last <= b_launch & b_last_word;
        end
    end

    // Start the B release timer at the last B read
    always @(posedge clk) begin
        if (!rst_n) begin
            release_active <= 1'b0;
            release_buf <= 1'b0;
            release_count <= 4'd0;
        end else if (b_launch & b_reads & b_last_word & b_command[B_RELEASE]) begin
            release_active <= 1'b1;
            release_buf <= b_command[B_BUF];
            release_count <= 4'd0;
        end else if (release_active) begin
            release_active <= release_count != 4'd12;
            release_count <= release_count + 4'd1;
        end
    end

    // Delay the slots by 7 cycles toward the A stream
    reg [6:0] delay_valid;
    reg [6:0] delay_first;

    always @(posedge clk) begin
        if (!rst_n | abort) begin
            delay_valid <= 7'd0;
            delay_first <= 7'd0;
        end else begin
            delay_valid <= {delay_valid[5:0], b_launch};
            delay_first <= {delay_first[5:0], b_launch & b_slot_now == 9'd0};
        end
    end

    // Confirm a pass at its first A slot, or restart its B stream when the A buffer is not full
    reg         a_busy;
    reg  [8:0]  a_slot;
    reg  [17:0] a_pass;
    wire        slot_valid;
    wire        slot_first;
    wire        confirm;
    wire        a_step;
    wire        a_launch;
    wire [17:0] a_command;
    wire [8:0]  a_slot_now;
    wire        a_bf16;
    wire        a_final;

    assign slot_valid = delay_valid[6];
    assign slot_first = delay_first[6];
    assign confirm = slot_valid & slot_first & a_full_next[b_pass[A_BUF]];
    assign abort = slot_valid & slot_first & ~a_full_next[b_pass[A_BUF]];
    assign a_step = slot_valid & ~slot_first;
    assign a_launch = confirm | a_step;
    assign pop = confirm;

    assign a_command = slot_first ? b_pass : a_pass;
    assign a_slot_now = slot_first ? 9'd0 : a_slot;
    assign a_bf16 = a_command[BF16];
    assign a_final = a_slot_now == (a_bf16 ? 9'd511 : 9'd255);

    always @(posedge clk) begin
        if (!rst_n) begin
            a_busy <= 1'b0;
            a_slot <= 9'd0;
        end else begin
            if (confirm)
                a_busy <= 1'b1;
            else if (a_step & a_final)
                a_busy <= 1'b0;
            if (a_launch)
                a_slot <= a_slot_now + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (confirm)
            a_pass <= b_pass;
    end

    assign pass_running = a_busy;
    assign results_waiting = outstanding;

    // Launch the A read, with a zero tag in idle slots
    reg       first0;
    reg       last0;
    reg       load0;
    reg       half0;
    reg       bbuf0;
    reg [4:0] control0;
    reg       release0;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_read <= 1'b0;
            a_read_buf <= 1'b0;
            a_read_address <= 8'd0;
            first0 <= 1'b0;
            last0 <= 1'b0;
            load0 <= 1'b0;
            half0 <= 1'b0;
            bbuf0 <= 1'b0;
            control0 <= 5'd0;
            release0 <= 1'b0;
        end else begin
            a_read <= a_launch;
            a_read_buf <= a_launch & a_command[A_BUF];
            a_read_address <= a_bf16 ? {a_slot_now[8:3], a_slot_now[1:0]} : a_slot_now[7:0];
            first0 <= a_launch & a_slot_now[8:2] == 7'd0;
            last0 <= a_launch & (a_bf16 ? a_slot_now[8:2] == 7'd127 : a_slot_now[7:2] == 6'd63);
            load0 <= a_launch & a_slot_now[1:0] == 2'd0 & ~(a_bf16 & a_slot_now[2]);
            half0 <= a_launch & a_bf16 & a_slot_now[2];
            bbuf0 <= a_launch & a_command[B_BUF];
            control0 <= a_launch ? a_command[8:4] : 5'd0;
            release0 <= a_launch & a_final & a_command[A_RELEASE];
        end
    end

    // Release the A buffer in the cycle of its last read
    assign a_release[0] = a_read & release0 & ~a_read_buf;
    assign a_release[1] = a_read & release0 & a_read_buf;

    // Carry the tag and the scale beside the memory access
    reg       valid1;
    reg       buf1;
    reg       first1;
    reg       last1;
    reg       load1;
    reg       half1;
    reg       bbuf1;
    reg [1:0] row1;
    reg [3:0] block1;
    reg [4:0] control1;
    reg [7:0] scale1;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            buf1 <= 1'b0;
            first1 <= 1'b0;
            last1 <= 1'b0;
            load1 <= 1'b0;
            half1 <= 1'b0;
            bbuf1 <= 1'b0;
            row1 <= 2'd0;
            block1 <= 4'd0;
            control1 <= 5'd0;
        end else begin
            valid1 <= a_read;
            buf1 <= a_read_buf;
            first1 <= first0;
            last1 <= last0;
            load1 <= load0;
            half1 <= half0;
            bbuf1 <= bbuf0;
            row1 <= a_read_address[1:0];
            block1 <= a_read_address[7:4];
            control1 <= control0;
        end
    end

    always @(posedge clk) begin
        scale1 <= a_read_scale;
    end

    // Broadcast register at the west end of the band
    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_row <= 2'd0;
            a_first <= 1'b0;
            a_last <= 1'b0;
            a_load <= 1'b0;
            a_half <= 1'b0;
            a_bbuf <= 1'b0;
            a_block <= 4'd0;
            ctl_bf16 <= 1'b0;
            ctl_a_e5m2 <= 1'b0;
            ctl_b_e5m2 <= 1'b0;
            ctl_acc_bf16 <= 1'b0;
            ctl_stochastic <= 1'b0;
        end else begin
            a_valid <= valid1;
            a_row <= row1;
            a_first <= first1;
            a_last <= last1;
            a_load <= load1;
            a_half <= half1;
            a_bbuf <= bbuf1;
            a_block <= block1;
            ctl_bf16 <= control1[0];
            ctl_a_e5m2 <= control1[1];
            ctl_b_e5m2 <= control1[2];
            ctl_acc_bf16 <= control1[3];
            ctl_stochastic <= control1[4];
        end
    end

    // Move the second BF16 pair into the low half in odd rotations
    wire [63:0] a_word;

    assign a_word = buf1 ? amem1_data : amem0_data;

    always @(posedge clk) begin
        a_data[63:32] <= a_word[63:32];
        a_data[31:0] <= half1 ? a_word[63:32] : a_word[31:0];
        a_scale <= scale1;
    end

    // Seed update: read at the confirmation, add one, write back
    reg  seed_read1;
    reg  seed_read2;
    reg  seed_read3;
    reg  seed_read4;
    reg  seed_carry;
    wire seed_ahead;

    // Keep the port for a first slot on its way, so that a confirmation never meets an access
    wire seed_launch;

    assign seed_ahead = |(delay_valid & delay_first);
    assign seed_launch = seed_request & ~seed_grant & ~seed_ahead & ~seed_read1 & ~seed_read2 & ~seed_read3 & ~seed_read4;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_read1 <= 1'b0;
            seed_read2 <= 1'b0;
            seed_read3 <= 1'b0;
            seed_read4 <= 1'b0;
            seed_grant <= 1'b0;
            seed_enable <= 1'b0;
            seed_write <= 1'b0;
        end else begin
            seed_read1 <= confirm;
            seed_read2 <= seed_read1;
            seed_read3 <= seed_read2;
            seed_read4 <= seed_read3;
            seed_grant <= seed_launch;
            seed_enable <= confirm | seed_read4 | seed_launch;
            seed_write <= seed_read4 | (seed_launch & seed_request_write);
        end
    end

    // Counter of the pass being started, incremented in two halves
    reg [6:0]  stream_address;
    reg [63:0] counter;

    always @(posedge clk) begin
        if (confirm)
            stream_address <= b_pass[STREAM +: 7];
    end

    always @(posedge clk) begin
        if (seed_read2)
            counter <= seed_read_data;
        if (seed_read3)
            counter[31:0] <= counter[31:0] + 32'd1;
        if (seed_read3)
            seed_carry <= &counter[31:0];
        if (seed_read4)
            counter[63:32] <= counter[63:32] + {31'd0, seed_carry};
    end

    // Drive the register file's access straight from its held request in the cycle after the launch
    assign seed_address = seed_grant ? seed_request_index : stream_address;
    assign seed_write_data = seed_grant ? seed_request_data : counter;

    // Fold the counter for the tiles
    always @(posedge clk) begin
        if (seed_read2)
            ctl_seed <= seed_read_data[31:0] ^ seed_read_data[63:32];
    end

endmodule
