module tmu_pixel_control (
    input  wire        clk,
    input  wire        rst_n,

    // front and array
    input  wire        sof_beat,
    input  wire        sof,
    input  wire [7:0]  frame,
    input  wire        in_flight,
    input  wire        array_busy,
    input  wire        pair_valid,
    input  wire        normalizer_busy,
    input  wire        learn_post_busy,
    output wire        issue_enable,
    output reg         close_frame,
    output wire        lanes_enable,
    output wire        accept_sof,
    output wire        set_taken,
    output wire        frame_overlap,

    // taken set and commands
    input  wire        taken_update,
    input  wire [1:0]  taken_mode,
    input  wire [2:0]  taken_recipe,
    input  wire        taken_overlap,
    input  wire [7:0]  taken_threshold,
    input  wire [27:0] taken_contrast,
    input  wire [13:0] taken_arm,
    input  wire        cmd_flush,

    // active set
    output reg  [1:0]  active_mode,
    output reg  [2:0]  active_recipe,
    output reg         active_overlap,
    output reg  [7:0]  active_threshold,
    output reg  [27:0] active_contrast,
    output reg  [13:0] active_arm,
    output reg         frame_start,

    // energy loader and reporter
    output reg         loader_start,
    input  wire        loader_busy,
    output reg         close_request,
    output reg  [7:0]  close_number,
    output reg         close_flushed,
    output reg         array_empty
);

    localparam MODE_IDLE    = 2'd0;
    localparam MODE_INSPECT = 2'd1;
    localparam MODE_LEARN   = 2'd2;

    wire taken_idle = (taken_mode != MODE_INSPECT) & (taken_mode != MODE_LEARN);
    wire active_idle = (active_mode != MODE_INSPECT) & (active_mode != MODE_LEARN);

    // drain: no live window left anywhere before the pair bus, on it or
    // behind it, and no learn post-processing or energy load under way
    // The condition must hold for four clocks in a row, which covers the
    // register stages where a window passes from the streams to the lanes
    // and from the lanes to the pair bus.
    // The loader and post-processing share the access bus with the AHB
    // template access, which opens as soon as the mode is idle, so no mode
    // change may happen while either of them is busy. The loader is busy
    // within two clocks of a frame start, well inside the four quiet clocks.
    wire       quiet = ~in_flight & ~array_busy & ~pair_valid & ~normalizer_busy;
    reg  [2:0] quiet_count_q;
    wire       drained = quiet & ~learn_post_busy & ~loader_busy & (quiet_count_q == 3'd4);

    // events waiting for the drain, in the order they came: a close of the
    // open frame, the first SOF, a close of its frame, the second SOF and a
    // close of the second SOF's frame
    // With whole lines two SOFs are at least 1,024 clocks apart. Learn
    // post-processing (1,321 clocks, after windows that end up to 73 clocks
    // after the SOF) can hold a first SOF until a second one comes, and each
    // later frame opens within an energy load (at most 760 clocks) and four
    // quiet clocks of the one before, less than a line, so no more than two
    // SOFs wait at once. A third SOF while two wait takes the place of the
    // second.
    reg  sof_pending_q;
    reg  sof_second_q;
    reg  close_pending_q;
    reg  idle_pending_q;
    reg  close_after_q;
    reg  idle_after_q;
    reg  close_last_q;
    reg  idle_last_q;
    reg  close_idle_q;
    reg  taken_idle_q;
    reg  frame_open_q;
    reg  [7:0] frame_number_q;

    wire idle_request = taken_update & taken_idle & (~taken_idle_q | ~active_idle);
    wire close_event = cmd_flush | idle_request;
    wire do_close = drained & close_pending_q;
    wire do_frame = drained & sof_pending_q & ~close_pending_q;
    wire action = do_close | do_frame;

    // the queue after this clock's action, then with this clock's SOF, which
    // comes ahead of a close in the same clock, as in the front
    wire first_left = do_frame ? sof_second_q : sof_pending_q;
    wire second_left = ~do_frame & sof_second_q;
    wire first_now = first_left | sof;
    wire second_now = second_left | (sof & first_left);
    wire close_here = close_frame & ~first_now;
    wire close_after_first = close_frame & first_now & ~second_now;
    wire close_after_second = close_frame & second_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_count_q <= 3'd0;
            array_empty <= 1'b1;
        end else begin
            array_empty <= quiet;
            if (~quiet | action) begin
                quiet_count_q <= 3'd0;
            end else if (quiet_count_q != 3'd4) begin
                quiet_count_q <= quiet_count_q + 3'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sof_pending_q <= 1'b0;
            sof_second_q <= 1'b0;
            close_pending_q <= 1'b0;
            idle_pending_q <= 1'b0;
            close_after_q <= 1'b0;
            idle_after_q <= 1'b0;
            close_last_q <= 1'b0;
            idle_last_q <= 1'b0;
            close_idle_q <= 1'b0;
            taken_idle_q <= 1'b1;
            close_frame <= 1'b0;
        end else begin
            close_frame <= close_event;
            close_idle_q <= idle_request;
            if (taken_update) begin
                taken_idle_q <= taken_idle;
            end

            sof_pending_q <= first_now;
            sof_second_q <= second_now;

            // the closes move up one place when the first SOF's frame opens
            if (do_close) begin
                close_pending_q <= close_here;
                idle_pending_q <= close_here & close_idle_q;
            end else if (do_frame) begin
                close_pending_q <= close_after_q | close_here;
                idle_pending_q <= idle_after_q | (close_here & close_idle_q);
            end else begin
                close_pending_q <= close_pending_q | close_here;
                idle_pending_q <= idle_pending_q | (close_here & close_idle_q);
            end
            if (do_frame) begin
                close_after_q <= close_last_q | close_after_first;
                idle_after_q <= idle_last_q | (close_after_first & close_idle_q);
                close_last_q <= close_after_second;
                idle_last_q <= close_after_second & close_idle_q;
            end else begin
                close_after_q <= close_after_q | close_after_first;
                idle_after_q <= idle_after_q | (close_after_first & close_idle_q);
                close_last_q <= close_last_q | close_after_second;
                idle_last_q <= idle_last_q | (close_after_second & close_idle_q);
            end
        end
    end

    // the set taken at the SOF beat is the frame's own
    // A set taken during the drain waits for the next frame, so every pixel of
    // a frame is judged with one overlap and the registers never name a set
    // that a frame only partly used. The newest SOF's set is in next_*; at the
    // beat of a second SOF the first one's mode, recipe, overlap, arm and frame
    // number move to held_*. A frame that waits behind a second SOF has less
    // than two lines and so no window: the threshold and contrast, which only
    // judge windows, are the newest set's.
    reg  [1:0]  next_mode_q;
    reg  [2:0]  next_recipe_q;
    reg         next_overlap_q;
    reg  [7:0]  next_threshold_q;
    reg  [27:0] next_contrast_q;
    reg  [13:0] next_arm_q;
    reg  [1:0]  held_mode_q;
    reg  [2:0]  held_recipe_q;
    reg         held_overlap_q;
    reg  [13:0] held_arm_q;
    reg  [7:0]  held_frame_q;
    reg         settings_valid_q;
    reg         access_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_mode_q <= MODE_IDLE;
            next_recipe_q <= 3'd0;
            next_overlap_q <= 1'b1;
            next_threshold_q <= 8'd0;
            next_contrast_q <= 28'd1;
            next_arm_q <= 14'd0;
        end else if (sof_beat) begin
            next_mode_q <= taken_mode;
            next_recipe_q <= taken_recipe;
            next_overlap_q <= taken_overlap;
            next_threshold_q <= taken_threshold;
            next_contrast_q <= taken_contrast;
            next_arm_q <= taken_arm;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_mode_q <= MODE_IDLE;
            held_recipe_q <= 3'd0;
            held_overlap_q <= 1'b1;
            held_arm_q <= 14'd0;
            held_frame_q <= 8'd0;
        end else if (sof_beat & sof_pending_q & ~do_frame & ~sof_second_q) begin
            held_mode_q <= next_mode_q;
            held_recipe_q <= next_recipe_q;
            held_overlap_q <= next_overlap_q;
            held_arm_q <= next_arm_q;
            held_frame_q <= frame;
        end
    end

    // After a pixel reset no frame starts before the resent set is taken. The
    // pixel-side access keeps a copy of its own, so that each flop stands beside
    // its readers: the pixel input in the west and the access in the south-east.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_valid_q <= 1'b0;
            access_valid_q <= 1'b0;
        end else if (taken_update) begin
            settings_valid_q <= 1'b1;
            access_valid_q <= 1'b1;
        end
    end

    assign accept_sof = settings_valid_q;
    assign set_taken = access_valid_q;
    assign frame_overlap = sof_beat ? taken_overlap : next_overlap_q;

    // the frame that opens: the held one while a second SOF waits behind it
    // (from the clock of that SOF on), else the newest
    wire        use_held = sof_second_q | (sof & sof_pending_q);
    wire [1:0]  open_mode = use_held ? held_mode_q : next_mode_q;
    wire [2:0]  open_recipe = use_held ? held_recipe_q : next_recipe_q;
    wire        open_overlap = use_held ? held_overlap_q : next_overlap_q;
    wire [13:0] open_arm = use_held ? held_arm_q : next_arm_q;
    wire [7:0]  open_frame = use_held ? held_frame_q : frame;
    wire        open_idle = (open_mode != MODE_INSPECT) & (open_mode != MODE_LEARN);

    // active set, frames and end-of-frame requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_mode <= MODE_IDLE;
            active_recipe <= 3'd0;
            active_overlap <= 1'b1;
            active_threshold <= 8'd0;
            active_contrast <= 28'd1;
            active_arm <= 14'd0;
            frame_start <= 1'b0;
            loader_start <= 1'b0;
            close_request <= 1'b0;
            close_number <= 8'd0;
            close_flushed <= 1'b0;
            frame_open_q <= 1'b0;
            frame_number_q <= 8'd0;
        end else begin
            frame_start <= 1'b0;
            loader_start <= 1'b0;
            close_request <= 1'b0;

            if (do_close) begin
                close_request <= frame_open_q;
                close_number <= frame_number_q;
                close_flushed <= 1'b1;
                frame_open_q <= 1'b0;
                if (idle_pending_q) begin
                    active_mode <= MODE_IDLE;
                end
            end

            if (do_frame) begin
                close_request <= frame_open_q;
                close_number <= frame_number_q;
                close_flushed <= 1'b0;
                active_mode <= open_idle ? MODE_IDLE : open_mode;
                active_recipe <= open_recipe;
                active_overlap <= open_overlap;
                active_threshold <= next_threshold_q;
                active_contrast <= next_contrast_q;
                active_arm <= open_arm;
                frame_start <= 1'b1;
                frame_open_q <= (open_mode == MODE_INSPECT);
                frame_number_q <= open_frame;
                loader_start <= (open_mode == MODE_INSPECT);
            end
        end
    end

    // an idle close of the open frame stops issue, the lanes wait for the loader
    // An idle taken behind a waiting SOF is left to the front, whose close has
    // stopped issue for that frame, and no later frame reaches its first window
    // row before the waiting frames have opened.
    assign issue_enable = ~active_idle & ~idle_pending_q;
    assign lanes_enable = (active_mode == MODE_INSPECT) & ~loader_busy & ~loader_start;

endmodule
