module tmu_ahb_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    input  wire        hold,
    output wire        cmd_valid,
    output wire        cmd_write,
    output wire [13:0] cmd_addr,
    output wire [31:0] cmd_wdata,
    input  wire        rsp_valid,
    input  wire        rsp_error,
    input  wire [31:0] rsp_rdata
);

    localparam IDLE    = 2'd0;
    localparam LATCH   = 2'd1;
    localparam PROCESS = 2'd2;
    localparam ERROR   = 2'd3;

    reg [1:0]  phase_q;
    reg        hreadyout_q;
    reg        hresp_q;
    reg [31:0] hrdata_q;
    reg [13:0] addr_q;
    reg        write_q;
    reg        word_q;
    reg [31:0] wdata_q;

    // address phase
    wire accept = (phase_q == IDLE) & hsel & hready & htrans[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 14'd0;
            write_q <= 1'b0;
            word_q <= 1'b0;
        end else if (accept) begin
            addr_q <= haddr[15:2];
            write_q <= hwrite;
            word_q <= (hsize == 3'b010) & (haddr[1:0] == 2'b00);
        end
    end

    // write data is held until the transfer completes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wdata_q <= 32'd0;
        end else if (phase_q == LATCH) begin
            wdata_q <= hwdata;
        end
    end

    // data phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= IDLE;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
            hrdata_q <= 32'd0;
        end else begin
            case (phase_q)
                IDLE: begin
                    hresp_q <= 1'b0;
                    if (accept) begin
                        phase_q <= LATCH;
                        hreadyout_q <= 1'b0;
                    end else begin
                        hreadyout_q <= ~hold;
                    end
                end
                LATCH: begin
                    if (word_q) begin
                        phase_q <= PROCESS;
                    end else begin
                        phase_q <= ERROR;
                        hresp_q <= 1'b1;
                    end
                end
                PROCESS: begin
                    if (rsp_valid) begin
                        if (rsp_error) begin
                            phase_q <= ERROR;
                            hresp_q <= 1'b1;
                        end else begin
                            phase_q <= IDLE;
                            hreadyout_q <= 1'b1;
                            hrdata_q <= write_q ? 32'd0 : rsp_rdata;
                        end
                    end
                end
                default: begin
                    // second cycle of the two-cycle error response
                    phase_q <= IDLE;
                    hreadyout_q <= 1'b1;
                    hresp_q <= 1'b1;
                end
            endcase
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;
    assign hrdata = hrdata_q;
    assign cmd_valid = (phase_q == PROCESS);
    assign cmd_write = write_q;
    assign cmd_addr = addr_q;
    assign cmd_wdata = wdata_q;

endmodule
