module tmu_lane_group #(
    parameter BANK = 0,
    parameter FULL = 6
) (
    input  wire         clk,
    input  wire [31:0]  word_a,
    input  wire [31:0]  word_port0,
    input  wire [7:0]   full_pixel,
    input  wire [7:0]   half_pixel,
    input  wire         load_b,
    input  wire         load_h,
    input  wire         select_b_high,
    input  wire         select_h_high,
    input  wire         energy_valid,
    input  wire         energy_first,
    input  wire         energy_inject,
    input  wire         energy_capture,
    input  wire         mac_valid,
    input  wire         full_first,
    input  wire         full_inject,
    input  wire         half_first,
    input  wire         half_inject,
    input  wire         full_capture,
    input  wire         half_capture,
    input  wire         serial_shift,
    input  wire [175:0] handoff_in,
    input  wire [15:0]  serial_in,
    input  wire [13:0]  energy_s1_in,
    input  wire [21:0]  energy_s2_in,
    output wire [175:0] lane_sum,
    output wire [15:0]  serial_out,
    output wire [13:0]  energy_s1,
    output wire [21:0]  energy_s2,
    output wire [31:0]  word_h
);

    localparam [0:0] RECEIVES_FULL = (BANK != 0);
    localparam [0:0] SERIAL_SEND = (BANK == 1);
    localparam [0:0] SERIAL_RECEIVE = (BANK == 2);

    // lane controls, registered beside the lanes
    // The array control sends every flag one clock ahead. Each lane keeps its
    // own step, first-visit and inject controls, and the group its copies of
    // the rest, so that no flag wire runs from the control into the accumulate
    // loops. The copies carry keep, or synthesis would join them into one.
    (* keep *) reg half_capture_copy_q;
    (* keep *) reg select_h_high_copy_q;
    (* keep *) reg energy_valid_copy_q;
    (* keep *) reg energy_first_copy_q;

    always @(posedge clk) begin
        half_capture_copy_q <= half_capture;
        select_h_high_copy_q <= select_h_high;
        energy_valid_copy_q <= energy_valid;
        energy_first_copy_q <= energy_first;
    end

    // hand-off capture, in the groups that receive a running sum
    wire full_capture_local;

    generate
        if (RECEIVES_FULL) begin : g_handoff_flags
            (* keep *) reg full_capture_copy_q;

            always @(posedge clk) begin
                full_capture_copy_q <= full_capture;
            end

            assign full_capture_local = full_capture_copy_q;
        end else begin : g_no_handoff_flags
            assign full_capture_local = 1'b0;
        end
    endgenerate

    // serial hand-off control, in the sending and receiving groups
    wire serial_shift_local;

    generate
        if (SERIAL_SEND | SERIAL_RECEIVE) begin : g_serial_flags
            (* keep *) reg serial_shift_copy_q;

            always @(posedge clk) begin
                serial_shift_copy_q <= serial_shift;
            end

            assign serial_shift_local = serial_shift_copy_q;
        end else begin : g_no_serial_flags
            assign serial_shift_local = 1'b0;
        end
    endgenerate

    // pixel delay to meet the template words
    reg [7:0] full_pixel_stage1;
    reg [7:0] full_pixel_stage2;
    reg [7:0] full_pixel_operand;
    reg [7:0] half_pixel_stage1;
    reg [7:0] half_pixel_stage2;
    reg [7:0] half_pixel_operand;

    always @(posedge clk) begin
        full_pixel_stage1 <= full_pixel;
        full_pixel_stage2 <= full_pixel_stage1;
        full_pixel_operand <= full_pixel_stage2;
        half_pixel_stage1 <= half_pixel;
        half_pixel_stage2 <= half_pixel_stage1;
        half_pixel_operand <= half_pixel_stage2;
    end

    // template operand registers, loaded straight from the macro outputs
    reg [31:0] word_a_operand;
    reg [31:0] word_h_operand;

    always @(posedge clk) begin
        word_a_operand <= word_a;
    end

    always @(posedge clk) begin
        if (load_h) begin
            word_h_operand <= word_port0;
        end
    end

    assign word_h = word_h_operand;

    // lanes 0 to 3: T0..T3 from word A
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_full
            wire [21:0] handoff;

            // the lane's own controls
            // Each lane registers its step, first-visit and inject controls
            // beside its accumulate loop. One copy for the group's lanes needed
            // a tree of eight repeaters, 1.8 ns, along the channel (run r16).
            (* keep *) reg step_copy_q;
            (* keep *) reg first_copy_q;
            wire           inject_local;

            always @(posedge clk) begin
                step_copy_q <= mac_valid;
                first_copy_q <= full_first;
            end

            if (RECEIVES_FULL) begin : g_inject
                (* keep *) reg inject_copy_q;

                always @(posedge clk) begin
                    inject_copy_q <= full_inject;
                end

                assign inject_local = inject_copy_q;
            end else begin : g_no_inject
                assign inject_local = 1'b0;
            end


            if (SERIAL_RECEIVE) begin : g_serial_receive
                reg [23:0] received;

                always @(posedge clk) begin
                    if (serial_shift_local) begin
                        received <= {serial_in[4*lane+3:4*lane], received[23:4]};
                    end
                end

                assign handoff = received[21:0];
            end else if (RECEIVES_FULL) begin : g_receive
                reg [21:0] received;

                always @(posedge clk) begin
                    if (full_capture_local) begin
                        received <= handoff_in[22*lane+21:22*lane];
                    end
                end

                assign handoff = received;
            end else begin : g_first_bank
                assign handoff = 22'd0;
            end

            tmu_lane u_lane (
                .clk            (clk),
                .template_byte  (word_a_operand[8*lane+7:8*lane]),
                .pixel          (full_pixel_operand),
                .step_valid     (step_copy_q),
                .visit_first    (first_copy_q),
                .handoff_inject (inject_local),
                .handoff        (handoff),
                .sum            (lane_sum[22*lane+21:22*lane])
            );

            if (SERIAL_SEND) begin : g_serial_send
                reg [21:0] sending;

                always @(posedge clk) begin
                    if (full_capture_local) begin
                        sending <= lane_sum[22*lane+21:22*lane];
                    end else if (serial_shift_local) begin
                        sending <= {4'd0, sending[21:4]};
                    end
                end

                assign serial_out[4*lane+3:4*lane] = sending[3:0];
            end else begin : g_no_send
                assign serial_out[4*lane+3:4*lane] = 4'd0;
            end
        end
    endgenerate

    // lanes 4 and 5: T4, T5 from word B, two bytes a word
    generate
        if (FULL >= 5) begin : g_word_b
            // controls and pixel of the port-0 side
            // Lanes 4 and 5 stand across the bank from lanes 0 to 3, on the
            // port-0 edge, so they take copies of their own. One register for
            // both sides drew its loads across the bank row.
            (* keep *) reg load_b_copy_q;
            (* keep *) reg select_b_high_copy_q;
            (* keep *) reg [7:0] full_pixel_b_operand;
            reg [31:0] word_b_operand;

            always @(posedge clk) begin
                load_b_copy_q <= load_b;
                select_b_high_copy_q <= select_b_high;
                full_pixel_b_operand <= full_pixel_stage2;
            end

            wire full_capture_b_local;

            if (RECEIVES_FULL) begin : g_handoff_b_flags
                (* keep *) reg full_capture_b_copy_q;

                always @(posedge clk) begin
                    full_capture_b_copy_q <= full_capture;
                end

                assign full_capture_b_local = full_capture_b_copy_q;
            end else begin : g_no_handoff_b_flags
                assign full_capture_b_local = 1'b0;
            end

            always @(posedge clk) begin
                if (load_b_copy_q) begin
                    word_b_operand <= word_port0;
                end
            end

            for (lane = 4; lane < FULL; lane = lane + 1) begin : g_lane
                wire [7:0]  template_byte;
                wire [21:0] handoff;

                // the lane's own controls
                // Each lane registers its step, first-visit and inject controls
                // beside its accumulate loop. One copy for the group's lanes needed
                // a tree of eight repeaters, 1.8 ns, along the channel (run r16).
                (* keep *) reg step_copy_q;
                (* keep *) reg first_copy_q;
                wire           inject_local;

                always @(posedge clk) begin
                    step_copy_q <= mac_valid;
                    first_copy_q <= full_first;
                end

                if (RECEIVES_FULL) begin : g_inject
                    (* keep *) reg inject_copy_q;

                    always @(posedge clk) begin
                        inject_copy_q <= full_inject;
                    end

                    assign inject_local = inject_copy_q;
                end else begin : g_no_inject
                    assign inject_local = 1'b0;
                end


                assign template_byte = select_b_high_copy_q ? word_b_operand[16*(lane-4)+15:16*(lane-4)+8]
                                                     : word_b_operand[16*(lane-4)+7:16*(lane-4)];

                if (RECEIVES_FULL) begin : g_receive
                    reg [21:0] received;

                    always @(posedge clk) begin
                        if (full_capture_b_local) begin
                            received <= handoff_in[22*lane+21:22*lane];
                        end
                    end

                    assign handoff = received;
                end else begin : g_first_bank
                    assign handoff = 22'd0;
                end

                tmu_lane u_lane (
                    .clk            (clk),
                    .template_byte  (template_byte),
                    .pixel          (full_pixel_b_operand),
                    .step_valid     (step_copy_q),
                    .visit_first    (first_copy_q),
                    .handoff_inject (inject_local),
                    .handoff        (handoff),
                    .sum            (lane_sum[22*lane+21:22*lane])
                );
            end
        end

        for (lane = FULL; lane < 6; lane = lane + 1) begin : g_absent
            assign lane_sum[22*lane+21:22*lane] = 22'd0;
        end
    endgenerate

    // lanes 6 and 7: the current half-scale pair from word H
    generate
        for (lane = 6; lane < 8; lane = lane + 1) begin : g_half
            wire [7:0]  template_byte;
            reg  [21:0] received;

            // the lane's own controls
            // Each lane registers its step, first-visit and inject controls
            // beside its accumulate loop. One copy for the group's lanes needed
            // a tree of eight repeaters, 1.8 ns, along the channel (run r16).
            (* keep *) reg step_copy_q;
            (* keep *) reg first_copy_q;
            (* keep *) reg inject_copy_q;

            always @(posedge clk) begin
                step_copy_q <= mac_valid;
                first_copy_q <= half_first;
                inject_copy_q <= half_inject;
            end

            assign template_byte = select_h_high_copy_q ? word_h_operand[16*(lane-6)+15:16*(lane-6)+8]
                                                 : word_h_operand[16*(lane-6)+7:16*(lane-6)];

            always @(posedge clk) begin
                if (half_capture_copy_q) begin
                    received <= handoff_in[22*lane+21:22*lane];
                end
            end

            tmu_lane u_lane (
                .clk            (clk),
                .template_byte  (template_byte),
                .pixel          (half_pixel_operand),
                .step_valid     (step_copy_q),
                .visit_first    (first_copy_q),
                .handoff_inject (inject_copy_q),
                .handoff        (received),
                .sum            (lane_sum[22*lane+21:22*lane])
            );
        end
    endgenerate

    // energy lane of the full stream
    wire        energy_inject_local;
    wire [13:0] energy_handoff_s1;
    wire [21:0] energy_handoff_s2;

    generate
        if (RECEIVES_FULL) begin : g_energy_receive
            (* keep *) reg energy_inject_copy_q;
            (* keep *) reg energy_capture_copy_q;
            reg [13:0] received_s1;
            reg [21:0] received_s2;

            always @(posedge clk) begin
                energy_inject_copy_q <= energy_inject;
                energy_capture_copy_q <= energy_capture;
            end

            always @(posedge clk) begin
                if (energy_capture_copy_q) begin
                    received_s1 <= energy_s1_in;
                    received_s2 <= energy_s2_in;
                end
            end

            assign energy_inject_local = energy_inject_copy_q;
            assign energy_handoff_s1 = received_s1;
            assign energy_handoff_s2 = received_s2;
        end else begin : g_energy_first_bank
            assign energy_inject_local = 1'b0;
            assign energy_handoff_s1 = 14'd0;
            assign energy_handoff_s2 = 22'd0;
        end
    endgenerate

    tmu_energy_lane u_energy (
        .clk            (clk),
        .pixel          (full_pixel_stage1),
        .step_valid     (energy_valid_copy_q),
        .visit_first    (energy_first_copy_q),
        .handoff_inject (energy_inject_local),
        .handoff_s1     (energy_handoff_s1),
        .handoff_s2     (energy_handoff_s2),
        .s1             (energy_s1),
        .s2             (energy_s2)
    );

endmodule
