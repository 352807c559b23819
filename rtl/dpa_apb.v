// APB slave and register file

module dpa_apb (
    // APB side
    input              pclk,
    input              prst_n,
    input              apb_psel,
    input              apb_penable,
    input              apb_pwrite,
    input      [11:2]  apb_paddr,
    input      [31:0]  apb_pwdata,
    input      [3:0]   apb_pstrb,
    output reg [31:0]  apb_prdata,
    output             apb_pready,
    output reg         apb_pslverr,

    // Register side
    input              clk,
    input              rst_n,

    // Status sources
    input      [3:0]   buffer_full,
    input      [3:0]   pattern_in_use,
    input      [2:0]   queue_count,
    input              pass_running,
    input              results_waiting,

    // Pattern registers
    output             pattern_arm,
    output             pattern_write,
    output     [1:0]   pattern_index,
    output     [3:0]   pattern_stage,
    output     [31:0]  pattern_data,
    input      [31:0]  pattern_read_data,

    // Seed memory through the sequencer
    output             seed_request,
    output             seed_request_write,
    output     [6:0]   seed_request_index,
    output     [63:0]  seed_request_data,
    input              seed_grant,
    input      [63:0]  seed_read_data
);

    // Handshake between the domains
    reg         request;
    reg         acknowledge;
    wire        request_sync;
    wire        acknowledge_sync;

    dpa_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    dpa_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Access held for the clk side
    reg  [9:0]  access_address;
    reg         access_write;
    reg  [31:0] access_data;
    reg         access_strobe;
    reg         pready_q;
    reg  [31:0] response_data;
    reg         response_error;
    wire        start;
    wire        done;

    // Start only after the previous acknowledge has returned to zero
    assign start = prst_n & apb_psel & ~request & ~acknowledge_sync & ~pready_q;
    assign done = request & acknowledge_sync & apb_penable;
    assign apb_pready = pready_q & prst_n;

    always @(posedge pclk) begin
        if (!prst_n) begin
            request <= 1'b0;
            pready_q <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end else begin
            pready_q <= done;
            if (start)
                request <= 1'b1;
            else if (done)
                request <= 1'b0;
            if (done) begin
                apb_prdata <= response_data;
                apb_pslverr <= response_error;
            end
        end
    end

    // Keep the access through a pclk reset, since the clk side may already be carrying it out
    always @(posedge pclk) begin
        if (start) begin
            access_address <= apb_paddr[11:2];
            access_write <= apb_pwrite;
            access_data <= apb_pwdata;
            access_strobe <= &apb_pstrb;
        end
    end

    // Decode the register
    wire is_status;
    wire is_select;
    wire is_low;
    wire is_high;
    wire is_pattern;
    wire mapped;
    wire error;
    wire uses_memory;
    wire pattern_change;

    assign is_status = access_address == 10'h000;
    assign is_select = access_address == 10'h001;
    assign is_low = access_address == 10'h002;
    assign is_high = access_address == 10'h003;
    assign is_pattern = access_address[9:6] == 4'b0001 & access_address[3:0] < 4'd11;
    assign mapped = is_status | is_select | is_low | is_high | is_pattern;
    assign pattern_index = access_address[5:4];
    assign pattern_stage = access_address[3:0];

    assign error = ~mapped | (access_write & (~access_strobe | is_status));
    assign uses_memory = ~error & ((is_low & ~access_write) | (is_high & access_write));
    assign pattern_change = ~error & is_pattern & access_write;

    // Register file
    reg [6:0]  seed_select;
    reg [31:0] seed_low;
    reg [31:0] seed_high;

    // Carry out a request once
    reg  seed_read;
    reg  pattern_armed;
    wire pending;
    wire finish;
    wire pattern_refused;
    wire complete;

    assign pending = rst_n & request_sync & ~acknowledge & ~seed_read & ~pattern_armed;
    assign finish = pending & ~uses_memory & ~pattern_change;
    assign seed_request = pending & uses_memory;
    assign complete = finish | pattern_armed | (seed_grant & access_write);

    assign seed_request_write = access_write;
    assign seed_request_index = seed_select;
    assign seed_request_data = {access_data, seed_low};

    // Write a pattern one cycle after arming, in a cycle that takes no command
    assign pattern_arm = pending & pattern_change;
    assign pattern_refused = |(pattern_in_use & (4'b0001 << pattern_index));
    assign pattern_write = pattern_armed & ~pattern_refused;
    assign pattern_data = access_data;

    // Write the registers
    wire register_write;

    assign register_write = finish & access_write & ~error;

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_select <= 7'd0;
            seed_low <= 32'd0;
            seed_high <= 32'd0;
            seed_read <= 1'b0;
            pattern_armed <= 1'b0;
        end else begin
            if (register_write & is_select)
                seed_select <= access_data[6:0];
            if (register_write & is_low)
                seed_low <= access_data;
            if (seed_read)
                seed_high <= seed_read_data[63:32];
            seed_read <= seed_grant & ~access_write;
            pattern_armed <= pattern_arm;
        end
    end

    // Read value
    wire [31:0] status;
    reg  [31:0] read_value;

    assign status = {19'd0, results_waiting, pass_running, queue_count, pattern_in_use, buffer_full};

    always @(*) begin
        if (access_write | error)
            read_value = 32'd0;
        else if (is_status)
            read_value = status;
        else if (is_select)
            read_value = {25'd0, seed_select};
        else if (is_high)
            read_value = seed_high;
        else
            read_value = pattern_read_data;
    end

    // Acknowledge with a stable response. The acknowledge has no reset, so that a clk reset never
    // lowers it under a raised request; it clears as soon as the request is low.
    always @(posedge clk) begin
        if (!request_sync)
            acknowledge <= 1'b0;
        else if (complete | seed_read)
            acknowledge <= 1'b1;
    end

    always @(posedge clk) begin
        if (complete) begin
            response_data <= read_value;
            response_error <= error | (pattern_armed & pattern_refused);
        end else if (seed_read) begin
            response_data <= seed_read_data[31:0];
            response_error <= 1'b0;
        end
    end

endmodule
