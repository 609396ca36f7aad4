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
    input  wire        template_select,
    input  wire        template_write,
    input  wire        template_learn,
    input  wire [8:0]  template_addr,
    input  wire [3:0]  template_mask,
    input  wire [31:0] template_wdata,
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
    // The sequencer owns port 0 while the lanes run, the shared template port
    // otherwise. A learn write carries this bank's byte in byte lane BANK.
    // An access arrives here two clocks after its user saw the mode, but
    // lanes_enable rises only after the energy load of several hundred clocks
    // that follows every change to inspect and waits for its own reads, so an
    // issued access is never dropped.
    wire        p0_enable;
    wire        p0_write;
    wire [3:0]  p0_mask;
    wire [8:0]  p0_addr;
    wire [31:0] p0_wdata;

    assign acc_read = ~lanes_enable & template_select & ~template_write;

    assign p0_enable = lanes_enable ? read_enable : template_select;
    assign p0_write = ~lanes_enable & template_write;
    assign p0_mask = template_mask;
    assign p0_addr = lanes_enable ? read_addr : template_addr;
    assign p0_wdata = template_learn ? {4{template_wdata[8*BANK +: 8]}} : template_wdata;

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
