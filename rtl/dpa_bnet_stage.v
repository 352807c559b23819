// Benes network stage

module dpa_bnet_stage #(
    parameter STAGE = 0
) (
    input  [511:0] data_in,
    input  [31:0]  swap,
    output [511:0] data_out
);

    // Position that a byte takes after the wiring that follows this stage
    function integer target;
        input integer stage;
        input integer position;
        integer size;
        integer base;
        integer local_position;
        begin
            if (stage <= 4)
                size = 64 >> stage;
            else
                size = 4 << (stage - 5);
            base = position - position % size;
            local_position = position % size;
            if (stage == 10)
                target = position;
            else if (stage <= 4 && local_position % 2 == 0)
                target = base + local_position / 2;
            else if (stage <= 4)
                target = base + size / 2 + (local_position - 1) / 2;
            else if (local_position < size / 2)
                target = base + 2 * local_position;
            else
                target = base + 2 * (local_position - size / 2) + 1;
        end
    endfunction

    wire [511:0] switched;

    genvar i;
    genvar p;
    generate
        // Exchange each pair whose bit is set
        for (i = 0; i < 32; i = i + 1) begin : g_switch
            assign switched[16*i +: 8] = swap[i] ? data_in[16*i+8 +: 8] : data_in[16*i +: 8];
            assign switched[16*i+8 +: 8] = swap[i] ? data_in[16*i +: 8] : data_in[16*i+8 +: 8];
        end

        // Rewire toward the next stage
        for (p = 0; p < 64; p = p + 1) begin : g_wire
            assign data_out[8*target(STAGE, p) +: 8] = switched[8*p +: 8];
        end
    endgenerate

endmodule
