module tmu_pixel_access (
    input  wire         clk,
    input  wire         rst_n,

    // fabric side of the access handshake
    input  wire         xfer_req,
    input  wire         xfer_write,
    input  wire [13:0]  xfer_addr,
    input  wire [31:0]  xfer_wdata,
    output wire         xfer_ack,
    output wire [31:0]  xfer_rdata,
    output wire         xfer_error,

    // pixel-domain state that the fabric reads
    input  wire [1:0]   active_mode,
    input  wire [31:0]  count_pairs,
    input  wire [31:0]  count_band_pixels,
    input  wire [31:0]  count_windows,
    input  wire [31:0]  count_records,
    input  wire [31:0]  count_low_contrast,
    input  wire [31:0]  count_drops,
    input  wire [31:0]  count_frames,
    input  wire [13:0]  learn_done,
    input  wire [13:0]  flagged,
    input  wire [1:0]   taken_mode,
    input  wire [2:0]   taken_recipe,
    input  wire         taken_overlap,
    input  wire [7:0]   taken_threshold,
    input  wire [27:0]  taken_contrast,
    input  wire [13:0]  taken_arm,
    input  wire [363:0] taken_pos,
    input  wire         taken_valid,

    // template memory access port of the array
    output reg          acc_req,
    output reg          acc_write,
    output reg  [1:0]   acc_bank,
    output reg  [8:0]   acc_addr,
    output reg  [31:0]  acc_wdata,
    output reg  [3:0]   acc_mask,
    input  wire [31:0]  acc_rdata,
    input  wire         acc_rvalid
);

    wire        serve_req;
    wire        serve_write;
    wire [13:0] serve_addr;
    wire [31:0] serve_wdata;
    reg         serve_done;
    reg         serve_error;
    reg  [31:0] serve_rdata;

    tmu_access_cdc u_access_cdc (
        .clk         (clk),
        .rst_n       (rst_n),
        .xfer_req    (xfer_req),
        .xfer_write  (xfer_write),
        .xfer_addr   (xfer_addr),
        .xfer_wdata  (xfer_wdata),
        .xfer_ack    (xfer_ack),
        .xfer_rdata  (xfer_rdata),
        .xfer_error  (xfer_error),
        .serve_req   (serve_req),
        .serve_write (serve_write),
        .serve_addr  (serve_addr),
        .serve_wdata (serve_wdata),
        .serve_done  (serve_done),
        .serve_error (serve_error),
        .serve_rdata (serve_rdata)
    );

    // word decode
    wire is_template = (serve_addr[13:11] == 3'b010);
    wire is_pos = (serve_addr[13:4] == 10'h001) & (serve_addr[3:1] != 3'b111);
    wire is_counter = (serve_addr[13:3] == 11'h004) & (serve_addr[2:0] != 3'b111);
    wire is_taken = (serve_addr == 14'h0001) | (serve_addr == 14'h0002) | (serve_addr == 14'h0003) |
                    (serve_addr == 14'h0008) | is_pos;
    wire is_word = is_taken | (serve_addr == 14'h0009) | (serve_addr == 14'h000A) | is_counter;
    wire mode_idle = (active_mode == 2'd0) | (active_mode == 2'd3);

    reg [25:0] pos_word;
    reg [31:0] word;
    integer i;

    always @(*) begin
        pos_word = 26'd0;
        for (i = 0; i < 14; i = i + 1) begin
            if (serve_addr[3:0] == i[3:0]) begin
                pos_word = taken_pos[26*i +: 26];
            end
        end
    end

    always @(*) begin
        word = 32'd0;
        case (serve_addr[5:0])
            6'h01: word = {23'd0, taken_overlap, 1'b0, taken_recipe, 2'd0, taken_mode};
            6'h02: word = {24'd0, taken_threshold};
            6'h03: word = {4'd0, taken_contrast};
            6'h08: word = {18'd0, taken_arm};
            6'h09: word = {18'd0, learn_done};
            6'h0A: word = {18'd0, flagged};
            6'h20: word = count_pairs;
            6'h21: word = count_band_pixels;
            6'h22: word = count_windows;
            6'h23: word = count_records;
            6'h24: word = count_low_contrast;
            6'h25: word = count_drops;
            6'h26: word = count_frames;
            default: word = is_pos ? {6'd0, pos_word} : 32'd0;
        endcase
    end

    // template memory only while the array is idle
    localparam IDLE  = 2'd0;
    localparam ISSUE = 2'd1;
    localparam WAIT  = 2'd2;

    reg [1:0] state_q;

    wire memory_go = serve_req & is_template & mode_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            acc_req <= 1'b0;
        end else begin
            acc_req <= memory_go;
            case (state_q)
                IDLE: begin
                    if (memory_go) begin
                        state_q <= ISSUE;
                    end
                end
                ISSUE: begin
                    state_q <= acc_write ? IDLE : WAIT;
                end
                default: begin
                    if (acc_rvalid) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    // the top ORs the access ports, so every field is zero between requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_write <= 1'b0;
            acc_bank <= 2'd0;
            acc_addr <= 9'd0;
            acc_wdata <= 32'd0;
            acc_mask <= 4'd0;
        end else begin
            acc_write <= memory_go & serve_write;
            acc_bank <= memory_go ? serve_addr[10:9] : 2'd0;
            acc_addr <= memory_go ? serve_addr[8:0] : 9'd0;
            acc_wdata <= memory_go ? serve_wdata : 32'd0;
            acc_mask <= {4{memory_go}};
        end
    end


    // answer
    always @(*) begin
        serve_done = 1'b0;
        serve_error = 1'b0;
        serve_rdata = word;
        if (state_q == IDLE) begin
            if (serve_req & ~memory_go) begin
                serve_done = 1'b1;
                // no taken set since the pixel reset
                serve_error = is_template | serve_write | ~is_word | (is_taken & ~taken_valid);
            end
        end else if (state_q == ISSUE) begin
            serve_done = acc_write;
            serve_rdata = 32'd0;
        end else begin
            serve_done = acc_rvalid;
            serve_rdata = acc_rdata;
        end
    end

endmodule
