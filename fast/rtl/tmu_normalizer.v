module tmu_normalizer #(
    parameter FULL_TEMPLATES = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,

    // pair bus
    input  wire             pair_valid,
    input  wire             pair_first,
    input  wire             pair_last,
    input  wire             pair_scale,
    input  wire [2:0]       pair_index,
    input  wire [21:0]      pair_q,
    input  wire [33:0]      win_desc,
    input  wire [13:0]      win_s1,
    input  wire [27:0]      win_e64,

    // template constants of the active recipe, shifted in slot by slot
    input  wire             constant_shift,
    input  wire             constant_scale,
    input  wire [14:0]      constant_offset,
    input  wire [42:0]      constant_limit,
    input  wire [8:0]       constant_log,
    input  wire             constant_flagged,
    input  wire [27:0]      contrast,

    // window result, valid for one clock
    output reg              result_valid,
    output reg              result_match,
    output reg              result_low,
    output reg  [33:0]      result_desc,
    output reg              result_scale,
    output reg  [2:0]       result_index,
    output reg  [15:0]      result_score,
    output wire             busy
);

    // stage 0: the pair bus registered beside the normalizer
    // The bus comes from the array's serializer across the south bank row, so
    // it is taken into registers before any arithmetic. Every field moves
    // together, which delays each window's judgement by one clock.
    reg         bus_valid;
    reg         bus_first;
    reg         bus_last;
    reg         bus_scale;
    reg  [2:0]  bus_index;
    reg  [21:0] bus_q;
    reg  [33:0] bus_win_desc;
    reg  [13:0] bus_win_s1;
    reg  [27:0] bus_win_e64;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= pair_valid;
        end
    end

    always @(posedge clk) begin
        bus_first <= pair_first;
        bus_last <= pair_last;
        bus_scale <= pair_scale;
        bus_index <= pair_index;
        bus_q <= pair_q;
        bus_win_desc <= win_desc;
        bus_win_s1 <= win_s1;
        bus_win_e64 <= win_e64;
    end


    // arithmetic helpers

    // carry out of every bit of a + b + carry_in (Kogge-Stone)
    function [79:0] carries;
        input [79:0] a;
        input [79:0] b;
        input        carry_in;
        reg   [79:0] carry_generate;
        reg   [79:0] carry_propagate;
        reg   [79:0] next_generate;
        reg   [79:0] next_propagate;
        integer      level;
        integer      i;
        begin
            carry_generate = a & b;
            carry_propagate = a ^ b;
            carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
            for (level = 0; level < 7; level = level + 1) begin
                for (i = 0; i < 80; i = i + 1) begin
                    if (i >= (1 << level)) begin
                        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
                        next_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
                    end else begin
                        next_generate[i] = carry_generate[i];
                        next_propagate[i] = carry_propagate[i];
                    end
                end
                carry_generate = next_generate;
                carry_propagate = next_propagate;
            end
            carries = carry_generate;
        end
    endfunction

    function [79:0] add;
        input [79:0] a;
        input [79:0] b;
        input        carry_in;
        reg   [79:0] carry_out;
        begin
            carry_out = carries(a, b, carry_in);
            add = a ^ b ^ {carry_out[78:0], carry_in};
        end
    endfunction

    function [73:0] csa_sum;
        input [73:0] x;
        input [73:0] y;
        input [73:0] z;
        begin
            csa_sum = x ^ y ^ z;
        end
    endfunction

    function [73:0] csa_carry;
        input [73:0] x;
        input [73:0] y;
        input [73:0] z;
        begin
            csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endfunction

    // Wallace reduction of 16 rows of 74 bits to {carry, sum}, modulo 2^74
    // Six levels: 16, 11, 8, 6, 4, 3, 2 rows. Rows left at zero are trimmed
    // by synthesis.
    function [147:0] reduce;
        input [16*74-1:0] rows;
        reg   [11*74-1:0] level1;
        reg   [8*74-1:0]  level2;
        reg   [6*74-1:0]  level3;
        reg   [4*74-1:0]  level4;
        reg   [3*74-1:0]  level5;
        integer           k;
        begin
            for (k = 0; k < 5; k = k + 1) begin
                level1[148*k +: 74] = csa_sum(rows[222*k +: 74], rows[222*k+74 +: 74], rows[222*k+148 +: 74]);
                level1[148*k+74 +: 74] = csa_carry(rows[222*k +: 74], rows[222*k+74 +: 74], rows[222*k+148 +: 74]);
            end
            level1[740 +: 74] = rows[1110 +: 74];

            for (k = 0; k < 3; k = k + 1) begin
                level2[148*k +: 74] = csa_sum(level1[222*k +: 74], level1[222*k+74 +: 74], level1[222*k+148 +: 74]);
                level2[148*k+74 +: 74] = csa_carry(level1[222*k +: 74], level1[222*k+74 +: 74], level1[222*k+148 +: 74]);
            end
            level2[444 +: 148] = level1[666 +: 148];

            for (k = 0; k < 2; k = k + 1) begin
                level3[148*k +: 74] = csa_sum(level2[222*k +: 74], level2[222*k+74 +: 74], level2[222*k+148 +: 74]);
                level3[148*k+74 +: 74] = csa_carry(level2[222*k +: 74], level2[222*k+74 +: 74], level2[222*k+148 +: 74]);
            end
            level3[296 +: 148] = level2[444 +: 148];

            for (k = 0; k < 2; k = k + 1) begin
                level4[148*k +: 74] = csa_sum(level3[222*k +: 74], level3[222*k+74 +: 74], level3[222*k+148 +: 74]);
                level4[148*k+74 +: 74] = csa_carry(level3[222*k +: 74], level3[222*k+74 +: 74], level3[222*k+148 +: 74]);
            end

            level5[0 +: 74] = csa_sum(level4[0 +: 74], level4[74 +: 74], level4[148 +: 74]);
            level5[74 +: 74] = csa_carry(level4[0 +: 74], level4[74 +: 74], level4[148 +: 74]);
            level5[148 +: 74] = level4[222 +: 74];

            reduce[0 +: 74] = csa_sum(level5[0 +: 74], level5[74 +: 74], level5[148 +: 74]);
            reduce[74 +: 74] = csa_carry(level5[0 +: 74], level5[74 +: 74], level5[148 +: 74]);
        end
    endfunction

    // template constant rings
    // Each scale keeps its constants in a ring with the next slot at the
    // head. A window brings exactly one pair per template of its scale in
    // index order, so rotating once per pair returns the ring to slot 0 at
    // every window boundary and no slot multiplexer is needed. The offset
    // rings turn with the pairs on the bus, the other rings a clock later.
    localparam CONSTANT_BITS = 53;

    reg  [FULL_TEMPLATES*15-1:0]            offset_full_q;
    reg  [8*15-1:0]                         offset_half_q;
    reg  [FULL_TEMPLATES*CONSTANT_BITS-1:0] constant_full_q;
    reg  [8*CONSTANT_BITS-1:0]              constant_half_q;
    reg                                     scale1_q;
    reg                                     valid1_q;

    wire [CONSTANT_BITS-1:0] constant_in = {constant_flagged, constant_log, constant_limit};
    wire shift_full = constant_shift & ~constant_scale;
    wire shift_half = constant_shift & constant_scale;
    wire turn_offset_full = bus_valid & ~bus_scale;
    wire turn_offset_half = bus_valid & bus_scale;
    wire turn_constant_full = valid1_q & ~scale1_q;
    wire turn_constant_half = valid1_q & scale1_q;

    // each ring has its own clock gate, so only the tail entry needs a
    // multiplexer
    wire clock_offset_full;
    wire clock_offset_half;
    wire clock_constant_full;
    wire clock_constant_half;

    tmu_clock_gate u_gate_offset_full (
        .clk         (clk),
        .enable      (shift_full | turn_offset_full),
        .test_enable (test_mode),
        .gated_clk   (clock_offset_full)
    );

    tmu_clock_gate u_gate_offset_half (
        .clk         (clk),
        .enable      (shift_half | turn_offset_half),
        .test_enable (test_mode),
        .gated_clk   (clock_offset_half)
    );

    tmu_clock_gate u_gate_constant_full (
        .clk         (clk),
        .enable      (shift_full | turn_constant_full),
        .test_enable (test_mode),
        .gated_clk   (clock_constant_full)
    );

    tmu_clock_gate u_gate_constant_half (
        .clk         (clk),
        .enable      (shift_half | turn_constant_half),
        .test_enable (test_mode),
        .gated_clk   (clock_constant_half)
    );

    // threefold limit of each ring's head
    // Every shift and turn moves entry 1 to the head, so the triple of entry 1
    // is taken on the ring's own clock and no adder follows the scale select.
    reg  [44:0] triple_full_q;
    reg  [44:0] triple_half_q;

    wire [42:0] limit_full_next = constant_full_q[CONSTANT_BITS+42:CONSTANT_BITS];
    wire [42:0] limit_half_next = constant_half_q[CONSTANT_BITS+42:CONSTANT_BITS];

    always @(posedge clock_constant_full or negedge rst_n) begin
        if (!rst_n) begin
            triple_full_q <= 45'd0;
        end else begin
            triple_full_q <= {2'b00, limit_full_next} + {1'b0, limit_full_next, 1'b0};
        end
    end

    always @(posedge clock_constant_half or negedge rst_n) begin
        if (!rst_n) begin
            triple_half_q <= 45'd0;
        end else begin
            triple_half_q <= {2'b00, limit_half_next} + {1'b0, limit_half_next, 1'b0};
        end
    end

    wire [14:0]              offset_full_tail = shift_full ? constant_offset : offset_full_q[14:0];
    wire [14:0]              offset_half_tail = shift_half ? constant_offset : offset_half_q[14:0];
    wire [CONSTANT_BITS-1:0] constant_full_tail = shift_full ? constant_in : constant_full_q[CONSTANT_BITS-1:0];
    wire [CONSTANT_BITS-1:0] constant_half_tail = shift_half ? constant_in : constant_half_q[CONSTANT_BITS-1:0];

    always @(posedge clock_offset_full or negedge rst_n) begin
        if (!rst_n) begin
            offset_full_q <= {FULL_TEMPLATES*15{1'b0}};
        end else begin
            offset_full_q <= {offset_full_tail, offset_full_q[FULL_TEMPLATES*15-1:15]};
        end
    end

    always @(posedge clock_offset_half or negedge rst_n) begin
        if (!rst_n) begin
            offset_half_q <= {8*15{1'b0}};
        end else begin
            offset_half_q <= {offset_half_tail, offset_half_q[8*15-1:15]};
        end
    end

    always @(posedge clock_constant_full or negedge rst_n) begin
        if (!rst_n) begin
            constant_full_q <= {FULL_TEMPLATES*CONSTANT_BITS{1'b0}};
        end else begin
            constant_full_q <= {constant_full_tail, constant_full_q[FULL_TEMPLATES*CONSTANT_BITS-1:CONSTANT_BITS]};
        end
    end

    always @(posedge clock_constant_half or negedge rst_n) begin
        if (!rst_n) begin
            constant_half_q <= {8*CONSTANT_BITS{1'b0}};
        end else begin
            constant_half_q <= {constant_half_tail, constant_half_q[8*CONSTANT_BITS-1:CONSTANT_BITS]};
        end
    end

    // stage 1: window capture and correlation rows
    // C = 64 Q - S1 St = 64 Q + S1 V - S1 2^14 with V = 2^14 - St, which
    // keeps every partial product unsigned. The subtraction is the inverted
    // row plus one, carried in bit 0 of the Q row.
    // S1 stays on the bus from a window's first pair to its last, so it is
    // taken from there without a hold multiplexer in front of the rows.
    wire [14:0] offset = bus_scale ? offset_half_q[14:0] : offset_full_q[14:0];
    wire [13:0] s1 = bus_win_s1;
    wire [29:0] q_row = {{2{bus_q[21]}}, bus_q, 6'd1};
    wire [29:0] s1_row = ~{2'b00, s1, 14'd0};

    reg [16*74-1:0] correlation_rows;
    integer         row;

    always @* begin
        correlation_rows = {16*74{1'b0}};
        for (row = 0; row < 14; row = row + 1) begin
            if (s1[row]) begin
                correlation_rows[74*row +: 74] = {59'd0, offset} << row;
            end
        end
        correlation_rows[74*14 +: 74] = {44'd0, q_row};
        correlation_rows[74*15 +: 74] = {44'd0, s1_row};
    end

    wire [147:0] correlation_tree = reduce(correlation_rows);

    wire [8:0] e64_log;

    tmu_score #(
        .WIDTH (28)
    ) u_e64_log (
        .value    (bus_win_e64),
        .estimate (e64_log)
    );

    wire [79:0] contrast_carries = carries({52'd0, bus_win_e64}, {52'd0, ~contrast}, 1'b1);
    wire        e64_zero = (bus_win_e64 == 28'd0);
    wire        e64_low = e64_zero | ~contrast_carries[27];

    reg         first1_q;
    reg         last1_q;
    reg  [2:0]  index1_q;
    reg  [29:0] correlation_sum1_q;
    reg  [29:0] correlation_carry1_q;
    reg  [25:0] e64_hold1_q;
    reg  [8:0]  e64_log_hold1_q;
    reg         e64_zero_hold1_q;
    reg         low_hold1_q;
    reg  [33:0] desc_hold1_q;
    reg         scale_hold1_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1_q <= 1'b0;
        end else begin
            valid1_q <= bus_valid;
        end
    end

    always @(posedge clk) begin
        first1_q <= bus_first;
        last1_q <= bus_last;
        scale1_q <= bus_scale;
        index1_q <= bus_index;
        correlation_sum1_q <= correlation_tree[0 +: 30];
        correlation_carry1_q <= correlation_tree[74 +: 30];
    end

    // window hold of stage 1
    wire clock_hold1;

    tmu_clock_gate u_gate_hold1 (
        .clk         (clk),
        .enable      (bus_valid & bus_first),
        .test_enable (test_mode),
        .gated_clk   (clock_hold1)
    );

    always @(posedge clock_hold1) begin
        e64_hold1_q <= bus_win_e64[25:0];
        e64_log_hold1_q <= e64_log;
        e64_zero_hold1_q <= e64_zero;
        low_hold1_q <= e64_low;
        desc_hold1_q <= bus_win_desc;
        scale_hold1_q <= bus_scale;
    end

    // stage 2: correlation, template limit and its triple, log sum
    // the prefix adder with kept carry terms, which synthesis cannot fold into a ripple
    wire [29:0] correlation_value;

    tmu_array_adder #(
        .WIDTH (30)
    ) u_correlation_adder (
        .a        (correlation_sum1_q),
        .b        (correlation_carry1_q),
        .carry_in (1'b0),
        .sum      (correlation_value)
    );
    wire [CONSTANT_BITS-1:0] constant = scale1_q ? constant_half_q[CONSTANT_BITS-1:0] : constant_full_q[CONSTANT_BITS-1:0];
    wire [42:0] limit = constant[42:0];
    wire [8:0]  ep_log = constant[51:43];
    wire        flagged = constant[52];
    wire [44:0] limit_triple = scale1_q ? triple_half_q : triple_full_q;
    wire [79:0] log_sum = add({71'd0, e64_log_hold1_q}, {71'd0, ep_log}, 1'b0);

    reg         valid2_q;
    reg         first2_q;
    reg         last2_q;
    reg  [2:0]  index2_q;
    reg  [29:0] correlation2_q;
    reg  [42:0] limit2_q;
    reg  [44:0] limit_triple2_q;
    reg  [9:0]  log_sum2_q;
    reg         zero2_q;
    reg         flagged2_q;
    reg  [25:0] e64_hold2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2_q <= 1'b0;
        end else begin
            valid2_q <= valid1_q;
        end
    end

    always @(posedge clk) begin
        first2_q <= first1_q;
        last2_q <= last1_q;
        index2_q <= index1_q;
        correlation2_q <= correlation_value;
        limit2_q <= limit;
        limit_triple2_q <= limit_triple;
        log_sum2_q <= log_sum[9:0];
        flagged2_q <= flagged;
        zero2_q <= flagged | e64_zero_hold1_q;
    end

    // window hold of stage 2
    wire clock_hold2;

    tmu_clock_gate u_gate_hold2 (
        .clk         (clk),
        .enable      (valid1_q & first1_q),
        .test_enable (test_mode),
        .gated_clk   (clock_hold2)
    );

    always @(posedge clock_hold2) begin
        e64_hold2_q <= e64_hold1_q;
    end

    // stage 3: square of C, product K E64, log of C
    // |C| < 2^28, so a positive C is exactly its low 28 bits.
    wire [27:0] magnitude = correlation2_q[27:0];
    wire        positive = ~correlation2_q[29] & (magnitude != 28'd0);

    // the cross products x_i x_j (i < j) of row i and of row i + 14 never
    // overlap, so they share one row
    reg [16*74-1:0] square_rows;
    integer         term;

    always @* begin
        square_rows = {16*74{1'b0}};
        for (term = 0; term < 14; term = term + 1) begin
            if (magnitude[term]) begin
                square_rows[74*term +: 74] = square_rows[74*term +: 74] | (({46'd0, magnitude} >> (term + 1)) << (2 * term + 2));
            end
            if (magnitude[term + 14]) begin
                square_rows[74*term +: 74] = square_rows[74*term +: 74] | (({46'd0, magnitude} >> (term + 15)) << (2 * term + 30));
            end
        end
        for (term = 0; term < 28; term = term + 1) begin
            square_rows[74*14 + 2*term] = magnitude[term];
        end
    end

    wire [147:0] square_tree = reduce(square_rows);

    // radix-4 digits of E64 select 0, K, 2K or 3K
    // E64 of any 64 pixels stays below 2^26 (at most 66,585,600), so 13
    // digits cover it.
    reg [16*74-1:0] product_rows;
    reg [1:0]       digit;
    integer         place;

    always @* begin
        product_rows = {16*74{1'b0}};
        for (place = 0; place < 13; place = place + 1) begin
            digit = e64_hold2_q[2*place +: 2];
            case (digit)
                2'd1:    product_rows[74*place +: 74] = {31'd0, limit2_q} << (2 * place);
                2'd2:    product_rows[74*place +: 74] = {30'd0, limit2_q, 1'b0} << (2 * place);
                2'd3:    product_rows[74*place +: 74] = {29'd0, limit_triple2_q} << (2 * place);
                default: product_rows[74*place +: 74] = 74'd0;
            endcase
        end
    end

    wire [147:0] product_tree = reduce(product_rows);

    wire [8:0] c_log;

    tmu_score #(
        .WIDTH (28)
    ) u_c_log (
        .value    (magnitude),
        .estimate (c_log)
    );

    reg         valid3_q;
    reg         first3_q;
    reg         last3_q;
    reg  [2:0]  index3_q;
    reg  [55:0] square_sum3_q;
    reg  [55:0] square_carry3_q;
    reg  [70:0] product_sum3_q;
    reg  [70:0] product_carry3_q;
    reg  [8:0]  c_log3_q;
    reg  [9:0]  log_sum3_q;
    reg         zero3_q;
    reg         matchable3_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3_q <= 1'b0;
        end else begin
            valid3_q <= valid2_q;
        end
    end

    always @(posedge clk) begin
        first3_q <= first2_q;
        last3_q <= last2_q;
        index3_q <= index2_q;
        square_sum3_q <= square_tree[0 +: 56];
        square_carry3_q <= square_tree[74 +: 56];
        product_sum3_q <= product_tree[0 +: 71];
        product_carry3_q <= product_tree[74 +: 71];
        c_log3_q <= c_log;
        log_sum3_q <= log_sum2_q;
        zero3_q <= zero2_q | ~positive;
        matchable3_q <= ~flagged2_q & positive;
    end

    // stage 4: match test and score
    // T = C^2 2^16 - K E64 lies within +-2^73, so its sign is bit 73 of the
    // four carry-save rows summed modulo 2^74. The two ones of the negations
    // ride in the free bit 0 of each carry row.
    wire [73:0] square_sum_row = {2'b00, square_sum3_q, 16'd0};
    wire [73:0] square_carry_row = {2'b00, square_carry3_q, 16'd0};
    wire [73:0] product_sum_row = ~{3'b000, product_sum3_q};
    wire [73:0] product_carry_row = ~{3'b000, product_carry3_q};
    wire [73:0] compress_sum1 = csa_sum(square_sum_row, square_carry_row, product_sum_row);
    wire [73:0] compress_carry1 = csa_carry(square_sum_row, square_carry_row, product_sum_row) | 74'd1;
    wire [73:0] compress_sum2 = csa_sum(compress_sum1, compress_carry1, product_carry_row);
    wire [73:0] compress_carry2 = csa_carry(compress_sum1, compress_carry1, product_carry_row) | 74'd1;
    wire [79:0] compare_carries = carries({6'd0, compress_sum2}, {6'd0, compress_carry2}, 1'b0);
    wire        difference_negative = compress_sum2[73] ^ compress_carry2[73] ^ compare_carries[72];

    // m = lam(E64) + lam(Ep) - 2 lam(C), eleven bits signed
    wire [79:0] log_difference = add({70'd0, log_sum3_q}, {69'd0, ~{1'b0, c_log3_q, 1'b0}}, 1'b1);
    wire [10:0] log_deficit = log_difference[10:0];
    wire        deficit_none = log_deficit[10] | (log_deficit == 11'd0);
    wire        deficit_large = log_deficit[9] | log_deficit[8];

    reg [15:0] exp_value;

    always @* begin
        case (log_deficit[3:0])
            4'd0:    exp_value = 16'd65535;
            4'd1:    exp_value = 16'd62757;
            4'd2:    exp_value = 16'd60097;
            4'd3:    exp_value = 16'd57549;
            4'd4:    exp_value = 16'd55109;
            4'd5:    exp_value = 16'd52773;
            4'd6:    exp_value = 16'd50535;
            4'd7:    exp_value = 16'd48393;
            4'd8:    exp_value = 16'd46341;
            4'd9:    exp_value = 16'd44376;
            4'd10:   exp_value = 16'd42495;
            4'd11:   exp_value = 16'd40693;
            4'd12:   exp_value = 16'd38968;
            4'd13:   exp_value = 16'd37316;
            4'd14:   exp_value = 16'd35734;
            default: exp_value = 16'd34219;
        endcase
    end

    wire [15:0] exp_shifted = exp_value >> log_deficit[7:4];

    reg [15:0] score;

    always @* begin
        if (zero3_q) begin
            score = 16'd0;
        end else if (deficit_none) begin
            score = 16'd65535;
        end else if (deficit_large) begin
            score = 16'd0;
        end else begin
            score = exp_shifted;
        end
    end

    reg         valid4_q;
    reg         first4_q;
    reg         last4_q;
    reg  [2:0]  index4_q;
    reg  [15:0] score4_q;
    reg         match4_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4_q <= 1'b0;
        end else begin
            valid4_q <= valid3_q;
        end
    end

    always @(posedge clk) begin
        first4_q <= first3_q;
        last4_q <= last3_q;
        index4_q <= index3_q;
        score4_q <= score;
        match4_q <= matchable3_q & ~difference_negative;
    end

    // stage 5: best template of the window
    // Pairs come in index order, so a strictly greater score keeps the lower
    // index on a tie.
    wire [79:0] best_carries = carries({64'd0, result_score}, {64'd0, ~score4_q}, 1'b1);
    wire        better = first4_q | ~best_carries[15];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= valid4_q & last4_q;
        end
    end

    always @(posedge clk) begin
        if (valid4_q) begin
            if (better) begin
                result_score <= score4_q;
                result_index <= index4_q;
            end
            if (first4_q) begin
                result_match <= match4_q;
            end else begin
                result_match <= result_match | match4_q;
            end
        end
    end

    // window hold of stage 5
    // The stage 1 hold still carries this window, which has at least four
    // pairs.
    wire clock_hold5;

    tmu_clock_gate u_gate_hold5 (
        .clk         (clk),
        .enable      (valid4_q & first4_q),
        .test_enable (test_mode),
        .gated_clk   (clock_hold5)
    );

    always @(posedge clock_hold5) begin
        result_desc <= desc_hold1_q;
        result_scale <= scale_hold1_q;
        result_low <= low_hold1_q;
    end

    assign busy = bus_valid | valid1_q | valid2_q | valid3_q | valid4_q | result_valid;

endmodule
