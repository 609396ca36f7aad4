module tmu_template_port (
    input  wire         clk,
    input  wire         rst_n,

    // learn capture writes
    input  wire [3:0]   learn_we,
    input  wire [35:0]  learn_addr,
    input  wire [127:0] learn_wdata,
    input  wire [15:0]  learn_mask,

    // access bus of the loader, learn post-processing and AHB
    input  wire         acc_req,
    input  wire         acc_write,
    input  wire [1:0]   acc_bank,
    input  wire [8:0]   acc_addr,
    input  wire [31:0]  acc_wdata,
    input  wire [3:0]   acc_mask,

    // shared bus to the four banks
    output reg  [3:0]   template_select,
    output reg          template_write,
    output reg          template_learn,
    output reg  [35:0]  template_addr,
    output reg  [15:0]  template_mask,
    output reg  [31:0]  template_wdata
);

    // choice, a learn capture write first
    // An access in the same clock as a capture write is not served. Capture
    // writes come only in learn mode before post-processing starts, when no
    // access user requests.
    wire        learn_take;
    wire [3:0]  access_select;
    wire [31:0] learn_bytes;

    assign learn_take = |learn_we;
    assign access_select = acc_req ? (4'b0001 << acc_bank) : 4'b0000;
    assign learn_bytes = {learn_wdata[103:96], learn_wdata[71:64], learn_wdata[39:32], learn_wdata[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_select <= 4'd0;
            template_write <= 1'b0;
            template_learn <= 1'b0;
        end else begin
            template_select <= learn_take ? learn_we : access_select;
            template_write <= learn_take | (acc_req & acc_write);
            template_learn <= learn_take;
        end
    end

    always @(posedge clk) begin
        template_addr <= learn_take ? learn_addr : {4{acc_addr}};
        template_mask <= learn_take ? learn_mask : {4{acc_mask}};
        template_wdata <= learn_take ? learn_bytes : acc_wdata;
    end

endmodule
