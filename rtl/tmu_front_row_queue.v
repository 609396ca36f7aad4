module tmu_front_row_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        issue,
    input  wire [63:0] land_row,
    input  wire        step,
    input  wire [2:0]  position,
    output wire        ready,
    output wire [7:0]  byte_out,
    output wire [1:0]  depth
);

    reg [63:0] head;
    reg [63:0] tail;
    reg        head_valid;
    reg        tail_valid;
    reg [2:0]  flight;
    reg [1:0]  held;

    // a row landing into an empty queue gives its first byte in the same clock
    wire       land = flight[2];
    wire       last = position == 3'd7;
    wire       pop = step & last;

    assign ready = head_valid | land;
    assign byte_out = head_valid ? head[{position, 3'b000} +: 8] : land_row[7:0];
    assign depth = held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight <= 3'd0;
            held <= 2'd0;
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            flight <= {flight[1:0], issue};
            if (issue & ~pop) begin
                held <= held + 2'd1;
            end else if (pop & ~issue) begin
                held <= held - 2'd1;
            end
            if (pop) begin
                head_valid <= tail_valid | land;
                tail_valid <= tail_valid & land;
            end else if (step | land) begin
                head_valid <= 1'b1;
                tail_valid <= tail_valid | (head_valid & land);
            end
        end
    end

    always @(posedge clk) begin
        if (pop & tail_valid) begin
            head <= tail;
        end else if (land & (~head_valid | (pop))) begin
            head <= land_row;
        end
        if (land & head_valid & (tail_valid | ~(pop))) begin
            tail <= land_row;
        end
    end

endmodule
