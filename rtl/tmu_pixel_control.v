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

    // events waiting for the drain, in the order they came
    reg  sof_pending_q;
    reg  close_pending_q;
    reg  idle_pending_q;
    reg  close_first_q;
    reg  close_after_q;
    reg  idle_after_q;
    reg  close_idle_q;
    reg  taken_idle_q;
    reg  frame_open_q;
    reg  [7:0] frame_number_q;

    wire idle_request = taken_update & taken_idle & (~taken_idle_q | ~active_idle);
    wire close_event = cmd_flush | idle_request;
    wire do_close = drained & close_pending_q & (~sof_pending_q | close_first_q);
    wire do_frame = drained & sof_pending_q & ~do_close;
    wire action = do_close | do_frame;
    // a close behind the pending SOF while the close ahead of it still waits
    wire close_behind = close_pending_q & close_first_q & ~do_close & (sof_pending_q | sof);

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
            close_pending_q <= 1'b0;
            idle_pending_q <= 1'b0;
            close_first_q <= 1'b0;
            close_after_q <= 1'b0;
            idle_after_q <= 1'b0;
            close_idle_q <= 1'b0;
            taken_idle_q <= 1'b1;
            close_frame <= 1'b0;
        end else begin
            close_frame <= close_event;
            close_idle_q <= idle_request;
            if (taken_update) begin
                taken_idle_q <= taken_idle;
            end

            if (do_close) begin
                close_pending_q <= 1'b0;
                idle_pending_q <= 1'b0;
            end
            if (do_frame) begin
                sof_pending_q <= 1'b0;
            end

            if (sof) begin
                sof_pending_q <= 1'b1;
            end

            // queued as the front closes, behind an sof beat of an earlier clock
            // A close that comes after the pending SOF while the close ahead of
            // that SOF still waits is kept apart, and closes the new frame.
            if (close_frame & close_behind) begin
                close_after_q <= 1'b1;
                if (close_idle_q) begin
                    idle_after_q <= 1'b1;
                end
            end else if (close_frame) begin
                close_pending_q <= 1'b1;
                if (~close_pending_q | do_close) begin
                    close_first_q <= ~sof & (~sof_pending_q | do_frame);
                end
                if (close_idle_q) begin
                    idle_pending_q <= 1'b1;
                end
            end
            if (do_frame & close_after_q) begin
                close_pending_q <= 1'b1;
                close_first_q <= 1'b1;
                if (idle_after_q) begin
                    idle_pending_q <= 1'b1;
                end
                close_after_q <= 1'b0;
                idle_after_q <= 1'b0;
            end
        end
    end

    // the set taken at the SOF beat is the frame's own
    // A set taken during the drain waits for the next frame, so every pixel of
    // a frame is judged with one overlap and the registers never name a set
    // that a frame only partly used.
    reg  [1:0]  next_mode_q;
    reg  [2:0]  next_recipe_q;
    reg         next_overlap_q;
    reg  [7:0]  next_threshold_q;
    reg  [27:0] next_contrast_q;
    reg  [13:0] next_arm_q;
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

    wire next_idle = (next_mode_q != MODE_INSPECT) & (next_mode_q != MODE_LEARN);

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
                active_mode <= next_idle ? MODE_IDLE : next_mode_q;
                active_recipe <= next_recipe_q;
                active_overlap <= next_overlap_q;
                active_threshold <= next_threshold_q;
                active_contrast <= next_contrast_q;
                active_arm <= next_arm_q;
                frame_start <= 1'b1;
                frame_open_q <= (next_mode_q == MODE_INSPECT);
                frame_number_q <= frame;
                loader_start <= (next_mode_q == MODE_INSPECT);
            end
        end
    end

    // an idle request stops issue at once, the lanes wait for the loader
    assign issue_enable = ~active_idle & ~idle_pending_q;
    assign lanes_enable = (active_mode == MODE_INSPECT) & ~loader_busy & ~loader_start;

endmodule
