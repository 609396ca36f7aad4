module tmu_control (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,

    // settings handshake
    output wire         set_req,
    output wire [422:0] set_data,
    input  wire         set_ack,

    // access handshake
    output wire         xfer_req,
    output wire         xfer_write,
    output wire [13:0]  xfer_addr,
    output wire [31:0]  xfer_wdata,
    input  wire         xfer_ack,
    input  wire [31:0]  xfer_rdata,
    input  wire         xfer_error,

    // status from the pixel domain
    input  wire         pix_ready,
    input  wire         stat_req,
    input  wire [12:0]  stat_word,
    output wire         stat_ack
);

    // synchronizers
    wire set_ack_s;
    wire xfer_ack_s;
    wire ready_s;
    wire stat_req_s;

    tmu_sync u_sync_set_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (set_ack),
        .sync_out (set_ack_s)
    );

    tmu_sync u_sync_xfer_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (xfer_ack),
        .sync_out (xfer_ack_s)
    );

    tmu_sync u_sync_ready (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (pix_ready),
        .sync_out (ready_s)
    );

    tmu_sync u_sync_stat_req (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (stat_req),
        .sync_out (stat_req_s)
    );

    // bus slave
    wire        cmd_valid;
    wire        cmd_write;
    wire [13:0] cmd_addr;
    wire [31:0] cmd_wdata;
    wire        rsp_valid;
    wire        rsp_error;
    wire [31:0] rsp_rdata;
    wire        readback_busy;

    tmu_ahb_slave u_ahb_slave (
        .clk       (clk),
        .rst_n     (rst_n),
        .hsel      (ahb_hsel),
        .haddr     (ahb_haddr),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hsize     (ahb_hsize),
        .hwdata    (ahb_hwdata),
        .hready    (ahb_hready),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata),
        .hold      (readback_busy),
        .cmd_valid (cmd_valid),
        .cmd_write (cmd_write),
        .cmd_addr  (cmd_addr),
        .cmd_wdata (cmd_wdata),
        .rsp_valid (rsp_valid),
        .rsp_error (rsp_error),
        .rsp_rdata (rsp_rdata)
    );

    // register map
    wire        dec_error;
    wire        dec_pixel;
    wire        dec_setting;
    wire        dec_command;
    wire [31:0] local_rdata;
    wire        wr_enable;
    wire        wr_from_bus;
    wire [13:0] wr_addr;
    wire [31:0] wr_data;
    wire        cmd_clear;
    wire        pending;
    reg  [9:0]  status_q;
    reg  [2:0]  events_q;
    reg         events_valid_q;

    tmu_registers u_registers (
        .clk          (clk),
        .rst_n        (rst_n),
        .bus_addr     (cmd_addr),
        .bus_write    (cmd_write),
        .dec_error    (dec_error),
        .dec_pixel    (dec_pixel),
        .dec_setting  (dec_setting),
        .dec_command  (dec_command),
        .local_rdata  (local_rdata),
        .wr_enable    (wr_enable),
        .wr_from_bus  (wr_from_bus),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .cmd_clear    (cmd_clear),
        .pixel_status (status_q),
        .pixel_events (events_q & {3{events_valid_q}}),
        .pixel_reset  (~ready_s),
        .pending      (pending),
        .settings     (set_data),
        .irq          (ahb_irq)
    );

    // read-back states
    localparam RB_SETTLE = 2'd0;
    localparam RB_WORD   = 2'd1;
    localparam RB_WAIT   = 2'd2;
    localparam RB_DONE   = 2'd3;

    // access states
    localparam A_IDLE = 2'd0;
    localparam A_REQ  = 2'd1;
    localparam A_RSP  = 2'd2;
    localparam A_DROP = 2'd3;

    // settings states
    localparam S_IDLE = 2'd0;
    localparam S_REQ  = 2'd1;
    localparam S_DROP = 2'd2;

    reg [1:0]  rb_state_q;
    reg [1:0]  settle_q;
    reg [4:0]  rb_index_q;
    reg        rb_default_q;
    reg [1:0]  a_state_q;
    reg        a_owner_rb_q;
    reg        abandon_q;
    reg [31:0] xfer_rdata_q;
    reg        xfer_error_q;
    reg        xfer_req_q;
    reg        xfer_write_q;
    reg [13:0] xfer_addr_q;
    reg [31:0] xfer_wdata_q;
    reg [1:0]  s_state_q;
    reg        set_req_q;
    reg        pending_q;
    reg        stat_ack_q;

    wire settled = (rb_state_q != RB_SETTLE);
    wire rb_active = (rb_state_q != RB_DONE);
    wire s_idle = (s_state_q == S_IDLE);
    wire a_idle = (a_state_q == A_IDLE);
    wire a_rsp = (a_state_q == A_RSP);
    wire a_rsp_error = abandon_q | xfer_error_q;

    // bus transfer dispatch
    wire bus_go = cmd_valid & ~rb_active;
    wire bus_local = ~dec_error & ~dec_pixel & ~dec_setting & ~dec_command;
    wire bus_refused = dec_error | (dec_command & ~ready_s);
    wire bus_shadow = (dec_setting | (dec_command & ready_s)) & ~dec_error & s_idle;
    wire bus_access_start = bus_go & dec_pixel & ~dec_error & a_idle;
    wire bus_access_done = bus_go & dec_pixel & ~dec_error & a_rsp & ~a_owner_rb_q;
    wire bus_write_now = bus_go & cmd_write & (bus_shadow | bus_local);

    assign rsp_valid = bus_go & (bus_refused | bus_shadow | bus_local | bus_access_done);
    assign rsp_error = bus_refused | (dec_pixel & a_rsp_error);
    assign rsp_rdata = dec_pixel ? xfer_rdata_q : local_rdata;

    // read-back word order: CTRL, THRESHOLD, CONTRAST, LEARN_ARM, LEARN_POS
    wire [3:0]  rb_pos_index = rb_index_q[3:0] - 4'd4;
    wire [13:0] rb_addr = (rb_index_q < 5'd3) ? {9'd0, rb_index_q + 5'd1} :
                          (rb_index_q == 5'd3) ? 14'h0008 : {10'h001, rb_pos_index};
    wire [31:0] rb_reset_value = (rb_index_q == 5'd0) ? 32'h00000100 :
                                 (rb_index_q == 5'd2) ? 32'h00000001 : 32'h00000000;
    wire rb_issue = (rb_state_q == RB_WORD) & ~rb_default_q & a_idle;
    wire rb_write = ((rb_state_q == RB_WORD) & rb_default_q) |
                    ((rb_state_q == RB_WAIT) & a_rsp & ~a_rsp_error);
    wire rb_last = (rb_index_q == 5'd17);

    assign wr_enable = bus_write_now | rb_write;
    assign wr_from_bus = ~rb_active;
    assign wr_addr = rb_active ? rb_addr : cmd_addr;
    assign wr_data = rb_active ? (rb_default_q ? rb_reset_value : xfer_rdata_q) : cmd_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_state_q <= RB_SETTLE;
            settle_q <= 2'd0;
            rb_index_q <= 5'd0;
            rb_default_q <= 1'b0;
        end else begin
            case (rb_state_q)
                RB_SETTLE: begin
                    // wait for the synchronizers to fill and both handshakes to rest
                    if (settle_q != 2'd3) begin
                        settle_q <= settle_q + 2'd1;
                    end else if (~set_ack_s & ~xfer_ack_s) begin
                        rb_state_q <= RB_WORD;
                        rb_index_q <= 5'd0;
                        rb_default_q <= ~ready_s;
                    end
                end
                RB_WORD: begin
                    if (rb_default_q) begin
                        rb_index_q <= rb_index_q + 5'd1;
                        if (rb_last) begin
                            rb_state_q <= RB_DONE;
                        end
                    end else if (a_idle) begin
                        rb_state_q <= RB_WAIT;
                    end
                end
                RB_WAIT: begin
                    if (a_rsp) begin
                        rb_state_q <= RB_WORD;
                        if (a_rsp_error) begin
                            // a pixel reset cut the read-back or came before it, so every register takes its reset value
                            rb_default_q <= 1'b1;
                            rb_index_q <= 5'd0;
                        end else if (rb_last) begin
                            rb_state_q <= RB_DONE;
                        end else begin
                            rb_index_q <= rb_index_q + 5'd1;
                        end
                    end
                end
                default: begin
                    rb_state_q <= RB_DONE;
                end
            endcase
        end
    end

    assign readback_busy = rb_active;

    // access handshake
    wire a_start = rb_issue | bus_access_start;
    wire a_capture = (a_state_q == A_REQ) & xfer_ack_s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_state_q <= A_IDLE;
            a_owner_rb_q <= 1'b0;
            abandon_q <= 1'b0;
            xfer_req_q <= 1'b0;
        end else begin
            case (a_state_q)
                A_IDLE: begin
                    if (a_start) begin
                        a_owner_rb_q <= rb_issue;
                        if (ready_s) begin
                            a_state_q <= A_REQ;
                            abandon_q <= 1'b0;
                            xfer_req_q <= 1'b1;
                        end else begin
                            a_state_q <= A_RSP;
                            abandon_q <= 1'b1;
                        end
                    end
                end
                A_REQ: begin
                    if (xfer_ack_s) begin
                        a_state_q <= A_RSP;
                        xfer_req_q <= 1'b0;
                    end else if (~ready_s) begin
                        // pixel reset, so the request is given up
                        a_state_q <= A_RSP;
                        abandon_q <= 1'b1;
                        xfer_req_q <= 1'b0;
                    end
                end
                A_RSP: begin
                    a_state_q <= A_DROP;
                end
                default: begin
                    if (~xfer_ack_s) begin
                        a_state_q <= A_IDLE;
                    end
                end
            endcase
        end
    end

    // request data is held without reset, so a fabric reset cannot move it under the pixel side
    always @(posedge clk) begin
        if (a_idle & a_start & ready_s) begin
            xfer_write_q <= rb_issue ? 1'b0 : cmd_write;
            xfer_addr_q <= rb_issue ? rb_addr : cmd_addr;
            xfer_wdata_q <= cmd_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xfer_rdata_q <= 32'd0;
            xfer_error_q <= 1'b0;
        end else if (a_capture) begin
            xfer_rdata_q <= xfer_rdata;
            xfer_error_q <= xfer_error;
        end
    end

    assign xfer_req = xfer_req_q;
    assign xfer_write = xfer_write_q;
    assign xfer_addr = xfer_addr_q;
    assign xfer_wdata = xfer_wdata_q;

    // settings handshake
    wire s_start = s_idle & pending_q & ready_s & ~rb_active & ~bus_write_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_state_q <= S_IDLE;
            set_req_q <= 1'b0;
        end else begin
            case (s_state_q)
                S_IDLE: begin
                    if (s_start) begin
                        s_state_q <= S_REQ;
                        set_req_q <= 1'b1;
                    end
                end
                S_REQ: begin
                    if (set_ack_s | ~ready_s) begin
                        s_state_q <= S_DROP;
                        set_req_q <= 1'b0;
                    end
                end
                default: begin
                    if (~set_ack_s) begin
                        s_state_q <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // a pixel reset, seen live or by the read-back, empties the taken set, so the whole shadow goes again once it ends
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
        end else if ((bus_write_now & ~bus_local) | (settled & ~ready_s) | (rb_active & rb_default_q)) begin
            pending_q <= 1'b1;
        end else if (s_start) begin
            pending_q <= 1'b0;
        end
    end

    assign cmd_clear = ((s_state_q == S_DROP) & ~set_ack_s) |
                       ((rb_state_q == RB_SETTLE) & (settle_q == 2'd3) & ~set_ack_s & ~xfer_ack_s);
    assign pending = pending_q | ~s_idle;
    assign set_req = set_req_q;

    // status word
    wire stat_capture = (stat_req_s != stat_ack_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_ack_q <= 1'b0;
            events_valid_q <= 1'b0;
        end else begin
            stat_ack_q <= stat_req_s;
            events_valid_q <= stat_capture;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_q <= 10'd0;
            events_q <= 3'd0;
        end else if (stat_capture) begin
            status_q <= stat_word[9:0];
            events_q <= stat_word[12:10];
        end
    end

    assign stat_ack = stat_ack_q;

endmodule
