module tmu_window_streams (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        overlap,
    input  wire        issue_enable,
    input  wire        close_frame,
    input  wire        beat_sof,
    input  wire [15:0] row_in,
    input  wire        line_done,
    input  wire [8:0]  words_written,
    input  wire [2:0]  row_slot,
    input  wire [7:0]  frame,
    input  wire        bin_valid,
    input  wire [8:0]  bin_column,
    input  wire [7:0]  bin_data,
    input  wire [9:0]  bin_done,
    input  wire [63:0] hold,
    output wire [3:0]  fetch_request,
    output wire [7:0]  fetch_rotate,
    output wire [35:0] fetch_base,
    output wire [35:0] fetch_base_next,
    output wire [31:0] fetch_position,
    output wire [3:0]  fetch_overlap,
    input  wire [3:0]  fetch_grant,
    input  wire [63:0] fetch_row,
    output wire        half_request,
    output wire [8:0]  half_address,
    input  wire        half_grant,
    input  wire [63:0] half_row_data,
    output reg         adv,
    output reg  [3:0]  full_step,
    output wire [3:0]  full_live,
    output reg  [31:0] full_pixel,
    output reg  [5:0]  half_step,
    output wire        half_live,
    output reg  [7:0]  half_pixel,
    output wire [33:0] full_desc0,
    output wire [33:0] full_desc1,
    output wire [33:0] full_desc2,
    output wire [33:0] full_desc3,
    output wire [33:0] half_desc,
    output wire [21:0] learn_full_key,
    output wire [20:0] learn_half_key,
    output reg         in_flight
);

    // array time: full step and half step
    // The half step runs 23 array clocks behind, so that the half window's
    // last step comes 7 clocks after the last step of full window 4n + 1.
    reg  [5:0] array_time;
    reg  [5:0] half_time;
    wire [3:0] step = array_time[3:0];
    wire [2:0] half_segment = half_time[5:3];

    // decodes of the two times, registered with them
    // Each holds what its compare gives on the current time, so the slot
    // entry and the half fetch start from flops and not from the counters.
    reg        entering_q;
    reg [1:0]  next_position_q;
    reg        half_from_entry_q;
    reg        half_first_q;
    reg        half_late_q;
    reg        half_last_q;
    wire       half_first_step = half_first_q;
    wire       half_last_segment = half_last_q;
    wire [2:0] half_byte = half_time[2:0];
    wire       go;
    wire       event_cancel = beat_sof | close_frame;

    // row order against the input row, valid within three rows either way
    function [1:0] relation;
        input [2:0] row;
        input [2:0] current;
        reg   [2:0] distance;
        begin
            distance = row - current;
            relation = {distance[2], distance == 3'd0};
        end
    endfunction

    // windows at the four banks, as of their latest step
    reg [3:0]  bank_valid;
    reg [3:0]  bank_live;
    reg [3:0]  bank_done;
    reg [63:0] bank_row;
    reg [23:0] bank_index;
    reg [11:0] bank_slot;
    reg [31:0] bank_frame;
    reg [3:0]  bank_overlap;

    // next window of the frame and the decision for the next slot
    reg        issue_open;
    reg [15:0] issue_row;
    reg [5:0]  issue_index;
    reg [2:0]  issue_slot;
    reg        pending_decided;
    reg        pending_valid;
    reg        pending_live;
    reg        pending_done;
    reg [15:0] pending_row;
    reg [5:0]  pending_index;
    reg [2:0]  pending_slot;
    reg [7:0]  pending_frame;
    reg        pending_overlap;

    // half window: binned row, block parity and pair number
    reg        half_valid;
    reg        half_alive;
    reg        half_done;
    reg [15:0] half_row;
    reg        half_parity;
    reg [3:0]  half_number;
    reg [7:0]  half_frame;

    // slot entry
    // A window with index i enters only at slot position i mod 4, which keeps
    // half window n beside full window 4n + 1 whatever gaps came before.
    wire       entering = entering_q;
    wire [1:0] next_position = next_position_q;
    wire       issue_allowed = issue_open & issue_enable;
    wire       entry_stall = ~pending_decided & issue_allowed & (issue_index[1:0] == next_position);
    wire       entry_pending = pending_decided & (~pending_valid | (pending_index[1:0] == next_position));
    wire       entry_known = ~entry_stall;
    wire       entry_valid = entry_pending & pending_valid;
    wire       entry_live = entry_pending & pending_live;
    wire       entry_done = entry_pending & pending_done;

    // pending decision
    wire       issuable = issue_row <= row_in + 16'd1;
    wire       shift = go & entering;
    wire       take_pending = shift & entry_pending;
    wire       decide = ~pending_decided & ~event_cancel;
    wire [2:0] issue_slot_next = (issue_slot == 3'd6) ? 3'd0 : issue_slot + 3'd1;
    wire [2:0] frame_slot = (row_slot == 3'd6) ? 3'd0 : row_slot + 3'd1;
    wire [1:0] pending_relation = relation(pending_row[2:0], row_in[2:0]);
    wire       pending_complete = pending_relation[1] | (pending_relation[0] & line_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_open <= 1'b0;
            issue_row <= 16'd7;
            issue_index <= 6'd0;
            issue_slot <= 3'd0;
            pending_decided <= 1'b0;
            pending_valid <= 1'b0;
            pending_live <= 1'b0;
            pending_done <= 1'b0;
            pending_row <= 16'd0;
            pending_index <= 6'd0;
            pending_slot <= 3'd0;
            pending_frame <= 8'd0;
            pending_overlap <= 1'b1;
        end else begin
            if (beat_sof) begin
                issue_open <= 1'b1;
                issue_row <= 16'd7;
                issue_index <= 6'd0;
                issue_slot <= frame_slot;
            end else if (close_frame) begin
                issue_open <= 1'b0;
            end else if (decide & issue_allowed & issuable) begin
                issue_index <= issue_index + 6'd1;
                if (issue_index == 6'd63) begin
                    issue_row <= issue_row + 16'd1;
                    issue_slot <= issue_slot_next;
                end
            end
            if (take_pending) begin
                pending_decided <= 1'b0;
            end else if (decide & ~issue_allowed) begin
                pending_decided <= 1'b1;
                pending_valid <= 1'b0;
                pending_live <= 1'b0;
                pending_done <= 1'b0;
            end else if (decide & issuable) begin
                pending_decided <= 1'b1;
                pending_valid <= 1'b1;
                pending_live <= 1'b1;
                pending_done <= 1'b0;
                pending_row <= issue_row;
                pending_index <= issue_index;
                pending_slot <= issue_slot;
                pending_frame <= frame;
                pending_overlap <= overlap;
            end else if (event_cancel & pending_live & ~pending_done) begin
                pending_live <= pending_complete;
                pending_done <= pending_complete;
            end
        end
    end

    // bank windows move on at the step 0 that starts a slot
    wire [3:0]  shifted_valid = shift ? {bank_valid[2:0], entry_valid} : bank_valid;
    wire [3:0]  shifted_live = shift ? {bank_live[2:0], entry_live} : bank_live;
    wire [3:0]  shifted_done = shift ? {bank_done[2:0], entry_done} : bank_done;
    wire [63:0] shifted_row = shift ? {bank_row[47:0], pending_row} : bank_row;
    wire [3:0]  shifted_complete;
    wire [1:0]  relation0 = relation(shifted_row[2:0], row_in[2:0]);
    wire [1:0]  relation1 = relation(shifted_row[18:16], row_in[2:0]);
    wire [1:0]  relation2 = relation(shifted_row[34:32], row_in[2:0]);
    wire [1:0]  relation3 = relation(shifted_row[50:48], row_in[2:0]);

    assign shifted_complete[0] = relation0[1] | (relation0[0] & line_done);
    assign shifted_complete[1] = relation1[1] | (relation1[0] & line_done);
    assign shifted_complete[2] = relation2[1] | (relation2[0] & line_done);
    assign shifted_complete[3] = relation3[1] | (relation3[0] & line_done);

    // at a cancel, windows whose row is complete finish, the others die
    wire [3:0] cancel_mask = {4{event_cancel}} & shifted_live & ~shifted_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_valid <= 4'd0;
            bank_live <= 4'd0;
            bank_done <= 4'd0;
        end else begin
            bank_valid <= shifted_valid;
            bank_live <= shifted_live & ~(cancel_mask & ~shifted_complete);
            bank_done <= shifted_done | (cancel_mask & shifted_complete);
        end
    end

    always @(posedge clk) begin
        if (shift) begin
            bank_row <= shifted_row;
            bank_index <= {bank_index[17:0], pending_index};
            bank_slot <= {bank_slot[8:0], pending_slot};
            bank_frame <= {bank_frame[23:0], pending_frame};
            bank_overlap <= {bank_overlap[2:0], pending_overlap};
        end
    end

    // next half window rides with full window 4n + 1
    wire        half_from_entry = half_from_entry_q;
    wire        source_valid = half_from_entry ? entry_valid : bank_valid[0];
    wire        source_live = half_from_entry ? entry_live : bank_live[0];
    wire        source_done = half_from_entry ? entry_done : bank_done[0];
    wire [15:0] source_row = half_from_entry ? pending_row : bank_row[15:0];
    wire [5:0]  source_index = half_from_entry ? pending_index : bank_index[5:0];
    wire [7:0]  source_frame = half_from_entry ? pending_frame : bank_frame[7:0];
    wire [15:0] source_less = source_row - 16'd1;
    wire        next_half_known = ~half_from_entry | entry_known;
    wire        next_half_valid = source_valid & (source_row >= 16'd15) & (source_index[1:0] == 2'd1);
    wire        next_half_live = next_half_valid & source_live;

    // raw row that completes a half window: 2k + parity + 1
    wire [2:0]  half_raw = {half_row[1:0], 1'b0} + {2'd0, half_parity} + 3'd1;
    wire        half_enter = go & half_first_step;
    wire        shifted_half_valid = half_enter ? next_half_valid : half_valid;
    wire        shifted_half_live = half_enter ? next_half_live : half_alive;
    wire        shifted_half_done = half_enter ? source_done : half_done;
    wire [2:0]  shifted_half_raw = half_enter ? source_row[2:0] : half_raw;
    wire [1:0]  half_relation = relation(shifted_half_raw, row_in[2:0]);
    wire        half_complete = half_relation[1] | (half_relation[0] & line_done);
    wire        half_cancel = event_cancel & shifted_half_live & ~shifted_half_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
            half_alive <= 1'b0;
            half_done <= 1'b0;
        end else begin
            half_valid <= shifted_half_valid;
            half_alive <= shifted_half_live & ~(half_cancel & ~half_complete);
            half_done <= shifted_half_done | (half_cancel & half_complete);
        end
    end

    always @(posedge clk) begin
        if (half_enter) begin
            half_row <= {1'b0, source_less[15:1]};
            half_parity <= ~source_row[0];
            half_number <= source_index[5:2];
            half_frame <= source_frame;
        end
    end

    // position keys for the learn unit
    // Copies of the bank 0 and half window fields, loaded from the same
    // inputs, so that the learn unit's far compare does not pull the stream
    // registers away from the line-buffer fetch logic.
    (* keep *) reg [15:0] learn_row;
    (* keep *) reg [5:0]  learn_index;
    (* keep *) reg [15:0] learn_half_row;
    (* keep *) reg        learn_half_parity;
    (* keep *) reg [3:0]  learn_half_number;

    always @(posedge clk) begin
        if (shift) begin
            learn_row <= pending_row;
            learn_index <= pending_index;
        end
        if (half_enter) begin
            learn_half_row <= {1'b0, source_less[15:1]};
            learn_half_parity <= ~source_row[0];
            learn_half_number <= source_index[5:2];
        end
    end

    assign learn_full_key = {learn_index, learn_row};
    assign learn_half_key = {learn_half_number, learn_half_parity, learn_half_row};

    // full streams
    wire [3:0]  queue_ready;
    wire [31:0] queue_byte;
    wire [7:0]  queue_depth;
    wire [3:0]  target_known;
    wire [3:0]  target_read;
    wire [3:0]  target_ready;
    wire [3:0]  want;
    wire [3:0]  issue;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_full
            wire        previous_known;
            wire        previous_valid;
            wire        previous_live;
            wire        previous_done;
            wire [15:0] previous_row;
            wire [5:0]  previous_index;
            wire [2:0]  previous_slot;
            wire        previous_overlap;

            if (b == 0) begin : g_entry
                assign previous_known = entry_known;
                assign previous_valid = entry_valid;
                assign previous_live = entry_live;
                assign previous_done = entry_done;
                assign previous_row = pending_row;
                assign previous_index = pending_index;
                assign previous_slot = pending_slot;
                assign previous_overlap = pending_overlap;
            end else begin : g_bank
                assign previous_known = 1'b1;
                assign previous_valid = bank_valid[b - 1];
                assign previous_live = bank_live[b - 1];
                assign previous_done = bank_done[b - 1];
                assign previous_row = bank_row[16 * b - 1 -: 16];
                assign previous_index = bank_index[6 * b - 1 -: 6];
                assign previous_slot = bank_slot[3 * b - 1 -: 3];
                assign previous_overlap = bank_overlap[b - 1];
            end

            tmu_front_full_target #(
                .BANK (b)
            ) u_target (
                .step           (step),
                .depth          (queue_depth[2 * b]),
                .current_valid  (bank_valid[b]),
                .current_live   (bank_live[b]),
                .current_done   (bank_done[b]),
                .current_row    (bank_row[16 * b +: 16]),
                .current_index  (bank_index[6 * b +: 6]),
                .current_slot   (bank_slot[3 * b +: 3]),
                .current_overlap (bank_overlap[b]),
                .previous_known (previous_known),
                .previous_valid (previous_valid),
                .previous_live  (previous_live),
                .previous_done  (previous_done),
                .previous_row   (previous_row),
                .previous_index (previous_index),
                .previous_slot  (previous_slot),
                .previous_overlap (previous_overlap),
                .row_in         (row_in[2:0]),
                .line_done      (line_done),
                .words_written  (words_written),
                .known          (target_known[b]),
                .needs_read     (target_read[b]),
                .ready          (target_ready[b]),
                .rotate         (fetch_rotate[2 * b +: 2]),
                .base           (fetch_base[9 * b +: 9]),
                .base_next      (fetch_base_next[9 * b +: 9]),
                .position       (fetch_position[8 * b +: 8]),
                .overlap        (fetch_overlap[b])
            );

            assign want[b] = ~queue_depth[2 * b + 1] & target_known[b];
            assign fetch_request[b] = want[b] & target_read[b] & target_ready[b];
            assign issue[b] = want[b] & (~target_read[b] | fetch_grant[b]);

            tmu_front_row_queue u_queue (
                .clk      (clk),
                .rst_n    (rst_n),
                .issue    (issue[b]),
                .land_row (fetch_row),
                .step     (go),
                .position (step[2:0]),
                .ready    (queue_ready[b]),
                .byte_out (queue_byte[8 * b +: 8]),
                .depth    (queue_depth[2 * b +: 2])
            );
        end
    endgenerate

    // half stream queue holds binned rows 0 to 6 of a window
    wire        half_queue_ready;
    wire [7:0]  half_queue_byte;
    wire [1:0]  half_depth;
    wire        half_use_next = half_first_step | (half_depth[0] ? half_late_q : half_last_segment);
    wire [2:0]  half_fetch_segment = half_depth[0] ? (half_last_segment ? 3'd1 : (half_segment == 3'd6 ? 3'd0 : half_segment + 3'd1))
                                                   : (half_last_segment ? 3'd0 : half_segment);
    wire        half_target_known = ~half_use_next | next_half_known;
    wire        half_target_read = half_use_next ? next_half_live : (half_valid & half_alive);
    wire [2:0]  half_target_row = half_use_next ? source_less[3:1] : half_row[2:0];
    wire        half_target_parity = half_use_next ? ~source_row[0] : half_parity;
    wire [3:0]  half_target_number = half_use_next ? source_index[5:2] : half_number;
    wire [2:0]  half_target_slot = half_target_row + 3'd1 + half_fetch_segment;
    wire        half_want = ~half_depth[1] & half_target_known;
    wire        half_issue = half_want & (~half_target_read | half_grant);

    assign half_request = half_want & half_target_read;
    assign half_address = {half_target_slot, half_target_number, half_target_parity, half_target_row[0]};

    tmu_front_row_queue u_half_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .issue    (half_issue),
        .land_row (half_row_data),
        .step     (go & ~half_last_segment),
        .position (half_byte),
        .ready    (half_queue_ready),
        .byte_out (half_queue_byte),
        .depth    (half_depth)
    );

    // newest binned row, straight from the binning when it is just made
    wire [8:0] newest_column = {half_number, half_parity, half_row[0], half_byte};
    wire       newest_bypass = bin_valid & (bin_column == newest_column);
    wire [1:0] newest_relation = relation(half_raw, row_in[2:0]);
    wire       newest_made = newest_relation[0] & ((bin_done > {1'b0, newest_column}) | newest_bypass);
    wire       newest_ready = ~(half_valid & half_alive) | half_done | newest_relation[1] | (newest_relation[0] & line_done) | newest_made;
    wire [7:0] newest_byte = newest_bypass ? bin_data : hold[{half_byte, 3'b000} +: 8];

    // advance
    wire half_ready = half_last_segment ? newest_ready : half_queue_ready;
    wire boundary_ready = ~(entering & entry_stall);

    assign go = (&queue_ready) & half_ready & boundary_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            array_time <= 6'd0;
            half_time <= 6'd41;
            adv <= 1'b0;
            entering_q <= 1'b1;
            next_position_q <= 2'd0;
            half_from_entry_q <= 1'b0;
            half_first_q <= 1'b0;
            half_late_q <= 1'b0;
            half_last_q <= 1'b0;
        end else begin
            adv <= go;
            if (go) begin
                array_time <= array_time + 6'd1;
                half_time <= half_time + 6'd1;
                entering_q <= array_time[3:0] == 4'd15;
                next_position_q <= array_time[5:4] + 2'd1;
                half_from_entry_q <= array_time[5:4] == 2'd0;
                half_first_q <= half_time == 6'd63;
                half_late_q <= (half_time >= 6'd47) & (half_time != 6'd63);
                half_last_q <= (half_time >= 6'd55) & (half_time != 6'd63);
            end
        end
    end

    // stream outputs, registered toward the banks
    always @(posedge clk) begin
        if (go) begin
            full_step <= step;
            full_pixel <= queue_byte;
            half_step <= half_time;
            half_pixel <= half_last_segment ? newest_byte : half_queue_byte;
        end
    end

    assign full_live = bank_valid & bank_live;
    assign half_live = half_valid & half_alive;
    assign full_desc0 = {bank_frame[7:0], bank_row[15:0], bank_index[5:0], bank_row[1:0], 2'b10};
    assign full_desc1 = {bank_frame[15:8], bank_row[31:16], bank_index[11:6], bank_row[17:16], 2'b10};
    assign full_desc2 = {bank_frame[23:16], bank_row[47:32], bank_index[17:12], bank_row[33:32], 2'b10};
    assign full_desc3 = {bank_frame[31:24], bank_row[63:48], bank_index[23:18], bank_row[49:48], 2'b10};
    assign half_desc = {half_frame, half_row, half_number, half_parity, half_row[0], 4'b1000};

    // live windows whose row has begun
    wire [1:0] begun0 = relation(bank_row[2:0], row_in[2:0]);
    wire [1:0] begun1 = relation(bank_row[18:16], row_in[2:0]);
    wire [1:0] begun2 = relation(bank_row[34:32], row_in[2:0]);
    wire [1:0] begun3 = relation(bank_row[50:48], row_in[2:0]);
    wire [3:0] bank_begun = bank_done | {|begun3, |begun2, |begun1, |begun0};
    wire       half_begun = half_done | (|newest_relation);
    wire       pending_begun = pending_done | (|pending_relation);
    wire       busy = (|(bank_valid & bank_live & bank_begun)) | (half_valid & half_alive & half_begun)
                    | (pending_decided & pending_valid & pending_live & pending_begun);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 1'b0;
        end else begin
            in_flight <= busy | (adv & ((|full_live) | half_live));
        end
    end

endmodule
