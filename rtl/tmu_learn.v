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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_we <= 4'd0;
            learn_addr <= 36'd0;
            learn_mask <= 16'd0;
            wr_pixel_q <= 32'd0;
        end else begin
            learn_we <= wr_enable;
            learn_addr <= wr_addr;
            learn_mask <= wr_mask;
            wr_pixel_q <= wr_pixel;
        end
    end

    assign learn_wdata = {{4{wr_pixel_q[31:24]}}, {4{wr_pixel_q[23:16]}},
                          {4{wr_pixel_q[15:8]}}, {4{wr_pixel_q[7:0]}}};

    // post-processing states
    localparam P_SELECT = 4'd0;
    localparam P_SCAN   = 4'd1;
    localparam P_MEAN   = 4'd2;
    localparam P_READ   = 4'd3;
    localparam P_WAIT   = 4'd4;
    localparam P_BYTE   = 4'd5;
    localparam P_SQUARE = 4'd6;
    localparam P_WRITE  = 4'd7;
    localparam P_ENERGY = 4'd8;
    localparam P_SUM    = 4'd9;

    reg [3:0]  post_q;
    reg [3:0]  pslot_q;
    reg [7:0]  mean_q;
    reg [1:0]  pbank_q;
    reg [3:0]  pword_q;
    reg        second_q;
    reg [7:0]  byte0_q;
    reg [7:0]  byte1_q;
    reg [14:0] square_add_q;
    reg [7:0]  square_bits_q;
    reg [2:0]  read_pipe_q;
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
    wire [3:0]  last_word = two_bytes ? 4'd7 : 4'd15;
    wire        last_of_slot = (pword_q == last_word) & (pbank_q == 2'd3);
    wire [1:0]  lane0 = two_bytes ? {pslot_q[0], 1'b0} : pslot_q[1:0];
    wire [1:0]  lane1 = {pslot_q[0], 1'b1};
    wire [8:0]  word_addr = recipe_base_q + slot_offset + {5'd0, pword_q};
    wire [8:0]  energy_addr = 9'd448 + (recipe_q[2] ? 9'd28 : 9'd0) + {4'd0, pslot_q, 1'b0};
    wire [7:0]  word_byte0 = acc_rdata[8*lane0 +: 8];
    wire [7:0]  word_byte1 = two_bytes ? acc_rdata[8*lane1 +: 8] : 8'd0;

    // template byte (g - mean) >>> 1
    wire [7:0]  raw = second_q ? byte1_q : byte0_q;
    wire [8:0]  centred = {1'b0, raw} - {1'b0, mean_q};
    wire [7:0]  t = centred[8:1];
    wire [7:0]  magnitude = t[7] ? (8'd0 - t) : t;
    wire [14:0] rounded = {1'b0, total_q} + 15'd32;

    // The loader owns the access port while loader_busy is high and around
    // frame_start. Requests leave from flops, so loader_busy must rise at least
    // one clock before the loader's first request.
    wire in_post = (phase_q == POST);
    wire port_free = ~loader_busy & ~frame_start & ~frame_start_q;
    wire issue_read = in_post & port_free & ((post_q == P_SCAN) | (post_q == P_READ));
    wire issue_write = in_post & port_free &
                       ((post_q == P_WRITE) | (post_q == P_ENERGY) | (post_q == P_SUM));
    wire all_captured = learn_mode & (active_arm != 14'd0) & (wanted == 14'd0) &
                        ~(|cap_valid_q) & ~hcap_valid_q;
    wire square_last = (square_bits_q[7:1] == 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_q <= P_SELECT;
            second_q <= 1'b0;
        end else if (abort | ~in_post) begin
            post_q <= P_SELECT;
        end else begin
            case (post_q)
                P_SELECT: begin
                    if (todo != 14'd0) begin
                        post_q <= P_SCAN;
                    end
                end
                P_SCAN: begin
                    if (issue_read & last_of_slot) begin
                        post_q <= P_MEAN;
                    end
                end
                P_MEAN: begin
                    if (read_pipe_q == 3'd0) begin
                        post_q <= P_READ;
                    end
                end
                P_READ: begin
                    if (issue_read) begin
                        post_q <= P_WAIT;
                    end
                end
                P_WAIT: begin
                    second_q <= 1'b0;
                    if (read_pipe_q[2]) begin
                        post_q <= P_BYTE;
                    end
                end
                P_BYTE: begin
                    post_q <= P_SQUARE;
                end
                P_SQUARE: begin
                    // shift-and-add square, one bit a clock
                    if (square_last) begin
                        second_q <= 1'b1;
                        post_q <= (two_bytes & ~second_q) ? P_BYTE : P_WRITE;
                    end
                end
                P_WRITE: begin
                    if (issue_write) begin
                        post_q <= last_of_slot ? P_ENERGY : P_READ;
                    end
                end
                P_ENERGY: begin
                    if (issue_write) begin
                        post_q <= P_SUM;
                    end
                end
                default: begin
                    if (issue_write) begin
                        post_q <= P_SELECT;
                    end
                end
            endcase
        end
    end

    // word pointer, shared by the scan and the rewrite
    wire pointer_step = ((post_q == P_SCAN) & issue_read) | ((post_q == P_WRITE) & issue_write);

    always @(posedge clk) begin
        if (post_q == P_SELECT) begin
            pslot_q <= next_slot;
            pbank_q <= 2'd0;
            pword_q <= 4'd0;
        end else if (pointer_step) begin
            if (pword_q == last_word) begin
                pword_q <= 4'd0;
                pbank_q <= pbank_q + 2'd1;
            end else begin
                pword_q <= pword_q + 4'd1;
            end
        end
        if ((post_q == P_MEAN) & (read_pipe_q == 3'd0)) begin
            mean_q <= rounded[13:6];
        end
        if ((post_q == P_WAIT) & read_pipe_q[2]) begin
            byte0_q <= word_byte0;
            byte1_q <= word_byte1;
        end
        if ((post_q == P_BYTE) & ~second_q) begin
            byte0_q <= t;
        end
        if ((post_q == P_BYTE) & second_q) begin
            byte1_q <= t;
        end
        if (post_q == P_BYTE) begin
            square_add_q <= {7'd0, magnitude};
            square_bits_q <= magnitude;
        end else begin
            square_add_q <= {square_add_q[13:0], 1'b0};
            square_bits_q <= {1'b0, square_bits_q[7:1]};
        end
    end

    // raw sum during the scan, then energy and sum of the new template bytes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_q <= 21'd0;
            total_q <= 14'd0;
        end else if ((post_q == P_SELECT) | ((post_q == P_MEAN) & (read_pipe_q == 3'd0))) begin
            energy_q <= 21'd0;
            total_q <= 14'd0;
        end else begin
            if (((post_q == P_SCAN) | (post_q == P_MEAN)) & read_pipe_q[2]) begin
                total_q <= total_q + {6'd0, word_byte0} + {6'd0, word_byte1};
            end
            if (post_q == P_BYTE) begin
                total_q <= total_q + {{6{t[7]}}, t};
            end
            if ((post_q == P_SQUARE) & square_bits_q[0]) begin
                energy_q <= energy_q + {6'd0, square_add_q};
            end
        end
    end

    // read data returns three clocks after the request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe_q <= 3'd0;
        end else begin
            read_pipe_q <= abort ? 3'd0 : {read_pipe_q[1:0], acc_req & ~acc_write};
        end
    end

    // access port, zero between requests because the top ORs it with the loader
    reg [1:0] next_bank;
    reg [8:0] next_addr;
    reg [3:0] next_mask;
    reg [1:0] wdata_kind_q;

    always @(*) begin
        next_bank = pbank_q;
        next_addr = word_addr;
        next_mask = two_bytes ? (4'b0011 << {lane0[1], 1'b0}) : (4'b0001 << lane0);
        if (post_q == P_ENERGY) begin
            next_bank = recipe_q[1:0];
            next_addr = energy_addr;
            next_mask = 4'hF;
        end else if (post_q == P_SUM) begin
            next_bank = recipe_q[1:0];
            next_addr = energy_addr + 9'd1;
            next_mask = 4'hF;
        end
    end

    wire issue = (issue_read | issue_write) & ~abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_req <= 1'b0;
            acc_write <= 1'b0;
            acc_bank <= 2'd0;
            acc_addr <= 9'd0;
            acc_mask <= 4'd0;
            wdata_kind_q <= 2'd0;
        end else begin
            acc_req <= issue;
            acc_write <= issue & issue_write;
            acc_bank <= issue ? next_bank : 2'd0;
            acc_addr <= issue ? next_addr : 9'd0;
            acc_mask <= (issue & issue_write) ? next_mask : 4'd0;
            wdata_kind_q <= (post_q == P_ENERGY) ? 2'd1 : (post_q == P_SUM) ? 2'd2 : 2'd0;
        end
    end

    // write data comes from registers that hold still during the write
    wire [31:0] template_word = two_bytes ? {byte1_q, byte0_q, byte1_q, byte0_q} : {4{byte0_q}};
    wire [31:0] write_word = (wdata_kind_q == 2'd1) ? {11'd0, energy_q} :
                             (wdata_kind_q == 2'd2) ? {{18{total_q[13]}}, total_q} : template_word;

    always @(*) begin
        acc_wdata = acc_write ? write_word : 32'd0;
    end

    // learn progress
    wire slot_finished = in_post & (post_q == P_SUM) & issue_write & ~abort;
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
            ev_learn_done <= 1'b0;
        end else begin
            ev_learn_done <= 1'b0;
            if (abort) begin
                phase_q <= CAPTURE;
                captured_q <= 14'd0;
                done_q <= 14'd0;
                frame_on_q <= 1'b0;
            end else if (frame_start_q & (phase_q == CAPTURE)) begin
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
        end
    end

    assign learn_done = done_q;

endmodule
