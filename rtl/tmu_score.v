module tmu_score #(
    parameter WIDTH = 28
) (
    input  wire [WIDTH-1:0] value,
    output wire [8:0]       estimate
);

    // leading one as a one-hot vector
    reg [WIDTH-1:0] above;
    reg [WIDTH-1:0] above_next;
    reg [WIDTH-1:0] leading;
    integer span;
    integer i;

    always @* begin
        above = value;
        for (span = 1; span < WIDTH; span = span * 2) begin
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (i + span < WIDTH) begin
                    above_next[i] = above[i] | above[i + span];
                end else begin
                    above_next[i] = above[i];
                end
            end
            above = above_next;
        end
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (i + 1 < WIDTH) begin
                leading[i] = value[i] & ~above[i + 1];
            end else begin
                leading[i] = value[i];
            end
        end
    end

    // position of the leading one
    reg [4:0] position;
    integer b;

    always @* begin
        position = 5'd0;
        for (b = 0; b < 5; b = b + 1) begin
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (((i >> b) & 1) == 1) begin
                    position[b] = position[b] | leading[i];
                end
            end
        end
    end

    // four bits below the leading one, zero filled
    reg [3:0] fraction;
    integer k;

    always @* begin
        fraction = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (i + k >= 4) begin
                    fraction[k] = fraction[k] | (leading[i] & value[i + k - 4]);
                end
            end
        end
    end

    // logarithm table
    reg [4:0] mantissa;

    always @* begin
        case (fraction)
            4'd0:    mantissa = 5'd0;
            4'd1:    mantissa = 5'd1;
            4'd2:    mantissa = 5'd3;
            4'd3:    mantissa = 5'd4;
            4'd4:    mantissa = 5'd5;
            4'd5:    mantissa = 5'd6;
            4'd6:    mantissa = 5'd7;
            4'd7:    mantissa = 5'd9;
            4'd8:    mantissa = 5'd10;
            4'd9:    mantissa = 5'd11;
            4'd10:   mantissa = 5'd12;
            4'd11:   mantissa = 5'd13;
            4'd12:   mantissa = 5'd14;
            4'd13:   mantissa = 5'd15;
            4'd14:   mantissa = 5'd15;
            default: mantissa = 5'd16;
        endcase
    end

    // 16 n + table, where a table value of 16 carries into n
    wire [4:0] exponent = position + {4'd0, mantissa[4]};

    assign estimate = {exponent, mantissa[3:0]};

endmodule
