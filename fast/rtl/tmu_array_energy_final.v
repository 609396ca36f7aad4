module tmu_array_energy_final (
    input  wire        clk,
    input  wire        load,
    input  wire        select_half,
    input  wire [13:0] full_s1,
    input  wire [21:0] full_s2,
    input  wire [13:0] half_s1,
    input  wire [21:0] half_s2,
    output wire [13:0] s1,
    output wire [27:0] e64
);

    // load and select, registered here
    // The array control sends both one clock ahead, so that the wire from it
    // has a clock of its own and the 36 selects in front of the square tree
    // are driven from a local flop.
    (* keep *) reg load_copy_q;
    (* keep *) reg select_half_copy_q;

    always @(posedge clk) begin
        load_copy_q <= load;
        select_half_copy_q <= select_half;
    end

    wire [13:0] chosen_s1;
    wire [21:0] chosen_s2;

    assign chosen_s1 = select_half_copy_q ? half_s1 : full_s1;
    assign chosen_s2 = select_half_copy_q ? half_s2 : full_s2;

    // square rows of S1, cross terms once with weight 2^(i+j+1)
    wire [27:0] square_row [0:13];

    genvar index;
    generate
        for (index = 0; index < 14; index = index + 1) begin : g_row
            assign square_row[index] = ({14'd0, chosen_s1 & (14'h3fff << (index + 1)) & {14{chosen_s1[index]}}} << (index + 1))
                                     | ({27'd0, chosen_s1[index]} << (2 * index));
        end
    endgenerate

    // rows i and i + 8 never overlap
    wire [27:0] row0;
    wire [27:0] row1;
    wire [27:0] row2;
    wire [27:0] row3;
    wire [27:0] row4;
    wire [27:0] row5;
    wire [27:0] row6;
    wire [27:0] row7;

    assign row0 = square_row[0] | square_row[8];
    assign row1 = square_row[1] | square_row[9];
    assign row2 = square_row[2] | square_row[10];
    assign row3 = square_row[3] | square_row[11];
    assign row4 = square_row[4] | square_row[12];
    assign row5 = square_row[5] | square_row[13];
    assign row6 = square_row[6];
    assign row7 = square_row[7];

    // carry-save tree
    wire [27:0] level1_sum_a;
    wire [27:0] level1_carry_a;
    wire [27:0] level1_sum_b;
    wire [27:0] level1_carry_b;
    wire [27:0] level2_sum_a;
    wire [27:0] level2_carry_a;
    wire [27:0] level2_sum_b;
    wire [27:0] level2_carry_b;
    wire [27:0] level3_sum;
    wire [27:0] level3_carry;
    wire [27:0] level4_sum;
    wire [27:0] level4_carry;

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

    // stage A registers
    reg [13:0] held_s1;
    reg [21:0] held_s2;
    reg [27:0] square_sum;
    reg [27:0] square_carry;

    always @(posedge clk) begin
        if (load_copy_q) begin
            held_s1 <= chosen_s1;
            held_s2 <= chosen_s2;
            square_sum <= level4_sum;
            square_carry <= level4_carry;
        end
    end

    // stage B: 64 S2 - S1^2 as 64 S2 + ~sum + ~carry + 2
    wire [27:0] scaled_s2;
    wire [27:0] merge_sum;
    wire [27:0] merge_carry;
    wire [27:0] difference;

    assign scaled_s2 = {held_s2, 6'd0};
    assign merge_sum = scaled_s2 ^ ~square_sum ^ ~square_carry;
    assign merge_carry = (((scaled_s2 & ~square_sum) | (scaled_s2 & ~square_carry) | (~square_sum & ~square_carry)) << 1) | 28'd1;

    tmu_array_adder #(
        .WIDTH (28)
    ) u_adder (
        .a        (merge_sum),
        .b        (merge_carry),
        .carry_in (1'b1),
        .sum      (difference)
    );

    // stage B registers
    reg [13:0] result_s1;
    reg [27:0] result_e64;

    always @(posedge clk) begin
        result_s1 <= held_s1;
        result_e64 <= difference;
    end

    assign s1 = result_s1;
    assign e64 = result_e64;

endmodule
