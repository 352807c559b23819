// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.vh"

    reg shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    int gate_pulses [];

    `include "scan_dut.vh"

    // Shifted pattern of both polarities, with a lone one as marker and the chain number and its complement
    localparam int PATTERN_BITS = 96;
    localparam int MARGIN = 64;

    function automatic bit pattern_bit(int chain, int index);
        if (index < 16)
            return index[1];
        if (index < 32)
            return index == 24;
        if (index < 40)
            return chain[39 - index];
        if (index < 48)
            return !chain[47 - index];
        if (index < 64)
            return 1'b1;
        if (index < 80)
            return 1'b0;
        return index[0];
    endfunction

    // 100 MHz, the shift clock of the constraints
    always #5 shift_clock = !shift_clock;

    int longest;
    int edges;
    logic observed [][];

    initial begin
        int failures;

        longest = 0;
        foreach (LENGTH[chain])
            longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
        edges = longest + PATTERN_BITS + MARGIN;
        observed = new[CHAINS];
        foreach (observed[chain])
            observed[chain] = new[edges + 1];
        gate_pulses = new[GATES];
        $display("scan_shift: %0d chains, longest %0d flops, %0d clock gates, %0d shift edges",
                 CHAINS, longest, GATES, edges);

        // Shift with scan_in changing at the falling edge, one bit an edge
        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = edge_count - 1 < PATTERN_BITS ? pattern_bit(chain, edge_count - 1) : 1'b0;
            @(posedge shift_clock);
            @(negedge shift_clock);
            for (int chain = 0; chain < CHAINS; chain++)
                observed[chain][edge_count] = scan_out[chain];
            if (edge_count % 500 == 0)
                $display("scan_shift: %0d of %0d edges", edge_count, edges);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            failures += check_chain(chain);
        for (int gate = 0; gate < GATES; gate++)
            if (gate_pulses[gate] != edges) begin
                if (failures < 20)
                    $display("scan_shift: clock gate %0d passed %0d of %0d edges", gate, gate_pulses[gate], edges);
                failures++;
            end
        if (GATES > 0)
            $display("scan_shift: %0d clock gates passed every shift edge",
                     GATES - gate_pulses.sum() with (int'(item != edges)));

        if (failures == 0)
            $display("scan_shift: PASS");
        else
            $display("scan_shift: FAIL, faults found: %0d", failures);
        $finish;
    end

    // Compare a chain's output with its pattern, and find where the pattern arrived
    function automatic int check_chain(int chain);
        int wrong;
        int unknown;
        int arrival;
        bit arrival_inverted;

        wrong = 0;
        unknown = 0;
        for (int index = 0; index < PATTERN_BITS; index++) begin
            logic seen;
            seen = LENGTH[chain] + index <= edges ? observed[chain][LENGTH[chain] + index] : 1'bx;
            if ($isunknown(seen))
                unknown++;
            else if (seen != (pattern_bit(chain, index) ^ INVERTING[chain]))
                wrong++;
        end

        arrival = -1;
        for (int start = 1; start + PATTERN_BITS - 1 <= edges && arrival < 0; start++)
            for (int inverted = 0; inverted < 2 && arrival < 0; inverted++) begin
                bit match;
                match = 1'b1;
                for (int index = 0; index < PATTERN_BITS && match; index++)
                    match = observed[chain][start + index] === (pattern_bit(chain, index) ^ inverted[0]);
                if (match) begin
                    arrival = start;
                    arrival_inverted = inverted[0];
                end
            end

        if (TRACED[chain] && wrong == 0 && unknown == 0) begin
            $display("scan_shift: chain %0d passes, the pattern arrived after %0d edges%s",
                     chain, LENGTH[chain], INVERTING[chain] ? ", inverted" : "");
            return 0;
        end
        if (arrival < 0)
            $display("scan_shift: chain %0d FAILS, the pattern never arrived (traced %0d flops, %0d wrong and %0d unknown bits)",
                     chain, LENGTH[chain], wrong, unknown);
        else
            $display("scan_shift: chain %0d FAILS, the pattern arrived after %0d edges%s, traced %0d flops%s",
                     chain, arrival, arrival_inverted ? " inverted" : "", LENGTH[chain],
                     INVERTING[chain] ? " inverting" : "");
        return 1;
    endfunction

endmodule
