// FP8 element decode

module dpa_lane_decode (
    input  wire [6:0] code,
    input  wire       e5m2,
    output wire [3:0] significand,
    output wire [4:0] exponent,
    output wire       nan,
    output wire       inf
);

    wire [3:0] e4m3_field = code[6:3];
    wire [4:0] e5m2_field = code[6:2];
    wire       e4m3_normal = (e4m3_field != 4'd0);
    wire       e5m2_normal = (e5m2_field != 5'd0);
    wire       e5m2_top = (e5m2_field == 5'd31);

    // Significand q, with the E5M2 one doubled
    assign significand = e5m2 ? {e5m2_normal, code[1:0], 1'b0} : {e4m3_normal, code[2:0]};

    // Exponent as w + 17
    assign exponent = e5m2 ? (e5m2_normal ? e5m2_field - 5'd1 : 5'd0) : (e4m3_normal ? {1'b0, e4m3_field} + 5'd7 : 5'd8);

    // Flag NaN and infinity
    assign nan = e5m2 ? (e5m2_top && (code[1:0] != 2'd0)) : (code[6:0] == 7'h7F);
    assign inf = e5m2 && e5m2_top && (code[1:0] == 2'd0);

endmodule
