// Largest of eight product exponents

module dpa_lane_maximum (
    input  wire [47:0] candidate,
    output wire [5:0]  largest
);

    wire [23:0] first_round;
    wire [11:0] second_round;

    genvar k;

    // Compare pairs
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_first
            wire [5:0] left = candidate[12*k +: 6];
            wire [5:0] right = candidate[12*k + 6 +: 6];

            assign first_round[6*k +: 6] = (right > left) ? right : left;
        end
    endgenerate

    // Compare pairs of pairs
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_second
            wire [5:0] left = first_round[12*k +: 6];
            wire [5:0] right = first_round[12*k + 6 +: 6];

            assign second_round[6*k +: 6] = (right > left) ? right : left;
        end
    endgenerate

    assign largest = (second_round[11:6] > second_round[5:0]) ? second_round[11:6] : second_round[5:0];

endmodule
