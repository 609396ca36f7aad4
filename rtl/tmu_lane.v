module tmu_lane (
    input  wire        clk,
    input  wire [7:0]  template_byte,
    input  wire [7:0]  pixel,
    input  wire        step_valid,
    input  wire        visit_first,
    input  wire        handoff_inject,
    input  wire [21:0] handoff,
    output wire [21:0] sum
);

    // visit start value
    // Every Baugh-Wooley product carries -2^15 + 2^7 from its complemented
    // sign bits, so a visit of 16 products starts from 16 times that, modulo
    // 2^22, instead of from zero.
    localparam [21:0] VISIT_START = 22'h380800;

    // partial products, one row per pixel bit
    wire [15:0] row0;
    wire [15:0] row1;
    wire [15:0] row2;
    wire [15:0] row3;
    wire [15:0] row4;
    wire [15:0] row5;
    wire [15:0] row6;
    wire [15:0] row7;

    assign row0 = {8'd0, ~(template_byte[7] & pixel[0]), template_byte[6:0] & {7{pixel[0]}}};
    assign row1 = {7'd0, ~(template_byte[7] & pixel[1]), template_byte[6:0] & {7{pixel[1]}}, 1'd0};
    assign row2 = {6'd0, ~(template_byte[7] & pixel[2]), template_byte[6:0] & {7{pixel[2]}}, 2'd0};
    assign row3 = {5'd0, ~(template_byte[7] & pixel[3]), template_byte[6:0] & {7{pixel[3]}}, 3'd0};
    assign row4 = {4'd0, ~(template_byte[7] & pixel[4]), template_byte[6:0] & {7{pixel[4]}}, 4'd0};
    assign row5 = {3'd0, ~(template_byte[7] & pixel[5]), template_byte[6:0] & {7{pixel[5]}}, 5'd0};
    assign row6 = {2'd0, ~(template_byte[7] & pixel[6]), template_byte[6:0] & {7{pixel[6]}}, 6'd0};
    assign row7 = {1'd0, ~(template_byte[7] & pixel[7]), template_byte[6:0] & {7{pixel[7]}}, 7'd0};

    // carry-save tree, four levels of 3:2 compressors
    wire [15:0] level1_sum_a;
    wire [15:0] level1_carry_a;
    wire [15:0] level1_sum_b;
    wire [15:0] level1_carry_b;
    wire [15:0] level2_sum_a;
    wire [15:0] level2_carry_a;
    wire [15:0] level2_sum_b;
    wire [15:0] level2_carry_b;
    wire [15:0] level3_sum;
    wire [15:0] level3_carry;
    wire [15:0] level4_sum;
    wire [15:0] level4_carry;

    assign level1_sum_a = row0 ^ row1 ^ row2;
    assign level1_carry_a = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    assign level1_sum_b = row3 ^ row4 ^ row5;
    assign level1_carry_b = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;

    assign level2_sum_a = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    assign level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
    assign level2_sum_b = level1_carry_b ^ row6 ^ row7;
    assign level2_carry_b = ((level1_carry_b & row6) | (level1_carry_b & row7) | (row6 & row7)) << 1;

    assign level3_sum = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
    assign level3_carry = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

    assign level4_sum = level3_sum ^ level3_carry ^ level2_carry_b;
    assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

    // stage 1 registers
    // The rows add up to less than 2^16, so both halves of the carry-save
    // pair fit in 16 bits.
    reg [15:0] product_sum;
    reg [15:0] product_carry;

    always @(posedge clk) begin
        product_sum <= level4_sum;
        product_carry <= level4_carry;
    end

    // stage 2: accumulate with the running sum of the previous bank
    reg  [21:0] accumulator;
    wire [21:0] base;
    wire [21:0] extra;
    wire [21:0] merge_sum;
    wire [21:0] merge_carry;
    wire [21:0] final_sum;
    wire [21:0] final_carry;
    wire [21:0] next_accumulator;

    assign base = visit_first ? VISIT_START : accumulator;
    assign extra = handoff & {22{handoff_inject}};

    assign merge_sum = {6'd0, product_sum} ^ {6'd0, product_carry} ^ extra;
    assign merge_carry = (({6'd0, product_sum} & {6'd0, product_carry}) | ({6'd0, product_sum} & extra) | ({6'd0, product_carry} & extra)) << 1;

    assign final_sum = merge_sum ^ merge_carry ^ base;
    assign final_carry = (((merge_sum & merge_carry) | (merge_sum & base) | (merge_carry & base)) << 1);

    tmu_array_adder #(
        .WIDTH (22)
    ) u_adder (
        .a        (final_sum),
        .b        (final_carry),
        .carry_in (1'b0),
        .sum      (next_accumulator)
    );

    always @(posedge clk) begin
        if (step_valid) begin
            accumulator <= next_accumulator;
        end
    end

    assign sum = accumulator;

endmodule
