// SRAM wrapper, 128 words of 64 bits

module dpa_sram_128x64 (
    input          clk,
    input          enable,
    input          write,
    input  [6:0]   address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
