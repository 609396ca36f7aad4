module tmu_array_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       adv,
    input  wire [3:0] full_step,
    input  wire [3:0] full_live,
    input  wire [5:0] half_step,
    input  wire       half_live,
    input  wire       lanes_enable,
    input  wire [3:0] access_read,
    input  wire       pairs_pending,
    output wire       full_last_step,
    output wire       half_last_step,
    output wire [3:0] load_b,
    output wire [3:0] load_h,
    output wire [3:0] energy_valid,
    output wire [3:0] energy_first,
    output wire [3:0] energy_inject,
    output wire       half_energy_valid,
    output wire       half_energy_first,
    output wire [3:0] energy_capture,
    output wire       energy_load,
    output wire       energy_select_half,
    output wire [3:0] select_b_high,
    output wire [3:0] select_h_high,
    output wire [3:0] mac_valid,
    output wire [3:0] full_first,
    output wire [3:0] full_inject,
    output wire [3:0] half_first,
    output wire [3:0] half_inject,
    output wire [3:0] full_capture,
    output wire [3:0] half_capture,
    output wire [3:0] serial_shift,
    output wire       full_done,
    output wire       half_done,
    output wire [3:0] gate_enable,
    output wire       acc_rvalid,
    output wire [1:0] acc_rbank,
    output wire       read_load,
    output wire       busy
);

    // step flags in the request cycle
    wire step_valid;
    wire step_full_first;
    wire step_full_last;
    wire step_half_first;
    wire step_half_last;
    wire step_half_inject;
    wire step_window_first;
    wire full_complete;
    wire half_complete;

    assign step_valid = adv & lanes_enable;
    assign step_full_first = (full_step == 4'd0);
    assign step_full_last = (full_step == 4'd15);
    assign step_half_first = (half_step[3:0] == 4'd0);
    assign step_half_last = (half_step[3:0] == 4'd15);
    assign step_half_inject = step_half_last & (half_step[5:4] != 2'd0);
    assign step_window_first = (half_step == 6'd0);
    assign full_complete = step_valid & step_full_last & full_live[3];
    assign half_complete = step_valid & (half_step == 6'd63) & half_live;

    assign full_last_step = adv & step_full_last;
    assign half_last_step = adv & (half_step == 6'd63);

    // flag pipelines, index n is n clocks after the request
    reg [3:1] valid_pipe;
    reg [3:1] full_first_pipe;
    reg [3:1] full_last_pipe;
    reg [2:1] full_odd_pipe;
    reg [2:1] half_odd_pipe;
    reg [3:1] half_first_pipe;
    reg [3:1] half_inject_pipe;
    reg       window_first_pipe;
    reg [4:1] full_end_pipe;
    reg [4:1] half_end_pipe;
    reg [5:1] full_complete_pipe;
    reg [5:1] half_complete_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 3'd0;
            full_first_pipe <= 3'd0;
            full_last_pipe <= 3'd0;
            full_odd_pipe <= 2'd0;
            half_odd_pipe <= 2'd0;
            half_first_pipe <= 3'd0;
            half_inject_pipe <= 3'd0;
            window_first_pipe <= 1'b0;
            full_end_pipe <= 4'd0;
            half_end_pipe <= 4'd0;
            full_complete_pipe <= 5'd0;
            half_complete_pipe <= 5'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:1], step_valid};
            full_first_pipe <= {full_first_pipe[2:1], step_full_first};
            full_last_pipe <= {full_last_pipe[2:1], step_full_last};
            full_odd_pipe <= {full_odd_pipe[1], full_step[0]};
            half_odd_pipe <= {half_odd_pipe[1], half_step[0]};
            half_first_pipe <= {half_first_pipe[2:1], step_half_first};
            half_inject_pipe <= {half_inject_pipe[2:1], step_half_inject};
            window_first_pipe <= step_window_first;
            full_end_pipe <= {full_end_pipe[3:1], step_valid & step_full_last};
            half_end_pipe <= {half_end_pipe[3:1], step_valid & step_half_last};
            full_complete_pipe <= {full_complete_pipe[4:1], full_complete};
            half_complete_pipe <= {half_complete_pipe[4:1], half_complete};
        end
    end

    // serial hand-off window, six clocks after the capture
    reg [2:0] serial_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serial_count <= 3'd0;
        end else if (full_end_pipe[4]) begin
            serial_count <= 3'd6;
        end else if (serial_count != 3'd0) begin
            serial_count <= serial_count - 3'd1;
        end
    end

    // energy final stage and serializer
    assign energy_load = full_complete_pipe[3] | half_complete_pipe[3];
    assign energy_select_half = half_complete_pipe[3];
    assign full_done = full_complete_pipe[5];
    assign half_done = half_complete_pipe[5];
    reg half_energy_valid_q;
    reg half_energy_first_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_energy_valid_q <= 1'b0;
            half_energy_first_q <= 1'b0;
        end else begin
            half_energy_valid_q <= valid_pipe[1];
            half_energy_first_q <= window_first_pipe;
        end
    end

    assign half_energy_valid = half_energy_valid_q;
    assign half_energy_first = half_energy_first_q;

    // per-bank copies of the lane controls
    // Each bank registers its own copy of the last stage, so that no control
    // flop drives the lanes of more than one bank channel.
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_copy
            reg load_b_q;
            reg energy_valid_q;
            reg energy_first_q;
            reg energy_inject_q;
            reg energy_capture_q;
            reg select_b_high_q;
            reg select_h_high_q;
            reg mac_valid_q;
            reg full_first_q;
            reg full_inject_q;
            reg half_first_q;
            reg half_inject_q;
            reg full_capture_q;
            reg half_capture_q;
            reg serial_shift_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_b_q <= 1'b0;
                    energy_valid_q <= 1'b0;
                    energy_first_q <= 1'b0;
                    energy_inject_q <= 1'b0;
                    energy_capture_q <= 1'b0;
                    select_b_high_q <= 1'b0;
                    select_h_high_q <= 1'b0;
                    mac_valid_q <= 1'b0;
                    full_first_q <= 1'b0;
                    full_inject_q <= 1'b0;
                    half_first_q <= 1'b0;
                    half_inject_q <= 1'b0;
                    full_capture_q <= 1'b0;
                    half_capture_q <= 1'b0;
                    serial_shift_q <= 1'b0;
                end else begin
                    load_b_q <= valid_pipe[1] & ~full_odd_pipe[1];
                    energy_valid_q <= valid_pipe[1];
                    energy_first_q <= full_first_pipe[1];
                    energy_inject_q <= full_last_pipe[1];
                    energy_capture_q <= full_end_pipe[2];
                    select_b_high_q <= full_odd_pipe[2];
                    select_h_high_q <= half_odd_pipe[2];
                    mac_valid_q <= valid_pipe[3];
                    full_first_q <= full_first_pipe[3];
                    full_inject_q <= full_last_pipe[3];
                    half_first_q <= half_first_pipe[3];
                    half_inject_q <= half_inject_pipe[3];
                    full_capture_q <= full_end_pipe[4];
                    half_capture_q <= half_end_pipe[4];
                    serial_shift_q <= (serial_count != 3'd0);
                end
            end

            assign load_b[copy] = load_b_q;
            assign energy_valid[copy] = energy_valid_q;
            assign energy_first[copy] = energy_first_q;
            assign energy_inject[copy] = energy_inject_q;
            assign energy_capture[copy] = energy_capture_q;
            assign select_b_high[copy] = select_b_high_q;
            assign select_h_high[copy] = select_h_high_q;
            assign mac_valid[copy] = mac_valid_q;
            assign full_first[copy] = full_first_q;
            assign full_inject[copy] = full_inject_q;
            assign half_first[copy] = half_first_q;
            assign half_inject[copy] = half_inject_q;
            assign full_capture[copy] = full_capture_q;
            assign half_capture[copy] = half_capture_q;
            assign serial_shift[copy] = serial_shift_q;
        end
    endgenerate

    // access reads through port 0, then the read word register
    reg [3:0] access_stage1;
    reg [3:0] access_stage2;
    reg [3:0] access_stage3;
    reg       access_stage4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_stage1 <= 4'd0;
            access_stage2 <= 4'd0;
            access_stage3 <= 4'd0;
            access_stage4 <= 1'b0;
        end else begin
            access_stage1 <= access_read;
            access_stage2 <= access_stage1;
            access_stage3 <= access_stage2;
            access_stage4 <= |access_stage3;
        end
    end

    reg [3:0] load_h_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_h_q <= 4'd0;
        end else begin
            load_h_q <= {4{valid_pipe[1] & full_odd_pipe[1]}} | access_stage1;
        end
    end

    assign load_h = load_h_q;
    assign read_load = |access_stage3;
    assign acc_rvalid = access_stage4;
    assign acc_rbank = {access_stage3[3] | access_stage3[2], access_stage3[3] | access_stage3[1]};

    // lane clock gates
    // A bank keeps its clock for twelve clocks after its last live request,
    // which covers the lane pipeline and the outgoing hand-off.
    localparam [3:0] HOLD_CLOCKS = 4'd12;

    wire serial_running;

    assign serial_running = (serial_count != 3'd0);

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_gate
            wire      active;
            wire      handoff_next;
            reg [3:0] hold;
            reg       load_open;

            assign active = lanes_enable & (full_live[bank] | half_live);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    hold <= 4'd0;
                end else if (active) begin
                    hold <= HOLD_CLOCKS;
                end else if (hold != 4'd0) begin
                    hold <= hold - 4'd1;
                end
            end

            // incoming hand-off loads of this bank
            // The receiving bank opens for each load on its own, because a
            // stall can keep its next window out past the load.
            assign handoff_next = half_end_pipe[4]
                                | ((bank != 0) & (full_end_pipe[2] | full_end_pipe[4]))
                                | ((bank == 1 || bank == 2) & serial_running);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    load_open <= 1'b0;
                end else begin
                    load_open <= access_stage1[bank] | handoff_next;
                end
            end

            assign gate_enable[bank] = active | (hold != 4'd0) | load_open;
        end
    endgenerate

    assign busy = (|full_complete_pipe) | (|half_complete_pipe) | pairs_pending;

endmodule
