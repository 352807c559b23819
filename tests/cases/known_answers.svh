// Known answers
// Worked by hand from the arithmetic of the plan (section Arithmetic).

// Eight largest E4M3 products of one sign. 240 is E4M3 0x77 (q = 15, w = 4),
// so each product has q = 225 and w = 8, and the group sum is 8 x 225 x 2^20,
// which needs 31 bits of magnitude. With both scales at 0xB0 a group adds
// 1800 x 2^106, and 64 groups give 115200 x 2^106 = 1.7578125 x 2^122 exactly.
localparam logic [7:0]  DR6_POSITIVE = 8'h77;
localparam logic [7:0]  DR6_NEGATIVE = 8'hf7;
localparam logic [7:0]  DR6_SCALE = 8'hb0;
localparam logic [31:0] DR6_SUM_POSITIVE = 32'h7ce10000;
localparam logic [31:0] DR6_SUM_NEGATIVE = 32'hfce10000;

// With the B scale at 0xC0 instead, the first group is already 1800 x 2^122,
// above the FP32 range, so the result is infinity of the product's sign.
localparam logic [7:0]  DR6_SCALE_OVERFLOW = 8'hc0;
localparam logic [31:0] DR6_OVERFLOW_POSITIVE = 32'h7f800000;
localparam logic [31:0] DR6_OVERFLOW_NEGATIVE = 32'hff800000;

// BF16 ones: 128 groups of two products of 1.0 give 256.0
localparam logic [15:0] BF16_ONE = 16'h3f80;
localparam logic [31:0] BF16_ONES_SUM = 32'h43800000;

// Special results
localparam logic [31:0] RESULT_NAN = 32'h7fc00000;
