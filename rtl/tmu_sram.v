module tmu_sram (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        p0_enable,
    input  wire        p0_write,
    input  wire [3:0]  p0_mask,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_enable,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    // pin registers
    // The macro pins are driven only from these flops, which have no
    // asynchronous reset, so a reset asserted between clock edges can never
    // move an address or enable under an access in progress.
    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [8:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [8:0]  addr1_q;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            csb0_q <= 1'b1;
            web0_q <= 1'b1;
            csb1_q <= 1'b1;
        end else begin
            csb0_q <= ~p0_enable;
            web0_q <= ~(p0_enable & p0_write);
            csb1_q <= ~p1_enable;
        end
    end

    always @(posedge clk) begin
        wmask0_q <= p0_mask;
        addr0_q <= p0_addr;
        din0_q <= p0_wdata;
        addr1_q <= p1_addr;
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0_q),
        .web0   (web0_q),
        .wmask0 (wmask0_q),
        .addr0  (addr0_q),
        .din0   (din0_q),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (csb1_q),
        .addr1  (addr1_q),
        .dout1  (p1_rdata)
    );

endmodule
