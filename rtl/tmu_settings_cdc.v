module tmu_settings_cdc (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         set_req,
    input  wire [422:0] set_data,
    output wire         set_ack,

    output reg          taken_update,
    output reg  [1:0]   taken_mode,
    output reg  [2:0]   taken_recipe,
    output reg          taken_overlap,
    output reg  [7:0]   taken_threshold,
    output reg  [27:0]  taken_contrast,
    output reg  [13:0]  taken_arm,
    output reg  [363:0] taken_pos,
    output wire         cmd_flush,
    output wire         cmd_clear,
    output wire         cmd_learn
);

    wire req_s;

    tmu_sync u_sync_req (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (set_req),
        .sync_out (req_s)
    );

    reg ack_q;

    wire take = req_s & ~ack_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
        end else if (take) begin
            ack_q <= 1'b1;
        end else if (~req_s) begin
            ack_q <= 1'b0;
        end
    end

    // taken set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_mode <= 2'd0;
            taken_recipe <= 3'd0;
            taken_overlap <= 1'b1;
            taken_threshold <= 8'd0;
            taken_contrast <= 28'd1;
            taken_arm <= 14'd0;
            taken_pos <= 364'd0;
        end else if (take) begin
            taken_mode <= set_data[1:0];
            taken_recipe <= set_data[4:2];
            taken_overlap <= set_data[5];
            taken_threshold <= set_data[13:6];
            taken_contrast <= set_data[41:14];
            taken_arm <= set_data[55:42];
            taken_pos <= set_data[419:56];
        end
    end

    // one-shot commands
    reg [2:0] command_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_q <= 3'd0;
        end else if (take) begin
            command_q <= set_data[422:420];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_update <= 1'b0;
        end else begin
            taken_update <= take;
        end
    end

    assign cmd_flush = taken_update & command_q[0];
    assign cmd_clear = taken_update & command_q[1];
    assign cmd_learn = taken_update & command_q[2];

    assign set_ack = ack_q;

endmodule
