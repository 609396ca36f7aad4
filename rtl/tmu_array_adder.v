module tmu_array_adder #(
    parameter WIDTH = 22
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // Sklansky prefix tree written out, so that the carry path stays
    // logarithmic. Five levels cover up to 32 bits.
    localparam LEVELS = 5;

    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-1:0] generate_bit;
    wire [WIDTH-1:0] carry;
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

    assign half_sum = a ^ b;
    assign generate_bit = a & b;

    // carry-in folded into bit 0
    assign group_generate[0] = generate_bit[0] | (half_sum[0] & carry_in);
    assign group_propagate[0] = half_sum[0];
    assign group_generate[WIDTH-1:1] = generate_bit[WIDTH-1:1];
    assign group_propagate[WIDTH-1:1] = half_sum[WIDTH-1:1];

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                if (((bit_index >> level) & 1) == 1) begin : g_merge
                    localparam SOURCE = ((bit_index >> level) << level) - 1;
                    assign group_generate[WIDTH*(level+1)+bit_index] =
                        group_generate[WIDTH*level+bit_index]
                        | (group_propagate[WIDTH*level+bit_index] & group_generate[WIDTH*level+SOURCE]);
                    assign group_propagate[WIDTH*(level+1)+bit_index] =
                        group_propagate[WIDTH*level+bit_index] & group_propagate[WIDTH*level+SOURCE];
                end else begin : g_pass
                    assign group_generate[WIDTH*(level+1)+bit_index] = group_generate[WIDTH*level+bit_index];
                    assign group_propagate[WIDTH*(level+1)+bit_index] = group_propagate[WIDTH*level+bit_index];
                end
            end
        end
    endgenerate

    assign carry[0] = carry_in;
    assign carry[WIDTH-1:1] = group_generate[WIDTH*LEVELS+WIDTH-2:WIDTH*LEVELS];
    assign sum = half_sum ^ carry;

endmodule
