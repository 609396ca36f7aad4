module tmu_array_adder #(
    parameter WIDTH = 22
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // Sklansky prefix tree written out, so that the carry path stays
    // logarithmic. Five levels cover up to 32 bits. Only the carries into
    // bits 1 to WIDTH-1 are formed, from the group terms of bits 0 to WIDTH-2.
    localparam LEVELS = 5;
    localparam NODES = WIDTH - 1;

    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-1:0] generate_bit;
    wire [WIDTH-1:0] carry;
    wire [NODES*(LEVELS+1)-1:0] group_generate;
    wire [NODES*(LEVELS+1)-1:0] group_propagate;

    assign half_sum = a ^ b;
    assign generate_bit = a & b;

    // carry-in folded into bit 0
    assign group_generate[0] = generate_bit[0] | (half_sum[0] & carry_in);
    assign group_propagate[0] = half_sum[0];
    assign group_generate[NODES-1:1] = generate_bit[NODES-1:1];
    assign group_propagate[NODES-1:1] = half_sum[NODES-1:1];

    // prefix levels
    // Every merged term is a kept net. Synthesis reads a written-out adder as
    // plain logic and, where its estimate shows slack, folds the tree into
    // chains of full-adder cells, which ripple once the wires are placed. A
    // propagate term that no later level reads is left unkept, so it goes.
    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < NODES; bit_index = bit_index + 1) begin : g_bit
                if (((bit_index >> level) & 1) == 1) begin : g_merge
                    localparam SOURCE = ((bit_index >> level) << level) - 1;

                    (* keep *) wire merged_generate;

                    assign merged_generate = group_generate[NODES*level+bit_index]
                        | (group_propagate[NODES*level+bit_index] & group_generate[NODES*level+SOURCE]);
                    assign group_generate[NODES*(level+1)+bit_index] = merged_generate;

                    if ((bit_index >> (level + 1)) != 0) begin : g_read
                        (* keep *) wire merged_propagate;

                        assign merged_propagate = group_propagate[NODES*level+bit_index] & group_propagate[NODES*level+SOURCE];
                        assign group_propagate[NODES*(level+1)+bit_index] = merged_propagate;
                    end else begin : g_unread
                        assign group_propagate[NODES*(level+1)+bit_index] = group_propagate[NODES*level+bit_index] & group_propagate[NODES*level+SOURCE];
                    end
                end else begin : g_pass
                    assign group_generate[NODES*(level+1)+bit_index] = group_generate[NODES*level+bit_index];
                    assign group_propagate[NODES*(level+1)+bit_index] = group_propagate[NODES*level+bit_index];
                end
            end
        end
    endgenerate

    assign carry[0] = carry_in;
    assign carry[WIDTH-1:1] = group_generate[NODES*LEVELS+NODES-1:NODES*LEVELS];
    assign sum = half_sum ^ carry;

endmodule
