// Four-state reset testbench

`timescale 1ps/1ps

module four_state_tb;

    localparam int CLK_HALF = 588;
    localparam int PCLK_HALF = 2500;

    // Clocks, with pclk started off the clk grid
    reg clk = 1'b0;
    reg pclk = 1'b0;
    always #CLK_HALF clk = !clk;
    initial begin
        #1337;
        forever #PCLK_HALF pclk = !pclk;
    end

    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg          fill_valid = 1'b0;
    reg  [11:0]  fill_addr = '0;
    reg  [255:0] fill_data = '0;
    wire         fill_ready;
    reg          cmd_valid = 1'b0;
    reg  [63:0]  cmd_data = '0;
    wire         cmd_ready;
    wire         res_valid;
    wire [127:0] res_data;
    reg          res_ready = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = '0;
    reg  [31:0]  apb_pwdata = '0;
    reg  [3:0]   apb_pstrb = '0;
    reg  [2:0]   apb_pprot = '0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg  [35:0]  scan_in = '0;
    wire [35:0]  scan_out;

    dpa_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .fill_valid  (fill_valid),
        .fill_addr   (fill_addr),
        .fill_data   (fill_data),
        .fill_ready  (fill_ready),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_ready   (res_ready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Count the edges at which each reset has been low
    int clk_reset_edges = 0;
    int pclk_reset_edges = 0;
    always @(posedge clk)
        if (!rst_n)
            clk_reset_edges++;
    always @(posedge pclk)
        if (!presetn)
            pclk_reset_edges++;

    // Sample the control outputs from the third edge of the first reset on
    // Two synchronizer edges pass before a reset reaches the logic.
    localparam int ACTED = 3;
    int checked [5];
    int unknown [5];
    string names [5] = '{"fill_ready", "cmd_ready", "res_valid", "apb_pready", "apb_pslverr"};

    task automatic sample(int index, logic value);
        checked[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] < 5)
                $display("four_state: %s is %b at %0t ps", names[index], value, $time);
            unknown[index]++;
        end
    endtask

    always @(posedge clk)
        if (clk_reset_edges >= ACTED) begin
            sample(0, fill_ready);
            sample(1, cmd_ready);
            sample(2, res_valid);
        end

    always @(posedge pclk)
        if (pclk_reset_edges >= ACTED) begin
            sample(3, apb_pready);
            if (apb_pready !== 1'b0)
                sample(4, apb_pslverr);
        end

    // Note the transfers at the rising edges, so the drivers below can move on
    bit fill_taken;
    bit cmd_taken;
    bit apb_done;
    int results = 0;
    always @(posedge clk) begin
        fill_taken <= fill_valid && fill_ready === 1'b1;
        cmd_taken <= cmd_valid && cmd_ready === 1'b1;
        if (res_valid === 1'b1 && res_ready)
            results++;
    end
    always @(posedge pclk)
        apb_done <= apb_psel && apb_penable && apb_pready === 1'b1;

    // Fill the buffers in the order A0, B0, A1, B1, starting again after a clk reset
    int fill_beat = 0;

    function automatic logic [11:0] beat_address(int beat);
        int buffer_index;
        int offset;
        buffer_index = (beat / 594) % 2;
        offset = beat % 594;
        if (offset < 2)
            return {2'd2, 1'(buffer_index), 9'(offset)};
        if (offset < 66)
            return {2'd0, 1'(buffer_index), 9'(offset - 2)};
        if (offset < 82)
            return {2'd3, 1'(buffer_index), 9'(offset - 66)};
        return {2'd1, 1'(buffer_index), 9'(offset - 82)};
    endfunction

    always @(negedge clk) begin
        if (!rst_n)
            fill_beat = 0;
        else if (fill_taken)
            fill_beat++;
        if (!fill_valid || fill_taken || !rst_n) begin
            fill_valid = $urandom_range(9) != 0;
            fill_addr = beat_address(fill_beat);
            for (int word = 0; word < 8; word++)
                fill_data[32 * word +: 32] = $urandom;
        end
    end

    // Start passes that follow the fill order and release both buffers
    int command_count = 0;

    always @(negedge clk) begin
        if (!rst_n)
            command_count = 0;
        else if (cmd_taken)
            command_count++;
        if (!cmd_valid || cmd_taken || !rst_n) begin
            cmd_valid = $urandom_range(7) == 0;
            cmd_data = {46'd0, 18'($urandom)};
            cmd_data[1:0] = {2{1'(command_count)}};
            cmd_data[3:2] = 2'b11;
        end
        res_ready = $urandom_range(3) != 0;
        scan_in = {$urandom, $urandom};
    end

    // Access the registers as an APB master, with some bad strobes and addresses
    int apb_accesses = 0;

    always @(negedge pclk) begin
        if (!presetn) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end else if (apb_done) begin
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_accesses++;
        end else if (apb_psel) begin
            apb_penable = 1'b1;
        end else if ($urandom_range(3) == 0) begin
            apb_psel = 1'b1;
            apb_pwrite = 1'($urandom_range(1));
            case ($urandom_range(4))
                0: apb_paddr = 12'h000;
                1: apb_paddr = 12'h004;
                2: apb_paddr = 12'h008 + 12'(4 * $urandom_range(1));
                3: apb_paddr = 12'h100 + 12'(64 * $urandom_range(3)) + 12'(4 * $urandom_range(10));
                default: apb_paddr = 12'($urandom);
            endcase
            apb_pwdata = $urandom;
            apb_pstrb = $urandom_range(7) == 0 ? 4'($urandom) : 4'b1111;
            apb_pprot = 3'($urandom);
        end
    end

    // Registers with a reset and SRAM macros, listed from the RTL by the check
    // The SRAMs start with random contents, as in silicon, so that a register
    // that loads an unwritten word is not taken for one that missed its reset.
    int preload_state = 1;
    `define PRELOAD(macro) foreach (macro.memory[word]) \
        macro.memory[word] = {$random(preload_state), $random(preload_state), $random(preload_state), $random(preload_state)};

    `include "reset_registers.svh"

    initial
        preload_memories();

    // Sample ce_in and we_in of every SRAM at each rising clk edge after the
    // first one at which the first clk reset reached the logic
    int memory_checked [MEMORIES];
    int memory_unknown [MEMORIES];

    function automatic void sample_memory(int index, logic enable, logic write);
        memory_checked[index]++;
        if ($isunknown(enable) || $isunknown(write)) begin
            if (memory_unknown[index] < 3)
                $display("four_state: %s has ce_in %b and we_in %b at %0t ps",
                         memory_names[index], enable, write, $time);
            memory_unknown[index]++;
        end
    endfunction

    always @(posedge clk)
        if (clk_reset_edges > ACTED)
            sample_memories();

    // Sample every listed register at a checkpoint
    // Checkpoints are the rising clk edges 2,500 cycles after both power-up
    // resets are released, 1,500 cycles after the reset of rst_n alone and of
    // presetn alone, and 600 cycles after the last two. The registers are read
    // before they take the edge.
    int register_misses [RESET_REGISTERS];
    int checkpoint_misses = 0;
    int checkpoints = 0;

    function automatic void sample_register(int index, int width, int unknown_bits);
        if (unknown_bits > 0) begin
            checkpoint_misses++;
            register_misses[index]++;
            if (checkpoint_misses <= 10)
                $display("four_state: %s has %0d of %0d bits unknown at %0t ps",
                         register_names[index], unknown_bits, width, $time);
        end
    endfunction

    task automatic check_registers(string moment);
        checkpoint_misses = 0;
        sample_registers();
        checkpoints++;
        $display("four_state: registers %s, %0d of %0d unknown", moment, checkpoint_misses, RESET_REGISTERS);
    endtask

    // Reset both domains from power-up, then each alone in mid-traffic
    task automatic hold_clk_reset(int cycles);
        #($urandom_range(2 * CLK_HALF - 1));
        rst_n = 1'b0;
        $display("four_state: rst_n low at %0t ps", $time);
        repeat (cycles) @(posedge clk);
        #($urandom_range(2 * CLK_HALF - 1));
        rst_n = 1'b1;
    endtask

    task automatic hold_pclk_reset(int cycles);
        #($urandom_range(2 * PCLK_HALF - 1));
        presetn = 1'b0;
        $display("four_state: presetn low at %0t ps", $time);
        repeat (cycles) @(posedge pclk);
        #($urandom_range(2 * PCLK_HALF - 1));
        presetn = 1'b1;
    endtask

    initial begin
        string order;
        int failures;
        int unknown_registers;
        int unknown_by_block [string];
        int seed;

        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        if (!$value$plusargs("order=%s", order))
            order = "presetn_first";

        $display("four_state: both resets low from power-up, order %s", order);
        if (order == "clk_first") begin
            // Release rst_n after its four cycles, before presetn has acted
            // The run shows nothing unless the APB request and the held access
            // are still unknown then, so it fails if any of them is known.
            repeat (4) @(posedge clk);
            #300;
            rst_n = 1'b1;
            $display("four_state: rst_n released at %0t ps, before pclk edge %0d", $time, pclk_reset_edges + 1);
            if (!$isunknown(dut.u_apb.request) || !$isunknown({dut.u_apb.access_address, dut.u_apb.access_write,
                                                              dut.u_apb.access_data, dut.u_apb.access_strobe})) begin
                $display("four_state: FAIL, the APB request or access was known when rst_n was released");
                $finish;
            end
            repeat (5 - pclk_reset_edges) @(posedge pclk);
            #700;
            presetn = 1'b1;
        end else if (order == "presetn_first") begin
            // Release the resets apart, once both have acted
            // Released before presetn has acted, rst_n lets the unknown APB request
            // through in the first release of the design (order clk_first).
            fork
                begin
                    repeat (20) @(posedge clk);
                    #300;
                    rst_n = 1'b1;
                end
                begin
                    repeat (5) @(posedge pclk);
                    #700;
                    presetn = 1'b1;
                end
            join
        end else begin
            $display("four_state: FAIL, no reset order %s", order);
            $finish;
        end
        $display("four_state: both resets released at %0t ps", $time);

        // Run, then reset each domain alone in mid-traffic
        repeat (2500) @(posedge clk);
        check_registers("2500 cycles after power-up");
        hold_clk_reset(6);
        repeat (1500) @(posedge clk);
        check_registers("1500 cycles after a reset of rst_n");
        hold_pclk_reset(5);
        repeat (1500) @(posedge clk);
        check_registers("1500 cycles after a reset of presetn");
        hold_clk_reset(4);
        hold_pclk_reset(4);
        repeat (600) @(posedge clk);
        check_registers("600 cycles after a reset of each");

        // Judge the outputs, registers and SRAM enables
        failures = 0;
        foreach (names[index]) begin
            $display("four_state: %s, %0d edges sampled, %0d unknown", names[index], checked[index], unknown[index]);
            if (unknown[index] > 0 || checked[index] == 0)
                failures++;
        end
        unknown_registers = 0;
        foreach (register_names[index])
            if (register_misses[index] > 0) begin
                string block = register_names[index];
                if (unknown_registers < 20)
                    $display("four_state: %s unknown at %0d of %0d checkpoints",
                             register_names[index], register_misses[index], checkpoints);
                foreach (register_names[index][character])
                    if (register_names[index][character] == ".") begin
                        block = register_names[index].substr(0, character - 1);
                        break;
                    end
                unknown_by_block[block]++;
                unknown_registers++;
            end
        foreach (unknown_by_block[block])
            $display("four_state: %s holds %0d unknown", block, unknown_by_block[block]);
        failures += unknown_registers;
        foreach (memory_names[index]) begin
            if (memory_unknown[index] > 0 || memory_checked[index] == 0) begin
                $display("four_state: %s enables unknown at %0d of %0d edges",
                         memory_names[index], memory_unknown[index], memory_checked[index]);
                failures++;
            end
        end
        $display("four_state: %0d checkpoints, %0d of %0d registers unknown at one or more",
                 checkpoints, unknown_registers, RESET_REGISTERS);
        $display("four_state: SRAM enables of %0d macros sampled at %0d edges", MEMORIES, memory_checked[0]);
        $display("four_state: %0d result beats, %0d APB accesses", results, apb_accesses);
        if (failures == 0)
            $display("four_state: PASS");
        else
            $display("four_state: FAIL, %0d outputs, registers or SRAMs unknown or never sampled", failures);
        $finish;
    end

endmodule
