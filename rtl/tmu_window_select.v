module tmu_window_select (
    input  wire [31:0] word0,
    input  wire [31:0] word1,
    input  wire [31:0] word2,
    input  wire [10:0] column,
    input  wire        overlap,
    output wire [63:0] row
);

    // byte offset of the first column in word0
    wire [10:0] received = column + (overlap ? 11'd4 : 11'd0);
    wire [1:0]  offset = received[1:0];
    wire [95:0] bytes = {word2, word1, word0};
    wire [95:0] shifted = bytes >> {offset, 3'b000};

    assign row = shifted[63:0];

endmodule
