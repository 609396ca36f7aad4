module tmu_status_cdc (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  active_mode,
    input  wire [2:0]  active_recipe,
    input  wire        active_overlap,
    input  wire        learn_busy,
    input  wire        array_empty,
    input  wire        overflow_sticky,
    input  wire        line_error_sticky,
    input  wire        ev_learn_done,
    input  wire        ev_overflow,
    input  wire        ev_eof,

    output wire        pix_ready,
    output wire        stat_req,
    output wire [12:0] stat_word,
    input  wire        stat_ack
);

    wire ack_s;

    tmu_sync u_sync_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (stat_ack),
        .sync_out (ack_s)
    );

    // out of reset, seen by the fabric through its own synchronizer
    reg ready_q;
    reg live_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            live_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            live_q <= ready_q;
        end
    end

    // events wait here until the next word leaves
    reg  [2:0] events_q;
    reg        req_q;
    wire [2:0] events = {ev_eof, ev_overflow, ev_learn_done};
    wire       send = live_q & (req_q == ack_s);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events_q <= 3'd0;
            req_q <= 1'b0;
        end else begin
            events_q <= send ? 3'd0 : (events_q | events);
            if (send) begin
                req_q <= ~req_q;
            end
        end
    end

    // the word is held while the fabric takes it, so it has no reset
    reg [12:0] word_q;

    always @(posedge clk) begin
        if (send) begin
            word_q <= {events_q | events, active_overlap, active_recipe, line_error_sticky,
                       overflow_sticky, array_empty, learn_busy, active_mode};
        end
    end

    assign pix_ready = ready_q;
    assign stat_req = req_q;
    assign stat_word = word_q;

endmodule
