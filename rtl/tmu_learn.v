module tmu_learn (
    input  wire         clk,
    input  wire         rst_n,

    // window streams
    input  wire         adv,
    input  wire [3:0]   full_step,
    input  wire [3:0]   full_live,
    input  wire [31:0]  full_pixel,
    input  wire [33:0]  full_desc0,
    input  wire [5:0]   half_step,
    input  wire         half_live,
    input  wire [7:0]   half_pixel,
    input  wire [33:0]  half_desc,

    // settings
    input  wire [1:0]   active_mode,
    input  wire [2:0]   active_recipe,
    input  wire [13:0]  active_arm,
    input  wire [363:0] taken_pos,
    input  wire         frame_start,
    input  wire         sof,
    input  wire         cmd_learn,
    input  wire         loader_busy,

    // learn write port of the array
    output reg  [3:0]   learn_we,
    output reg  [35:0]  learn_addr,
    output wire [127:0] learn_wdata,
    output reg  [15:0]  learn_mask,

    // access port of the array, shared with the energy loader
    output reg          acc_req,
    output reg          acc_write,
    output reg  [1:0]   acc_bank,
    output reg  [8:0]   acc_addr,
    output reg  [31:0]  acc_wdata,
    output reg  [3:0]   acc_mask,
    input  wire [31:0]  acc_rdata,
    input  wire         acc_rvalid,

    output reg          post_busy,
    output reg          learn_busy,
    output wire [13:0]  learn_done,
    output reg          ev_learn_done
);

    localparam CAPTURE  = 2'd0;
    localparam POST     = 2'd1;
    localparam FINISHED = 2'd2;

    reg [1:0]  phase_q;
    reg [13:0] captured_q;
    reg [13:0] done_q;
    reg        frame_on_q;
    reg        frame_half_q;
    reg [2:0]  recipe_q;
    reg [8:0]  recipe_base_q;

    // the active set is sampled one clock after the frame starts
    reg frame_start_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start_q <= 1'b0;
        end else begin
            frame_start_q <= frame_start;
        end
    end

    wire learn_mode = (active_mode == 2'd2);
    wire abort = cmd_learn | (~learn_mode & (phase_q != FINISHED));
    wire capturing = frame_on_q & learn_mode & (phase_q == CAPTURE);
    wire [13:0] wanted = active_arm & ~captured_q;

    // position match, lowest slot first
    wire [25:0] full_key = {full_desc0[9:0], full_desc0[25:10]};
    wire [25:0] half_key = {half_desc[9:0], half_desc[25:10]};
    reg  [5:0]  full_hit;
    reg  [7:0]  half_hit;
    reg  [2:0]  full_slot;
    reg  [2:0]  half_slot;
    integer s;

    always @(*) begin
        for (s = 0; s < 6; s = s + 1) begin
            full_hit[s] = wanted[s] & (taken_pos[26*s +: 26] == full_key);
        end
        for (s = 0; s < 8; s = s + 1) begin
            half_hit[s] = wanted[6+s] & (taken_pos[26*(6+s) +: 26] == half_key);
        end
        full_slot = 3'd0;
        for (s = 5; s >= 0; s = s - 1) begin
            if (full_hit[s]) begin
                full_slot = s[2:0];
            end
        end
        half_slot = 3'd0;
        for (s = 7; s >= 0; s = s - 1) begin
            if (half_hit[s]) begin
                half_slot = s[2:0];
            end
        end
    end

    // full-scale capture state travels from bank to bank with its window
    reg [3:0]  cap_valid_q;
    reg [11:0] cap_slot_q;
    reg [3:0]  eff_valid;
    reg [11:0] eff_slot;
    integer b;

    wire full_first = (full_step == 4'd0);

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (!full_first) begin
                eff_valid[b] = cap_valid_q[b];
                eff_slot[3*b +: 3] = cap_slot_q[3*b +: 3];
            end else if (b == 0) begin
                eff_valid[b] = ~frame_half_q & (|full_hit);
                eff_slot[3*b +: 3] = full_slot;
            end else begin
                eff_valid[b] = cap_valid_q[b-1];
                eff_slot[3*b +: 3] = cap_slot_q[3*(b-1) +: 3];
            end
            eff_valid[b] = eff_valid[b] & full_live[b] & capturing & ~frame_half_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid_q <= 4'd0;
            cap_slot_q <= 12'd0;
        end else if (abort) begin
            cap_valid_q <= 4'd0;
        end else if (adv) begin
            cap_valid_q <= {eff_valid[3] & (full_step != 4'd15), eff_valid[2:0]};
            cap_slot_q <= eff_slot;
        end
    end

    // half-scale capture: one window at a time
    reg        hcap_valid_q;
    reg [2:0]  hcap_slot_q;

    wire        half_first = (half_step == 6'd0);
    wire        heff_valid = (half_first ? (frame_half_q & (|half_hit)) : hcap_valid_q) &
                             half_live & capturing & frame_half_q;
    wire [2:0]  heff_slot = half_first ? half_slot : hcap_slot_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hcap_valid_q <= 1'b0;
            hcap_slot_q <= 3'd0;
        end else if (abort) begin
            hcap_valid_q <= 1'b0;
        end else if (adv) begin
            hcap_valid_q <= heff_valid & (half_step != 6'd63);
            hcap_slot_q <= heff_slot;
        end
    end

    // completed windows
    wire        full_complete = adv & eff_valid[3] & (full_step == 4'd15);
    wire        half_complete = adv & heff_valid & (half_step == 6'd63);
    wire [3:0]  complete_slot = frame_half_q ? ({1'b0, heff_slot} + 4'd6) : {1'b0, eff_slot[11:9]};
    wire        complete = ~abort & (frame_half_q ? half_complete : full_complete);

    // capture writes, raw pixels into the slot's own template bytes
    reg [35:0]  wr_addr;
    reg [15:0]  wr_mask;
    reg [31:0]  wr_pixel;
    reg [3:0]   wr_enable;
    reg [2:0]   slot;
    reg [8:0]   offset;
    reg [1:0]   wr_lane;
    wire [1:0]  hpair = heff_slot[2:1];
    wire [1:0]  hbank = half_step[5:4] + hpair;
    wire [8:0]  hoffset = 9'd24 + {4'd0, hpair, 3'd0} + {6'd0, half_step[3:1]};
    wire [1:0]  hlane = {heff_slot[0], half_step[0]};

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            slot = eff_slot[3*b +: 3];
            if (slot[2]) begin
                offset = 9'd16 + {6'd0, full_step[3:1]};
                wr_lane = {slot[0], full_step[0]};
            end else begin
                offset = {5'd0, full_step};
                wr_lane = slot[1:0];
            end
            if (frame_half_q) begin
                offset = hoffset;
                wr_lane = hlane;
            end
            wr_addr[9*b +: 9] = recipe_base_q + offset;
            wr_mask[4*b +: 4] = 4'b0001 << wr_lane;
            wr_pixel[8*b +: 8] = frame_half_q ? half_pixel : full_pixel[8*b +: 8];
            wr_enable[b] = adv & ~abort & (frame_half_q ? (heff_valid & (hbank == b[1:0])) : eff_valid[b]);
        end
    end

    reg [31:0] wr_pixel_q;
    reg        wr_first_q;
    reg        complete_q;
    reg [3:0]  complete_slot_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_we <= 4'd0;
            learn_addr <= 36'd0;
            learn_mask <= 16'd0;
            wr_pixel_q <= 32'd0;
            wr_first_q <= 1'b0;
            complete_q <= 1'b0;
            complete_slot_q <= 4'd0;
        end else begin
            learn_we <= wr_enable;
            learn_addr <= wr_addr;
            learn_mask <= wr_mask;
            wr_pixel_q <= wr_pixel;
            wr_first_q <= frame_half_q ? half_first : full_first;
            complete_q <= complete;
            complete_slot_q <= complete_slot;
        end
    end

    assign learn_wdata = {{4{wr_pixel_q[31:24]}}, {4{wr_pixel_q[23:16]}},
                          {4{wr_pixel_q[15:8]}}, {4{wr_pixel_q[7:0]}}};

    // sums of the captured pixels, one clock behind the writes
    // A full-scale sum moves to the next bank with its window, like the
    // capture state. The sum of a completed window is final one clock after
    // complete_q and is kept as the slot's mean.
    reg [55:0]  bank_sum_q;
    reg [13:0]  half_sum_q;
    reg         mean_valid_q;
    reg [3:0]   mean_slot_q;
    reg [111:0] slot_mean_q;
    integer     bank;
    integer     slot_number;

    wire [55:0] entering_sum = {bank_sum_q[41:0], 14'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_sum_q <= 56'd0;
            half_sum_q <= 14'd0;
        end else if (frame_half_q) begin
            if (|learn_we) begin
                half_sum_q <= (wr_first_q ? 14'd0 : half_sum_q) + {6'd0, wr_pixel_q[7:0]};
            end
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (learn_we[bank]) begin
                    bank_sum_q[14*bank +: 14] <= (wr_first_q ? entering_sum[14*bank +: 14] : bank_sum_q[14*bank +: 14]) +
                                                 {6'd0, wr_pixel_q[8*bank +: 8]};
                end
            end
        end
    end

    wire [13:0] final_sum = frame_half_q ? half_sum_q : bank_sum_q[55:42];
    wire [13:0] rounded = final_sum + 14'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_valid_q <= 1'b0;
            mean_slot_q <= 4'd0;
        end else begin
            mean_valid_q <= complete_q;
            mean_slot_q <= complete_slot_q;
        end
    end

    always @(posedge clk) begin
        for (slot_number = 0; slot_number < 14; slot_number = slot_number + 1) begin
            if (mean_valid_q & (mean_slot_q == slot_number[3:0])) begin
                slot_mean_q[8*slot_number +: 8] <= rounded[13:6];
            end
        end
    end

    // post-processing
    // One slot at a time on a fixed beat: a word is read on every even count
    // and written back on the odd count seven clocks later, so reads and
    // writes never meet on the port. The loader cannot start meanwhile
    // because it waits for learn_busy, so the beat only has to wait for a
    // free port before a slot begins.
    localparam P_SELECT = 1'b0;
    localparam P_RUN    = 1'b1;

    reg        post_q;
    reg [3:0]  pslot_q;
    reg [7:0]  count_q;
    reg [5:0]  write_index_q;
    reg [7:0]  mean_q;
    reg [4:0]  read_pipe_q;
    reg        raw_valid_q;
    reg [7:0]  raw0_q;
    reg [7:0]  raw1_q;
    reg        square_first_q;
    reg        square_second_q;
    reg [7:0]  t0_q;
    reg [7:0]  t1_q;
    reg        square_valid_q;
    reg [15:0] square_q;
    reg [20:0] energy_q;
    reg [13:0] total_q;

    // next slot to finish
    wire [13:0] todo = active_arm & ~done_q;
    reg  [3:0]  next_slot;

    always @(*) begin
        next_slot = 4'd0;
        for (s = 13; s >= 0; s = s - 1) begin
            if (todo[s]) begin
                next_slot = s[3:0];
            end
        end
    end

    // layout of the slot's bytes
    wire        two_bytes = (pslot_q >= 4'd4);
    wire [3:0]  half_index = pslot_q - 4'd6;
    wire [8:0]  slot_offset = (pslot_q < 4'd4) ? 9'd0 :
                              (pslot_q < 4'd6) ? 9'd16 : (9'd24 + {4'd0, half_index[2:1], 3'd0});
    wire [1:0]  lane0 = two_bytes ? {pslot_q[0], 1'b0} : pslot_q[1:0];
    wire [1:0]  lane1 = {pslot_q[0], 1'b1};
    wire [7:0]  energy_count = two_bytes ? 8'd73 : 8'd137;
    wire [8:0]  energy_addr = 9'd448 + (recipe_q[2] ? 9'd28 : 9'd0) + {4'd0, pslot_q, 1'b0};

    // The loader owns the access port while loader_busy is high and around
    // frame_start. Requests leave from flops, so loader_busy must rise at least
    // one clock before the loader's first request.
    wire in_post = (phase_q == POST);
    wire running = in_post & (post_q == P_RUN) & ~abort;
    wire port_free = ~loader_busy & ~frame_start & ~frame_start_q;
    wire [6:0] read_index = count_q[7:1];
    wire issue_read = running & ~count_q[0] & (read_index < (two_bytes ? 7'd32 : 7'd64));
    wire issue_template = running & raw_valid_q;
    wire issue_energy = running & (count_q == energy_count);
    wire issue_sum = running & (count_q == energy_count + 8'd1);
    wire issue_write = issue_template | issue_energy | issue_sum;
    wire all_captured = learn_mode & (active_arm != 14'd0) & (wanted == 14'd0) &
                        ~(|cap_valid_q) & ~hcap_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_q <= P_SELECT;
        end else if (abort | ~in_post) begin
            post_q <= P_SELECT;
        end else if (post_q == P_SELECT) begin
            if ((todo != 14'd0) & port_free) begin
                post_q <= P_RUN;
            end
        end else if (issue_sum) begin
            post_q <= P_SELECT;
        end
    end

    reg [7:0] selected_mean;

    always @(*) begin
        selected_mean = 8'd0;
        for (s = 0; s < 14; s = s + 1) begin
            if (pslot_q == s[3:0]) begin
                selected_mean = slot_mean_q[8*s +: 8];
            end
        end
    end

    always @(posedge clk) begin
        if (post_q == P_SELECT) begin
            pslot_q <= next_slot;
            count_q <= 8'd0;
            write_index_q <= 6'd0;
        end else begin
            count_q <= count_q + 8'd1;
            if (issue_template) begin
                write_index_q <= write_index_q + 6'd1;
            end
        end
        if ((post_q == P_RUN) & (count_q == 8'd0)) begin
            mean_q <= selected_mean;
        end
    end

    // read data, then the new template bytes (g - mean) >>> 1
    wire [8:0] centred0 = {1'b0, raw0_q} - {1'b0, mean_q};
    wire [8:0] centred1 = {1'b0, raw1_q} - {1'b0, mean_q};
    wire [7:0] t0 = centred0[8:1];
    wire [7:0] t1 = centred1[8:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe_q <= 5'd0;
            raw_valid_q <= 1'b0;
            square_first_q <= 1'b0;
            square_second_q <= 1'b0;
            square_valid_q <= 1'b0;
        end else begin
            read_pipe_q <= abort ? 5'd0 : {read_pipe_q[3:0], acc_req & ~acc_write};
            raw_valid_q <= read_pipe_q[4] & ~abort;
            square_first_q <= raw_valid_q & ~abort;
            square_second_q <= square_first_q & two_bytes & ~abort;
            square_valid_q <= square_first_q | square_second_q;
        end
    end

    always @(posedge clk) begin
        if (read_pipe_q[4]) begin
            raw0_q <= acc_rdata[8*lane0 +: 8];
            raw1_q <= acc_rdata[8*lane1 +: 8];
        end
        if (raw_valid_q) begin
            t0_q <= t0;
            t1_q <= t1;
        end
    end

    // energy and sum of the new bytes, one square a clock
    wire signed [7:0]  square_in = square_first_q ? t0_q : t1_q;
    wire signed [15:0] square = square_in * square_in;

    always @(posedge clk) begin
        square_q <= square;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_q <= 21'd0;
            total_q <= 14'd0;
        end else if (post_q == P_SELECT) begin
            energy_q <= 21'd0;
            total_q <= 14'd0;
        end else begin
            if (square_valid_q) begin
                energy_q <= energy_q + {5'd0, square_q};
            end
            if (square_first_q) begin
                total_q <= total_q + {{6{t0_q[7]}}, t0_q} + (two_bytes ? {{6{t1_q[7]}}, t1_q} : 14'd0);
            end
        end
    end

    // access port, zero between requests because the top ORs it with the loader
    wire [5:0] word_index = issue_template ? write_index_q : read_index[5:0];
    reg  [1:0] next_bank;
    reg  [8:0] next_addr;
    reg  [3:0] next_mask;
    reg  [31:0] next_wdata;

    always @(*) begin
        if (two_bytes) begin
            next_bank = word_index[4:3];
            next_addr = recipe_base_q + slot_offset + {6'd0, word_index[2:0]};
            next_mask = 4'b0011 << {lane0[1], 1'b0};
            next_wdata = {t1, t0, t1, t0};
        end else begin
            next_bank = word_index[5:4];
            next_addr = recipe_base_q + slot_offset + {5'd0, word_index[3:0]};
            next_mask = 4'b0001 << lane0;
            next_wdata = {4{t0}};
        end
        if (issue_energy) begin
            next_bank = recipe_q[1:0];
            next_addr = energy_addr;
            next_mask = 4'hF;
            next_wdata = {11'd0, energy_q};
        end else if (issue_sum) begin
            next_bank = recipe_q[1:0];
            next_addr = energy_addr + 9'd1;
            next_mask = 4'hF;
            next_wdata = {{18{total_q[13]}}, total_q};
        end
    end

    wire issue = issue_read | issue_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_req <= 1'b0;
            acc_write <= 1'b0;
            acc_bank <= 2'd0;
            acc_addr <= 9'd0;
            acc_mask <= 4'd0;
            acc_wdata <= 32'd0;
        end else begin
            acc_req <= issue;
            acc_write <= issue_write;
            acc_bank <= issue ? next_bank : 2'd0;
            acc_addr <= issue ? next_addr : 9'd0;
            acc_mask <= issue_write ? next_mask : 4'd0;
            acc_wdata <= issue_write ? next_wdata : 32'd0;
        end
    end

    // frames that began before the last take are skipped
    reg take_waiting_q;
    reg arm_current_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_waiting_q <= 1'b0;
            arm_current_q <= 1'b1;
        end else begin
            take_waiting_q <= cmd_learn | (take_waiting_q & ~sof);
            if (cmd_learn) begin
                arm_current_q <= 1'b0;
            end else if (frame_start) begin
                arm_current_q <= ~take_waiting_q;
            end
        end
    end

    // learn progress
    wire slot_finished = issue_sum;
    wire post_empty = in_post & (post_q == P_SELECT) & (todo == 14'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= CAPTURE;
            captured_q <= 14'd0;
            done_q <= 14'd0;
            frame_on_q <= 1'b0;
            frame_half_q <= 1'b0;
            recipe_q <= 3'd0;
            recipe_base_q <= 9'd0;
            learn_busy <= 1'b0;
            post_busy <= 1'b0;
            ev_learn_done <= 1'b0;
        end else begin
            ev_learn_done <= 1'b0;
            if (abort) begin
                phase_q <= CAPTURE;
                captured_q <= 14'd0;
                done_q <= 14'd0;
                frame_on_q <= 1'b0;
            end else if (frame_start_q & (phase_q == CAPTURE) & arm_current_q) begin
                // one scale a frame, full while any armed full slot is left
                frame_on_q <= 1'b1;
                if (active_recipe != recipe_q) begin
                    captured_q <= 14'd0;
                    frame_half_q <= (active_arm[5:0] == 6'd0);
                end else begin
                    frame_half_q <= (wanted[5:0] == 6'd0);
                end
                recipe_q <= active_recipe;
                recipe_base_q <= {active_recipe, 6'd0} - {3'd0, active_recipe, 3'd0};
            end else begin
                if (complete) begin
                    captured_q[complete_slot] <= 1'b1;
                end
                if ((phase_q == CAPTURE) & all_captured) begin
                    phase_q <= POST;
                end
                if (slot_finished) begin
                    done_q[pslot_q] <= 1'b1;
                end
                if (post_empty) begin
                    phase_q <= FINISHED;
                    ev_learn_done <= 1'b1;
                end
            end
            learn_busy <= learn_mode & (active_arm != 14'd0) & (phase_q != FINISHED);

            // the drain waits for this from the last capture to the last energy word
            post_busy <= learn_mode & ~abort & ((in_post & ~post_empty) |
                         ((phase_q == CAPTURE) & (all_captured | complete)));
        end
    end

    assign learn_done = done_q;

endmodule
