module tmu_half_buffer (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        write_enable,
    input  wire        write_macro,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        fetch_request,
    input  wire [8:0]  fetch_address,
    output wire        fetch_grant,
    output reg  [63:0] fetch_row
);

    // a row fetch reads both macros, so it waits for a write cycle to pass
    assign fetch_grant = fetch_request & ~write_enable;

    wire write0 = write_enable & ~write_macro;
    wire write1 = write_enable & write_macro;
    wire [8:0] address0 = write0 ? write_address : fetch_address;
    wire [8:0] address1 = write1 ? write_address : fetch_address;

    wire [31:0] data0;
    wire [31:0] data1;

    tmu_sram u_lbh0 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (write0 | fetch_grant),
        .p0_write   (write0),
        .p0_mask    (4'hf),
        .p0_addr    (address0),
        .p0_wdata   (write_data),
        .p0_rdata   (data0),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    tmu_sram u_lbh1 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (write1 | fetch_grant),
        .p0_write   (write1),
        .p0_mask    (4'hf),
        .p0_addr    (address1),
        .p0_wdata   (write_data),
        .p0_rdata   (data1),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    always @(posedge clk) begin
        fetch_row <= {data1, data0};
    end

endmodule
