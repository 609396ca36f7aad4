module tmu_energy_lane (
    input  wire        clk,
    input  wire [7:0]  pixel,
    input  wire        step_valid,
    input  wire        visit_first,
    input  wire        handoff_inject,
    input  wire [13:0] handoff_s1,
    input  wire [21:0] handoff_s2,
    output wire [13:0] s1,
    output wire [21:0] s2
);

    // square rows
    // Each cross term appears once with weight 2^(i+j+1). Rows whose bits do
    // not overlap are merged, which leaves five rows.
    wire [15:0] square_row [0:7];

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_row
            assign square_row[index] = ({8'd0, pixel & (8'hff << (index + 1)) & {8{pixel[index]}}} << (index + 1))
                                     | ({15'd0, pixel[index]} << (2 * index));
        end
    endgenerate

    wire [15:0] row_a;
    wire [15:0] row_b;

    assign row_a = square_row[0] | square_row[5] | square_row[7];
    assign row_b = square_row[1] | square_row[6];

    // carry-save tree
    wire [15:0] level1_sum;
    wire [15:0] level1_carry;
    wire [15:0] level2_sum;
    wire [15:0] level2_carry;
    wire [15:0] level3_sum;
    wire [15:0] level3_carry;

    assign level1_sum = row_a ^ row_b ^ square_row[2];
    assign level1_carry = ((row_a & row_b) | (row_a & square_row[2]) | (row_b & square_row[2])) << 1;
    assign level2_sum = level1_sum ^ level1_carry ^ square_row[3];
    assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & square_row[3]) | (level1_carry & square_row[3])) << 1;
    assign level3_sum = level2_sum ^ level2_carry ^ square_row[4];
    assign level3_carry = ((level2_sum & level2_carry) | (level2_sum & square_row[4]) | (level2_carry & square_row[4])) << 1;

    // stage 1 registers
    reg [15:0] square_sum;
    reg [15:0] square_carry;
    reg [7:0]  pixel_delayed;

    always @(posedge clk) begin
        square_sum <= level3_sum;
        square_carry <= level3_carry;
        pixel_delayed <= pixel;
    end

    // stage 2: sum of squares
    reg  [21:0] sum_squares;
    wire [21:0] squares_base;
    wire [21:0] squares_extra;
    wire [21:0] squares_merge_sum;
    wire [21:0] squares_merge_carry;
    wire [21:0] squares_final_sum;
    wire [21:0] squares_final_carry;
    wire [21:0] squares_next;

    assign squares_base = visit_first ? 22'd0 : sum_squares;
    assign squares_extra = handoff_s2 & {22{handoff_inject}};

    assign squares_merge_sum = {6'd0, square_sum} ^ {6'd0, square_carry} ^ squares_extra;
    assign squares_merge_carry = (({6'd0, square_sum} & {6'd0, square_carry}) | ({6'd0, square_sum} & squares_extra) | ({6'd0, square_carry} & squares_extra)) << 1;
    assign squares_final_sum = squares_merge_sum ^ squares_merge_carry ^ squares_base;
    assign squares_final_carry = ((squares_merge_sum & squares_merge_carry) | (squares_merge_sum & squares_base) | (squares_merge_carry & squares_base)) << 1;

    tmu_array_adder #(
        .WIDTH (22)
    ) u_squares_adder (
        .a        (squares_final_sum),
        .b        (squares_final_carry),
        .carry_in (1'b0),
        .sum      (squares_next)
    );

    // stage 2: sum of pixels
    reg  [13:0] sum_pixels;
    wire [13:0] pixels_base;
    wire [13:0] pixels_extra;
    wire [13:0] pixels_merge_sum;
    wire [13:0] pixels_merge_carry;
    wire [13:0] pixels_next;

    assign pixels_base = visit_first ? 14'd0 : sum_pixels;
    assign pixels_extra = handoff_s1 & {14{handoff_inject}};

    assign pixels_merge_sum = {6'd0, pixel_delayed} ^ pixels_extra ^ pixels_base;
    assign pixels_merge_carry = (({6'd0, pixel_delayed} & pixels_extra) | ({6'd0, pixel_delayed} & pixels_base) | (pixels_extra & pixels_base)) << 1;

    tmu_array_adder #(
        .WIDTH (14)
    ) u_pixels_adder (
        .a        (pixels_merge_sum),
        .b        (pixels_merge_carry),
        .carry_in (1'b0),
        .sum      (pixels_next)
    );

    always @(posedge clk) begin
        if (step_valid) begin
            sum_squares <= squares_next;
            sum_pixels <= pixels_next;
        end
    end

    assign s1 = sum_pixels;
    assign s2 = sum_squares;

endmodule
