module tmu_template_bank #(
    parameter BANK = 0,
    parameter FULL = 6
) (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        lanes_enable,
    input  wire [5:0]  recipe_row,
    input  wire [3:0]  full_step,
    input  wire        full_live,
    input  wire [5:0]  half_step,
    input  wire        half_live,
    input  wire        learn_we,
    input  wire [8:0]  learn_addr,
    input  wire [31:0] learn_wdata,
    input  wire [3:0]  learn_mask,
    input  wire        acc_select,
    input  wire        acc_write,
    input  wire [8:0]  acc_addr,
    input  wire [31:0] acc_wdata,
    input  wire [3:0]  acc_mask,
    output wire        acc_read,
    output wire [31:0] word_a,
    output wire [31:0] word_port0
);

    localparam [1:0] BANK_INDEX = BANK;

    // Word addresses are 8 * (7 * recipe + group) + offset, so only the
    // upper six bits need an adder. The input recipe_row holds 7 * recipe.

    // port 1: word A[k]
    wire [5:0] a_row;
    wire       a_enable;
    wire [8:0] a_addr;

    assign a_row = recipe_row + {5'd0, full_step[3]};
    assign a_addr = {a_row, full_step[2:0]};
    assign a_enable = lanes_enable & full_live;

    // port 0 read: word B on even steps, word H on odd steps
    // Half pair (BANK - r) mod 4 keeps its row pair r in this bank.
    wire [1:0] half_pair;
    wire [5:0] b_row;
    wire [5:0] h_row;
    wire [8:0] read_addr;
    wire       read_enable;
    wire       b_enable;

    assign half_pair = BANK_INDEX - half_step[5:4];
    assign b_row = recipe_row + 6'd2;
    assign h_row = recipe_row + {3'd0, 1'b0, half_pair} + 6'd3;
    assign b_enable = (FULL >= 5) ? full_live : 1'b0;
    assign read_addr = full_step[0] ? {h_row, half_step[3:1]} : {b_row, full_step[3:1]};
    assign read_enable = full_step[0] ? half_live : b_enable;

    // port 0 owner
    // The sequencer owns port 0 while the lanes run. Otherwise a learn write
    // comes first and an access in the same clock is not served.
    wire        p0_enable;
    wire        p0_write;
    wire [3:0]  p0_mask;
    wire [8:0]  p0_addr;
    wire [31:0] p0_wdata;
    wire        access_taken;

    assign access_taken = ~lanes_enable & ~learn_we & acc_select;
    assign acc_read = access_taken & ~acc_write;

    assign p0_enable = lanes_enable ? read_enable : (learn_we | acc_select);
    assign p0_write = ~lanes_enable & (learn_we | acc_write);
    assign p0_mask = learn_we ? learn_mask : acc_mask;
    assign p0_addr = lanes_enable ? read_addr : (learn_we ? learn_addr : acc_addr);
    assign p0_wdata = learn_we ? learn_wdata : acc_wdata;

    tmu_sram u_sram (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (p0_enable),
        .p0_write   (p0_write),
        .p0_mask    (p0_mask),
        .p0_addr    (p0_addr),
        .p0_wdata   (p0_wdata),
        .p0_rdata   (word_port0),
        .p1_enable  (a_enable),
        .p1_addr    (a_addr),
        .p1_rdata   (word_a)
    );

endmodule
