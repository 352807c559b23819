// Engine top level

module dpa_top #(
    parameter LANES = 4
) (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,

    // Fill port
    input          fill_valid,
    input  [11:0]  fill_addr,
    input  [255:0] fill_data,
    output         fill_ready,

    // Command port
    input          cmd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]  cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output         cmd_ready,

    // Result port
    output         res_valid,
    output [127:0] res_data,
    input          res_ready,

    // APB port
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0]  apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [2:0]   apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // Test
    input          scan_en,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [35:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [35:0]  scan_out
);

    // Synchronize the resets
    wire rst_n_sync;
    wire prst_n_sync;
    reg  tile_rst_n;

    dpa_reset_sync u_clk_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (rst_n_sync)
    );

    dpa_reset_sync u_pclk_reset (
        .clk          (pclk),
        .reset_n      (presetn),
        .test_mode    (test_mode),
        .sync_reset_n (prst_n_sync)
    );

    // Give the tiles a registered copy of the clk reset
    always @(posedge clk) begin
        tile_rst_n <= rst_n_sync;
    end

    // Buffer flags and releases
    wire [3:0]   buffer_full;
    wire [1:0]   a_full_next;
    wire [1:0]   a_filling;
    wire [1:0]   a_release;
    wire [1:0]   b_release;

    // Memory writes from the fill port
    wire [1:0]   a_write;
    wire [7:0]   a_write_address;
    wire [63:0]  a_write_data;
    wire [7:0]   b_write;
    wire [7:0]   b_write_address;
    wire [255:0] b_write_data;

    // Memory reads from the sequencer
    wire         b_read;
    wire         b_read_buf;
    wire [7:0]   b_read_address;
    wire [1:0]   b_read_lane;
    wire [1:0]   b_read_pattern;
    wire         b_read_last;
    wire         a_read;
    wire         a_read_buf;
    wire [7:0]   a_read_address;
    wire [7:0]   a_read_scale;

    // Seed memory
    wire         seed_enable;
    wire         seed_write;
    wire [6:0]   seed_address;
    wire [63:0]  seed_write_data;
    wire [63:0]  seed_read_data;
    wire         seed_request;
    wire         seed_request_write;
    wire [6:0]   seed_request_index;
    wire [63:0]  seed_request_data;
    wire         seed_grant;

    // Patterns and status
    wire         pattern_write;
    wire [1:0]   pattern_index;
    wire [3:0]   pattern_stage;
    wire [31:0]  pattern_data;
    wire [31:0]  pattern_read_data;
    wire [3:0]   pattern_in_use;
    wire         pattern_arm;
    wire [2:0]   queue_count;
    wire         pass_running;
    wire         results_waiting;
    wire         net_last;
    wire [1:0]   net_last_pattern;
    wire         result_done;

    // Tile buses
    wire         a_valid;
    wire [1:0]   a_row;
    wire         a_first;
    wire         a_last;
    wire         a_load;
    wire         a_half;
    wire [63:0]  a_data;
    wire [7:0]   a_scale;
    wire         a_bbuf;
    wire [3:0]   a_block;
    wire         ctl_bf16;
    wire         ctl_a_e5m2;
    wire         ctl_b_e5m2;
    wire         ctl_acc_bf16;
    wire         ctl_stochastic;
    wire [31:0]  ctl_seed;
    wire [7:0]   b_valid;
    wire [15:0]  b_lane;
    wire [511:0] b_data;
    wire         bsc_valid;
    wire         bsc_buf;
    wire [3:0]   bsc_block;
    wire [255:0] bsc_data;
    wire [1:0]   sum_lane;
    wire [1:0]   sum_row;
    wire [255:0] sum_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   sum_done;
    /* verilator lint_on UNUSEDSIGNAL */

    // Fill port
    dpa_fill u_fill (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_addr       (fill_addr),
        .fill_data       (fill_data),
        .fill_ready      (fill_ready),
        .buffer_full     (buffer_full),
        .a_full_next     (a_full_next),
        .a_filling       (a_filling),
        .a_release       (a_release),
        .b_release       (b_release),
        .a_write         (a_write),
        .a_write_address (a_write_address),
        .a_write_data    (a_write_data),
        .b_write         (b_write),
        .b_write_address (b_write_address),
        .b_write_data    (b_write_data),
        .scale_buf       (a_read_buf),
        .scale_row       (a_read_address[1:0]),
        .scale_block     (a_read_address[7:4]),
        .scale           (a_read_scale),
        .bsc_valid       (bsc_valid),
        .bsc_buf         (bsc_buf),
        .bsc_block       (bsc_block),
        .bsc_data        (bsc_data)
    );

    // Sequencer
    wire [63:0] amem0_data;
    wire [63:0] amem1_data;

    dpa_seq u_seq (
        .clk                (clk),
        .rst_n              (rst_n_sync),
        .cmd_valid          (cmd_valid),
        .cmd_data           (cmd_data[17:0]),
        .cmd_ready          (cmd_ready),
        .pattern_arm        (pattern_arm),
        .buffer_full        (buffer_full),
        .a_full_next        (a_full_next),
        .a_filling          (a_filling),
        .a_release          (a_release),
        .b_release          (b_release),
        .b_read             (b_read),
        .b_read_buf         (b_read_buf),
        .b_read_address     (b_read_address),
        .b_read_lane        (b_read_lane),
        .b_read_pattern     (b_read_pattern),
        .b_read_last        (b_read_last),
        .net_last           (net_last),
        .net_last_pattern   (net_last_pattern),
        .a_read             (a_read),
        .a_read_buf         (a_read_buf),
        .a_read_address     (a_read_address),
        .a_read_scale       (a_read_scale),
        .amem0_data         (amem0_data),
        .amem1_data         (amem1_data),
        .a_valid            (a_valid),
        .a_row              (a_row),
        .a_first            (a_first),
        .a_last             (a_last),
        .a_load             (a_load),
        .a_half             (a_half),
        .a_data             (a_data),
        .a_scale            (a_scale),
        .a_bbuf             (a_bbuf),
        .a_block            (a_block),
        .ctl_bf16           (ctl_bf16),
        .ctl_a_e5m2         (ctl_a_e5m2),
        .ctl_b_e5m2         (ctl_b_e5m2),
        .ctl_acc_bf16       (ctl_acc_bf16),
        .ctl_stochastic     (ctl_stochastic),
        .ctl_seed           (ctl_seed),
        .seed_enable        (seed_enable),
        .seed_write         (seed_write),
        .seed_address       (seed_address),
        .seed_write_data    (seed_write_data),
        .seed_read_data     (seed_read_data),
        .seed_request       (seed_request),
        .seed_request_write (seed_request_write),
        .seed_request_index (seed_request_index),
        .seed_request_data  (seed_request_data),
        .seed_grant         (seed_grant),
        .result_done        (result_done),
        .pattern_in_use     (pattern_in_use),
        .queue_count        (queue_count),
        .pass_running       (pass_running),
        .results_waiting    (results_waiting)
    );

    // B memories, a buffer is never read and written in one cycle
    wire [7:0]    bmem_enable;
    wire [63:0]   bmem_address;
    wire [1023:0] bmem_write_data;
    wire [1023:0] bmem_data;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_bmem
            localparam integer BUFFER = q / 4;

            assign bmem_enable[q] = (b_read & b_read_buf == BUFFER[0]) | b_write[q];
            assign bmem_address[8*q +: 8] = b_write[q] ? b_write_address : b_read_address;
            assign bmem_write_data[128*q +: 128] = b_write_data[128*(q % 2) +: 128];
        end
    endgenerate

    dpa_sram_256x128 u_bmem0 (
        .clk        (clk),
        .enable     (bmem_enable[0]),
        .write      (b_write[0]),
        .address    (bmem_address[7:0]),
        .write_data (bmem_write_data[127:0]),
        .read_data  (bmem_data[127:0])
    );

    dpa_sram_256x128 u_bmem1 (
        .clk        (clk),
        .enable     (bmem_enable[1]),
        .write      (b_write[1]),
        .address    (bmem_address[15:8]),
        .write_data (bmem_write_data[255:128]),
        .read_data  (bmem_data[255:128])
    );

    dpa_sram_256x128 u_bmem2 (
        .clk        (clk),
        .enable     (bmem_enable[2]),
        .write      (b_write[2]),
        .address    (bmem_address[23:16]),
        .write_data (bmem_write_data[383:256]),
        .read_data  (bmem_data[383:256])
    );

    dpa_sram_256x128 u_bmem3 (
        .clk        (clk),
        .enable     (bmem_enable[3]),
        .write      (b_write[3]),
        .address    (bmem_address[31:24]),
        .write_data (bmem_write_data[511:384]),
        .read_data  (bmem_data[511:384])
    );

    dpa_sram_256x128 u_bmem4 (
        .clk        (clk),
        .enable     (bmem_enable[4]),
        .write      (b_write[4]),
        .address    (bmem_address[39:32]),
        .write_data (bmem_write_data[639:512]),
        .read_data  (bmem_data[639:512])
    );

    dpa_sram_256x128 u_bmem5 (
        .clk        (clk),
        .enable     (bmem_enable[5]),
        .write      (b_write[5]),
        .address    (bmem_address[47:40]),
        .write_data (bmem_write_data[767:640]),
        .read_data  (bmem_data[767:640])
    );

    dpa_sram_256x128 u_bmem6 (
        .clk        (clk),
        .enable     (bmem_enable[6]),
        .write      (b_write[6]),
        .address    (bmem_address[55:48]),
        .write_data (bmem_write_data[895:768]),
        .read_data  (bmem_data[895:768])
    );

    dpa_sram_256x128 u_bmem7 (
        .clk        (clk),
        .enable     (bmem_enable[7]),
        .write      (b_write[7]),
        .address    (bmem_address[63:56]),
        .write_data (bmem_write_data[1023:896]),
        .read_data  (bmem_data[1023:896])
    );

    // A memories
    wire [1:0] amem_enable;
    wire [7:0] amem0_address;
    wire [7:0] amem1_address;

    assign amem_enable[0] = (a_read & ~a_read_buf) | a_write[0];
    assign amem_enable[1] = (a_read & a_read_buf) | a_write[1];
    assign amem0_address = a_write[0] ? a_write_address : a_read_address;
    assign amem1_address = a_write[1] ? a_write_address : a_read_address;

    dpa_sram_256x64 u_amem0 (
        .clk        (clk),
        .enable     (amem_enable[0]),
        .write      (a_write[0]),
        .address    (amem0_address),
        .write_data (a_write_data),
        .read_data  (amem0_data)
    );

    dpa_sram_256x64 u_amem1 (
        .clk        (clk),
        .enable     (amem_enable[1]),
        .write      (a_write[1]),
        .address    (amem1_address),
        .write_data (a_write_data),
        .read_data  (amem1_data)
    );

    // Seed counters
    dpa_sram_128x64 u_seedmem (
        .clk        (clk),
        .enable     (seed_enable),
        .write      (seed_write),
        .address    (seed_address),
        .write_data (seed_write_data),
        .read_data  (seed_read_data)
    );

    // Permutation network
    dpa_bnet u_bnet (
        .clk               (clk),
        .rst_n             (rst_n_sync),
        .scan_en           (scan_en),
        .pattern_write     (pattern_write),
        .pattern_index     (pattern_index),
        .pattern_stage     (pattern_stage),
        .pattern_data      (pattern_data),
        .pattern_read_data (pattern_read_data),
        .read_valid        (b_read),
        .read_buf          (b_read_buf),
        .read_lane         (b_read_lane),
        .read_pattern      (b_read_pattern),
        .read_last         (b_read_last),
        .bank0_data        (bmem_data[511:0]),
        .bank1_data        (bmem_data[1023:512]),
        .b_valid           (b_valid),
        .b_lane            (b_lane),
        .b_data            (b_data),
        .last_valid        (net_last),
        .last_pattern      (net_last_pattern)
    );

    // Result collector
    dpa_result #(
        .LANES (LANES)
    ) u_result (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .scan_en     (scan_en),
        .sum_done    (sum_done[0]),
        .sum_data    (sum_data),
        .sum_lane    (sum_lane),
        .sum_row     (sum_row),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .res_ready   (res_ready),
        .result_done (result_done)
    );

    // APB slave and registers
    dpa_apb u_apb (
        .pclk               (pclk),
        .prst_n             (prst_n_sync),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr[11:2]),
        .apb_pwdata         (apb_pwdata),
        .apb_pstrb          (apb_pstrb),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .rst_n              (rst_n_sync),
        .buffer_full        (buffer_full),
        .pattern_in_use     (pattern_in_use),
        .queue_count        (queue_count),
        .pass_running       (pass_running),
        .results_waiting    (results_waiting),
        .pattern_arm        (pattern_arm),
        .pattern_write      (pattern_write),
        .pattern_index      (pattern_index),
        .pattern_stage      (pattern_stage),
        .pattern_data       (pattern_data),
        .pattern_read_data  (pattern_read_data),
        .seed_request       (seed_request),
        .seed_request_write (seed_request_write),
        .seed_request_index (seed_request_index),
        .seed_request_data  (seed_request_data),
        .seed_grant         (seed_grant),
        .seed_read_data     (seed_read_data)
    );

    // Column 8l + t of a B scale beat goes to lane l of tile t
    wire [31:0] bsc_tile [0:7];

    genvar t;
    genvar l;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_bsc
            for (l = 0; l < 4; l = l + 1) begin : g_lane
                assign bsc_tile[t][8*l +: 8] = bsc_data[8*(8*l + t) +: 8];
            end
        end
    endgenerate

    dpa_tile u_tile0 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd0),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[0]),
        .b_lane         (b_lane[1:0]),
        .b_data         (b_data[63:0]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[0]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[31:0]),
        .sum_done       (sum_done[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    dpa_tile u_tile1 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd1),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[1]),
        .b_lane         (b_lane[3:2]),
        .b_data         (b_data[127:64]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[1]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[63:32]),
        .sum_done       (sum_done[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    dpa_tile u_tile2 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd2),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[2]),
        .b_lane         (b_lane[5:4]),
        .b_data         (b_data[191:128]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[2]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[95:64]),
        .sum_done       (sum_done[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    dpa_tile u_tile3 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd3),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[3]),
        .b_lane         (b_lane[7:6]),
        .b_data         (b_data[255:192]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[3]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[127:96]),
        .sum_done       (sum_done[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    dpa_tile u_tile4 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd4),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[4]),
        .b_lane         (b_lane[9:8]),
        .b_data         (b_data[319:256]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[4]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[159:128]),
        .sum_done       (sum_done[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    dpa_tile u_tile5 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd5),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[5]),
        .b_lane         (b_lane[11:10]),
        .b_data         (b_data[383:320]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[5]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[191:160]),
        .sum_done       (sum_done[5]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    dpa_tile u_tile6 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd6),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[6]),
        .b_lane         (b_lane[13:12]),
        .b_data         (b_data[447:384]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[6]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[223:192]),
        .sum_done       (sum_done[6]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24])
    );

    dpa_tile u_tile7 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .tile_id        (3'd7),
        .a_valid        (a_valid),
        .a_row          (a_row),
        .a_first        (a_first),
        .a_last         (a_last),
        .a_load         (a_load),
        .a_half         (a_half),
        .a_data         (a_data),
        .a_scale        (a_scale),
        .a_bbuf         (a_bbuf),
        .a_block        (a_block),
        .ctl_bf16       (ctl_bf16),
        .ctl_a_e5m2     (ctl_a_e5m2),
        .ctl_b_e5m2     (ctl_b_e5m2),
        .ctl_acc_bf16   (ctl_acc_bf16),
        .ctl_stochastic (ctl_stochastic),
        .ctl_seed       (ctl_seed),
        .b_valid        (b_valid[7]),
        .b_lane         (b_lane[15:14]),
        .b_data         (b_data[511:448]),
        .bsc_valid      (bsc_valid),
        .bsc_buf        (bsc_buf),
        .bsc_block      (bsc_block),
        .bsc_data       (bsc_tile[7]),
        .sum_lane       (sum_lane),
        .sum_row        (sum_row),
        .sum_data       (sum_data[255:224]),
        .sum_done       (sum_done[7]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28])
    );

    // Chains of the top's own logic are stitched after synthesis
    assign scan_out[35:32] = 4'd0;

endmodule
