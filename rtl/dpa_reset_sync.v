// Reset synchronizer

module dpa_reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output sync_reset_n
);

    wire synchronized;

    dpa_sync u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (synchronized)
    );

    // Take the pin directly in test mode so that scan controls the reset
    assign sync_reset_n = test_mode ? reset_n : synchronized;

endmodule
