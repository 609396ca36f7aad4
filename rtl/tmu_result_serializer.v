module tmu_result_serializer #(
    parameter FULL = 6
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              full_last_step,
    input  wire              half_last_step,
    input  wire [33:0]       full_desc,
    input  wire [33:0]       half_desc,
    input  wire              full_done,
    input  wire              half_done,
    input  wire [22*FULL-1:0] full_sums,
    input  wire [175:0]      half_sums,
    input  wire [13:0]       s1,
    input  wire [27:0]       e64,
    output wire              pair_valid,
    output wire              pair_first,
    output wire              pair_last,
    output wire              pair_scale,
    output wire [2:0]        pair_index,
    output wire [21:0]       pair_q,
    output wire [33:0]       win_desc,
    output wire [13:0]       win_s1,
    output wire [27:0]       win_e64
);

    localparam [2:0] FULL_LAST_INDEX = FULL - 1;

    // descriptors of the windows in the lane pipeline
    reg [33:0] full_desc_held;
    reg [33:0] half_desc_held;

    always @(posedge clk) begin
        if (full_last_step) begin
            full_desc_held <= full_desc;
        end
        if (half_last_step) begin
            half_desc_held <= half_desc;
        end
    end

    // pair shift register, entry 0 is on the bus
    // One register serves both scales. This holds while a half window's step
    // 63 comes F to 8 array clocks after full step 15, because each burst then
    // ends before the other scale completes.
    reg [175:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            wire [21:0] full_value;
            wire [21:0] next_value;

            if (slot < FULL) begin : g_full
                assign full_value = full_sums[22*slot+21:22*slot];
            end else begin : g_empty
                assign full_value = 22'd0;
            end

            if (slot < 7) begin : g_shift
                assign next_value = entries[22*slot+43:22*slot+22];
            end else begin : g_end
                assign next_value = 22'd0;
            end

            always @(posedge clk) begin
                if (full_done) begin
                    entries[22*slot+21:22*slot] <= full_value;
                end else if (half_done) begin
                    entries[22*slot+21:22*slot] <= half_sums[22*slot+21:22*slot];
                end else begin
                    entries[22*slot+21:22*slot] <= next_value;
                end
            end
        end
    endgenerate

    // window fields
    reg [33:0] desc_out;
    reg [13:0] s1_out;
    reg [27:0] e64_out;

    always @(posedge clk) begin
        if (full_done) begin
            desc_out <= full_desc_held;
            s1_out <= s1;
            e64_out <= e64;
        end else if (half_done) begin
            desc_out <= half_desc_held;
            s1_out <= s1;
            e64_out <= e64;
        end
    end

    // burst control
    reg       valid_out;
    reg       first_out;
    reg       last_out;
    reg       scale_out;
    reg [2:0] index_out;
    reg [2:0] last_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_out <= 1'b0;
            first_out <= 1'b0;
            last_out <= 1'b0;
            scale_out <= 1'b0;
            index_out <= 3'd0;
            last_index <= 3'd0;
        end else if (full_done) begin
            valid_out <= 1'b1;
            first_out <= 1'b1;
            last_out <= (FULL_LAST_INDEX == 3'd0);
            scale_out <= 1'b0;
            index_out <= 3'd0;
            last_index <= FULL_LAST_INDEX;
        end else if (half_done) begin
            valid_out <= 1'b1;
            first_out <= 1'b1;
            last_out <= 1'b0;
            scale_out <= 1'b1;
            index_out <= 3'd0;
            last_index <= 3'd7;
        end else if (valid_out & ~last_out) begin
            first_out <= 1'b0;
            last_out <= (index_out + 3'd1 == last_index);
            index_out <= index_out + 3'd1;
        end else begin
            valid_out <= 1'b0;
            first_out <= 1'b0;
            last_out <= 1'b0;
        end
    end

    assign pair_valid = valid_out;
    assign pair_first = first_out;
    assign pair_last = last_out;
    assign pair_scale = scale_out;
    assign pair_index = index_out;
    assign pair_q = entries[21:0];
    assign win_desc = desc_out;
    assign win_s1 = s1_out;
    assign win_e64 = e64_out;

endmodule
