module tmu_energy_loader #(
    parameter FULL_TEMPLATES = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire [2:0]  recipe,
    input  wire [7:0]  threshold,
    input  wire        learn_busy,
    output wire        busy,
    output wire        port_busy,

    // bank access port
    output reg         acc_req,
    output wire        acc_write,
    output wire [1:0]  acc_bank,
    output reg  [8:0]  acc_addr,
    output wire [31:0] acc_wdata,
    output wire [3:0]  acc_mask,
    input  wire [31:0] acc_rdata,
    input  wire        acc_rvalid,

    // constants into the normalizer rings, slot 0 first
    output reg         constant_shift,
    output wire        constant_scale,
    output wire [14:0] constant_offset,
    output wire [42:0] constant_limit,
    output wire [8:0]  constant_log,
    output wire        constant_flagged,

    output reg  [13:0] flagged
);

    localparam STATE_IDLE      = 4'd0;
    localparam STATE_WAIT      = 4'd1;
    localparam STATE_THRESHOLD = 4'd2;
    localparam STATE_READ_ET   = 4'd3;
    localparam STATE_READ_ST   = 4'd4;
    localparam STATE_DATA      = 4'd5;
    localparam STATE_SQUARE    = 4'd6;
    localparam STATE_ENERGY    = 4'd7;
    localparam STATE_LOG       = 4'd8;
    localparam STATE_LIMIT     = 4'd9;
    localparam STATE_STORE     = 4'd10;
    localparam STATE_LOW       = 4'd11;
    localparam STATE_HIGH      = 4'd12;
    localparam STATE_CLAMP     = 4'd13;

    reg  [3:0]  state_q;
    reg  [3:0]  slot_q;
    reg  [2:0]  delay_q;
    reg  [1:0]  bank_q;
    reg         upper_q;
    reg  [1:0]  outstanding_q;
    reg         data_first_q;
    reg  [20:0] et_q;
    reg  [13:0] st_q;
    reg  [15:0] threshold_square_q;
    reg  [26:0] ep_q;
    reg  [14:0] offset_q;
    reg  [8:0]  log_q;
    reg         ep_zero_q;
    reg  [42:0] limit_q;
    reg         ep_negative_q;

    // shift-and-add multiplier: {high, low} = multiplicand * low
    // The high word is kept in carry-save form for the 16 steps, then
    // resolved in two halves, so no step waits on a long carry chain.
    reg  [27:0] multiply_high_q;
    reg  [27:0] multiply_carry_q;
    reg  [15:0] multiply_low_q;
    reg  [26:0] multiplicand_q;
    reg  [4:0]  step_q;
    reg         resolve_carry_q;

    wire [27:0] multiply_addend = multiply_low_q[0] ? {1'b0, multiplicand_q} : 28'd0;
    wire [27:0] multiply_sum = multiply_high_q ^ multiply_carry_q ^ multiply_addend;
    wire [27:0] multiply_majority = (multiply_high_q & multiply_carry_q) | (multiply_high_q & multiply_addend) | (multiply_carry_q & multiply_addend);
    wire [14:0] resolve_low = {1'b0, multiply_high_q[13:0]} + {1'b0, multiply_carry_q[13:0]};
    wire [13:0] resolve_high = multiply_high_q[27:14] + multiply_carry_q[27:14] + {13'd0, resolve_carry_q};
    wire        multiply_done = (step_q == 5'd18);

    // template constants of the slot
    // Ep = 64 Et - St^2 is formed in two halves, then clamped at zero.
    wire [13:0] st_magnitude = st_q[13] ? (~st_q + 14'd1) : st_q;
    wire [27:0] energy_scaled = {1'b0, et_q, 6'd0};
    wire [27:0] st_square = {1'b0, multiply_high_q[10:0], multiply_low_q};
    wire [14:0] difference_low = {1'b0, energy_scaled[13:0]} + {1'b0, ~st_square[13:0]} + 15'd1;
    wire [13:0] difference_high = energy_scaled[27:14] + ~st_square[27:14] + {13'd0, resolve_carry_q};
    wire [8:0]  ep_log;

    tmu_score #(
        .WIDTH (27)
    ) u_ep_log (
        .value    (ep_q),
        .estimate (ep_log)
    );

    wire last_slot = (slot_q == 4'd13);
    wire slot_used = (slot_q >= 4'd6) | (slot_q < FULL_TEMPLATES);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_IDLE;
            slot_q <= 4'd0;
            delay_q <= 3'd0;
            bank_q <= 2'd0;
            upper_q <= 1'b0;
            acc_req <= 1'b0;
            acc_addr <= 9'd0;
            outstanding_q <= 2'd0;
            data_first_q <= 1'b0;
            et_q <= 21'd0;
            st_q <= 14'd0;
            threshold_square_q <= 16'd0;
            ep_q <= 27'd0;
            offset_q <= 15'd0;
            log_q <= 9'd0;
            ep_zero_q <= 1'b0;
            limit_q <= 43'd0;
            multiply_high_q <= 28'd0;
            multiply_carry_q <= 28'd0;
            multiply_low_q <= 16'd0;
            multiplicand_q <= 27'd0;
            step_q <= 5'd0;
            resolve_carry_q <= 1'b0;
            ep_negative_q <= 1'b0;
            constant_shift <= 1'b0;
            flagged <= 14'd0;
        end else begin
            acc_req <= 1'b0;
            acc_addr <= 9'd0;
            constant_shift <= 1'b0;

            if (acc_req & ~acc_rvalid) begin
                outstanding_q <= outstanding_q + 2'd1;
            end else if (acc_rvalid & ~acc_req & (outstanding_q != 2'd0)) begin
                outstanding_q <= outstanding_q - 2'd1;
            end

            if (step_q < 5'd16) begin
                multiply_high_q <= {1'b0, multiply_sum[27:1]};
                multiply_carry_q <= multiply_majority;
                multiply_low_q <= {multiply_sum[0], multiply_low_q[15:1]};
                step_q <= step_q + 5'd1;
            end else if (step_q == 5'd16) begin
                multiply_high_q[13:0] <= resolve_low[13:0];
                multiply_carry_q[13:0] <= 14'd0;
                resolve_carry_q <= resolve_low[14];
                step_q <= step_q + 5'd1;
            end else if (step_q == 5'd17) begin
                multiply_high_q[27:14] <= resolve_high;
                multiply_carry_q[27:14] <= 14'd0;
                step_q <= step_q + 5'd1;
            end

            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        state_q <= STATE_WAIT;
                        bank_q <= recipe[1:0];
                        upper_q <= recipe[2];
                        delay_q <= 3'd0;
                        slot_q <= 4'd0;
                    end
                end

                // a few clocks pass after the mode change so that no access
                // of the idle mode is still under way on the shared port
                STATE_WAIT: begin
                    if (learn_busy) begin
                        delay_q <= 3'd0;
                    end else if (delay_q == 3'd7) begin
                        state_q <= STATE_THRESHOLD;
                        multiply_high_q <= 28'd0;
                        multiply_carry_q <= 28'd0;
                        multiply_low_q <= {8'd0, threshold};
                        multiplicand_q <= {19'd0, threshold};
                        step_q <= 5'd0;
                    end else begin
                        delay_q <= delay_q + 3'd1;
                    end
                end

                STATE_THRESHOLD: begin
                    if (multiply_done) begin
                        threshold_square_q <= multiply_low_q;
                        state_q <= STATE_READ_ET;
                    end
                end

                STATE_READ_ET: begin
                    acc_req <= 1'b1;
                    acc_addr <= (upper_q ? 9'd476 : 9'd448) + {4'd0, slot_q, 1'b0};
                    state_q <= STATE_READ_ST;
                end

                STATE_READ_ST: begin
                    acc_req <= 1'b1;
                    acc_addr <= (upper_q ? 9'd476 : 9'd448) + {4'd0, slot_q, 1'b1};
                    data_first_q <= 1'b1;
                    state_q <= STATE_DATA;
                end

                STATE_DATA: begin
                    if (acc_rvalid & (outstanding_q != 2'd0)) begin
                        if (data_first_q) begin
                            et_q <= acc_rdata[20:0];
                            data_first_q <= 1'b0;
                        end else begin
                            st_q <= acc_rdata[13:0];
                            state_q <= STATE_SQUARE;
                        end
                    end
                end

                STATE_SQUARE: begin
                    multiply_high_q <= 28'd0;
                    multiply_carry_q <= 28'd0;
                    multiply_low_q <= {2'd0, st_magnitude};
                    multiplicand_q <= {13'd0, st_magnitude};
                    step_q <= 5'd0;
                    state_q <= STATE_ENERGY;
                end

                STATE_ENERGY: begin
                    if (multiply_done) begin
                        state_q <= STATE_LOW;
                    end
                end

                STATE_LOW: begin
                    ep_q[13:0] <= difference_low[13:0];
                    resolve_carry_q <= difference_low[14];
                    state_q <= STATE_HIGH;
                end

                STATE_HIGH: begin
                    ep_q[26:14] <= difference_high[12:0];
                    ep_negative_q <= difference_high[13];
                    state_q <= STATE_CLAMP;
                end

                STATE_CLAMP: begin
                    if (ep_negative_q) begin
                        ep_q <= 27'd0;
                    end
                    state_q <= STATE_LOG;
                end

                STATE_LOG: begin
                    ep_zero_q <= (ep_q == 27'd0);
                    log_q <= ep_log;
                    offset_q <= 15'h4000 - {st_q[13], st_q};
                    multiply_high_q <= 28'd0;
                    multiply_carry_q <= 28'd0;
                    multiply_low_q <= threshold_square_q;
                    multiplicand_q <= ep_q;
                    step_q <= 5'd0;
                    state_q <= STATE_LIMIT;
                end

                STATE_LIMIT: begin
                    if (multiply_done) begin
                        limit_q <= {multiply_high_q[26:0], multiply_low_q};
                        state_q <= STATE_STORE;
                    end
                end

                STATE_STORE: begin
                    flagged[slot_q] <= ep_zero_q;
                    constant_shift <= slot_used;
                    if (last_slot) begin
                        state_q <= STATE_IDLE;
                    end else begin
                        slot_q <= slot_q + 4'd1;
                        state_q <= STATE_READ_ET;
                    end
                end

                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    // the shift pulse follows STATE_STORE, so the slot number has moved on
    reg store_scale_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_scale_q <= 1'b0;
        end else if (state_q == STATE_STORE) begin
            store_scale_q <= (slot_q >= 4'd6);
        end
    end

    assign busy = (state_q != STATE_IDLE) | constant_shift;

    // while it only waits for the learn unit, the loader leaves the access port
    // to it, so a learn that starts meanwhile can finish
    assign port_busy = busy & (state_q != STATE_WAIT);
    assign acc_write = 1'b0;
    assign acc_bank = acc_req ? bank_q : 2'd0;
    assign acc_wdata = 32'd0;
    assign acc_mask = 4'd0;
    assign constant_scale = store_scale_q;
    assign constant_offset = offset_q;
    assign constant_limit = limit_q;
    assign constant_log = log_q;
    assign constant_flagged = ep_zero_q;

endmodule
