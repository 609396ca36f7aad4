module tmu_access_cdc (
    input  wire        clk,
    input  wire        rst_n,

    // fabric side of the handshake
    input  wire        xfer_req,
    input  wire        xfer_write,
    input  wire [13:0] xfer_addr,
    input  wire [31:0] xfer_wdata,
    output wire        xfer_ack,
    output wire [31:0] xfer_rdata,
    output wire        xfer_error,

    // local request to the server
    output reg         serve_req,
    output reg         serve_write,
    output reg  [13:0] serve_addr,
    output reg  [31:0] serve_wdata,
    input  wire        serve_done,
    input  wire        serve_error,
    input  wire [31:0] serve_rdata
);

    wire req_s;

    tmu_sync u_sync_req (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (xfer_req),
        .sync_out (req_s)
    );

    localparam IDLE  = 2'd0;
    localparam BUSY  = 2'd1;
    localparam ACKED = 2'd2;

    reg [1:0] state_q;
    reg       ack_q;

    wire start = (state_q == IDLE) & req_s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
            serve_req <= 1'b0;
        end else begin
            serve_req <= start;
            case (state_q)
                IDLE: begin
                    if (req_s) begin
                        state_q <= BUSY;
                    end
                end
                BUSY: begin
                    if (serve_done) begin
                        state_q <= ACKED;
                        ack_q <= 1'b1;
                    end
                end
                default: begin
                    if (~req_s) begin
                        state_q <= IDLE;
                        ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // request fields taken once the request is seen
    always @(posedge clk) begin
        if (start) begin
            serve_write <= xfer_write;
            serve_addr <= xfer_addr;
            serve_wdata <= xfer_wdata;
        end
    end

    // the answer is held through a pixel reset, so it has no reset
    reg [31:0] rdata_q;
    reg        error_q;

    always @(posedge clk) begin
        if ((state_q == BUSY) & serve_done) begin
            rdata_q <= serve_rdata;
            error_q <= serve_error;
        end
    end

    assign xfer_ack = ack_q;
    assign xfer_rdata = rdata_q;
    assign xfer_error = error_q;

endmodule
