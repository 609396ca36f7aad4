module tmu_line_buffer (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         write_enable,
    input  wire [1:0]   write_macro,
    input  wire [8:0]   write_address,
    input  wire [31:0]  write_data,
    input  wire         engine_request,
    input  wire [1:0]   engine_macro,
    input  wire [8:0]   engine_address,
    output wire         engine_grant,
    input  wire [3:0]   fetch_request,
    input  wire [7:0]   fetch_rotate,
    input  wire [35:0]  fetch_base,
    input  wire [35:0]  fetch_base_next,
    input  wire [31:0]  fetch_position,
    input  wire [3:0]   fetch_overlap,
    output wire [3:0]   fetch_grant,
    output reg  [127:0] read_data,
    output wire [63:0]  fetch_row
);

    // write first, then the binning read, then one stream row
    wire [3:0] write_use = write_enable ? (4'b0001 << write_macro) : 4'b0000;

    assign engine_grant = engine_request & ~(write_enable & (write_macro == engine_macro));

    wire [3:0] engine_use = engine_grant ? (4'b0001 << engine_macro) : 4'b0000;
    wire [3:0] busy = write_use | engine_use;

    wire [1:0] rotate0 = fetch_rotate[1:0];
    wire [1:0] rotate1 = fetch_rotate[3:2];
    wire [1:0] rotate2 = fetch_rotate[5:4];
    wire [1:0] rotate3 = fetch_rotate[7:6];
    wire [3:0] need0 = ~(4'b0001 << (rotate0 + 2'd3));
    wire [3:0] need1 = ~(4'b0001 << (rotate1 + 2'd3));
    wire [3:0] need2 = ~(4'b0001 << (rotate2 + 2'd3));
    wire [3:0] need3 = ~(4'b0001 << (rotate3 + 2'd3));
    wire [3:0] free;

    assign free[0] = fetch_request[0] & ((need0 & busy) == 4'd0);
    assign free[1] = fetch_request[1] & ((need1 & busy) == 4'd0);
    assign free[2] = fetch_request[2] & ((need2 & busy) == 4'd0);
    assign free[3] = fetch_request[3] & ((need3 & busy) == 4'd0);

    // the bank 3 stream carries the newest rows, so it goes first
    assign fetch_grant[3] = free[3];
    assign fetch_grant[2] = free[2] & ~free[3];
    assign fetch_grant[1] = free[1] & ~free[3] & ~free[2];
    assign fetch_grant[0] = free[0] & ~free[3] & ~free[2] & ~free[1];

    // fields of the granted stream, picked in the grant's own order
    // The address, rotate and column are used only with a grant, so they
    // take bank 0's fields when none is given and need no grant decode.
    wire [1:0] granted_rotate = free[3] ? rotate3 : (free[2] ? rotate2 : (free[1] ? rotate1 : rotate0));
    wire [8:0] granted_base = free[3] ? fetch_base[35:27] : (free[2] ? fetch_base[26:18] : (free[1] ? fetch_base[17:9] : fetch_base[8:0]));
    wire [8:0] base_next = free[3] ? fetch_base_next[35:27] : (free[2] ? fetch_base_next[26:18] : (free[1] ? fetch_base_next[17:9] : fetch_base_next[8:0]));
    wire [7:0] granted_position = free[3] ? fetch_position[31:24] : (free[2] ? fetch_position[23:16] : (free[1] ? fetch_position[15:8] : fetch_position[7:0]));
    wire       granted_overlap = free[3] ? fetch_overlap[3] : (free[2] ? fetch_overlap[2] : (free[1] ? fetch_overlap[1] : fetch_overlap[0]));
    wire [3:0] granted_need = ({4{fetch_grant[0]}} & need0) | ({4{fetch_grant[1]}} & need1)
                            | ({4{fetch_grant[2]}} & need2) | ({4{fetch_grant[3]}} & need3);

    // band column 4 * position - 2, whose bits 1..0 are always 2
    wire [8:0] granted_column = {1'b0, granted_position} - 9'd1;

    // macro addresses: word w sits in macro w mod 4 at slot * 65 + w / 4
    wire [8:0] address0 = write_use[0] ? write_address : (engine_use[0] ? engine_address : ((2'd0 < granted_rotate) ? base_next : granted_base));
    wire [8:0] address1 = write_use[1] ? write_address : (engine_use[1] ? engine_address : ((2'd1 < granted_rotate) ? base_next : granted_base));
    wire [8:0] address2 = write_use[2] ? write_address : (engine_use[2] ? engine_address : ((2'd2 < granted_rotate) ? base_next : granted_base));
    wire [8:0] address3 = write_use[3] ? write_address : (engine_use[3] ? engine_address : granted_base);
    wire [3:0] enable = busy | granted_need;

    wire [31:0] data0;
    wire [31:0] data1;
    wire [31:0] data2;
    wire [31:0] data3;

    tmu_sram u_lbf0 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (enable[0]),
        .p0_write   (write_use[0]),
        .p0_mask    (4'hf),
        .p0_addr    (address0),
        .p0_wdata   (write_data),
        .p0_rdata   (data0),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    tmu_sram u_lbf1 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (enable[1]),
        .p0_write   (write_use[1]),
        .p0_mask    (4'hf),
        .p0_addr    (address1),
        .p0_wdata   (write_data),
        .p0_rdata   (data1),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    tmu_sram u_lbf2 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (enable[2]),
        .p0_write   (write_use[2]),
        .p0_mask    (4'hf),
        .p0_addr    (address2),
        .p0_wdata   (write_data),
        .p0_rdata   (data2),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    tmu_sram u_lbf3 (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .p0_enable  (enable[3]),
        .p0_write   (write_use[3]),
        .p0_mask    (4'hf),
        .p0_addr    (address3),
        .p0_wdata   (write_data),
        .p0_rdata   (data3),
        .p1_enable  (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    // read data taken at the pin edge after the falling edge
    always @(posedge clk) begin
        read_data <= {data3, data2, data1, data0};
    end

    // row fetch tags, three clocks to the registered data
    // The last rotate stage is held once for each row byte and kept through
    // synthesis, so that no one flop drives the word select of the whole
    // row across the line-buffer macros.
    reg [1:0]  rotate_stage1;
    reg [1:0]  rotate_stage2;
    (* keep *) reg [15:0] rotate_stage3;
    reg [8:0]  column_stage1;
    reg [8:0]  column_stage2;
    reg [8:0]  column_stage3;
    reg        overlap_stage1;
    reg        overlap_stage2;
    reg        overlap_stage3;

    always @(posedge clk) begin
        rotate_stage1 <= granted_rotate;
        rotate_stage2 <= rotate_stage1;
        rotate_stage3 <= {8{rotate_stage2}};
        column_stage1 <= granted_column;
        column_stage2 <= column_stage1;
        column_stage3 <= column_stage2;
        overlap_stage1 <= granted_overlap;
        overlap_stage2 <= overlap_stage1;
        overlap_stage3 <= overlap_stage2;
    end

    // words w0, w0 + 1, w0 + 2 in column order
    // A row starts at byte 2 of w0, so row byte k comes from ordered byte
    // k + 2, selected by rotate copy k. Bytes 0, 1, 10 and 11 are not read.
    wire [255:0] doubled = {read_data, read_data};
    wire [95:0]  ordered;

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_ordered
            localparam COPY = (k < 2) ? 0 : ((k > 9) ? 7 : k - 2);
            wire [1:0] rotate_copy = rotate_stage3[2 * COPY +: 2];

            assign ordered[8 * k +: 8] = doubled[{1'b0, rotate_copy, 5'd0} + 8 * k +: 8];
        end
    endgenerate

    tmu_window_select u_window_select (
        .word0   (ordered[31:0]),
        .word1   (ordered[63:32]),
        .word2   (ordered[95:64]),
        .column  ({column_stage3, 2'b10}),
        .overlap (overlap_stage3),
        .row     (fetch_row)
    );

endmodule
