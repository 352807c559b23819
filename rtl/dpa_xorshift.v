// Lane random generator

module dpa_xorshift (
    input  wire        clk,
    input  wire        step,
    input  wire        load,
    input  wire [31:0] seed,
    output wire [15:0] random
);

    reg  [31:0] state;
    wire [31:0] start;
    wire [31:0] shifted_left;
    wire [31:0] shifted_right;
    wire [31:0] next_state;

    // Replace a zero seed, since the generator would stay at zero
    assign start = load ? ((seed == 32'd0) ? 32'd1 : seed) : state;

    // Step the state
    assign shifted_left = start ^ (start << 13);
    assign shifted_right = shifted_left ^ (shifted_left >> 17);
    assign next_state = shifted_right ^ (shifted_right << 5);

    always @(posedge clk) begin
        if (step) begin
            state <= next_state;
        end
    end

    assign random = state[31:16];

endmodule
