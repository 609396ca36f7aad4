module tmu_back #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // pair bus
    input  wire        pair_valid,
    input  wire        pair_first,
    input  wire        pair_last,
    input  wire        pair_scale,
    input  wire [2:0]  pair_index,
    input  wire [21:0] pair_q,
    input  wire [33:0] win_desc,
    input  wire [13:0] win_s1,
    input  wire [27:0] win_e64,
    input  wire        array_busy,

    // front
    input  wire        sof_beat,
    input  wire        sof,
    input  wire [7:0]  frame,
    input  wire        band_pixel,
    input  wire        line_error,
    input  wire        in_flight,
    output wire        issue_enable,
    output wire        close_frame,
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
    input  wire        cmd_clear,
    input  wire        learn_busy,
    input  wire        learn_post_busy,

    // active set
    output wire [1:0]  active_mode,
    output wire [2:0]  active_recipe,
    output wire        active_overlap,
    output wire [7:0]  active_threshold,
    output wire [27:0] active_contrast,
    output wire [13:0] active_arm,
    output wire        frame_start,

    // bank access port of the energy loader
    output wire        acc_req,
    output wire        acc_write,
    output wire [1:0]  acc_bank,
    output wire [8:0]  acc_addr,
    output wire [31:0] acc_wdata,
    output wire [3:0]  acc_mask,
    input  wire [31:0] acc_rdata,
    input  wire        acc_rvalid,

    // defect stream
    output wire [63:0] m_axis_def_tdata,
    output wire        m_axis_def_tvalid,
    output wire        m_axis_def_tlast,
    input  wire        m_axis_def_tready,

    // counters and status
    output wire [31:0] count_pairs,
    output wire [31:0] count_band_pixels,
    output wire [31:0] count_windows,
    output wire [31:0] count_records,
    output wire [31:0] count_low_contrast,
    output wire [31:0] count_drops,
    output wire [31:0] count_frames,
    output wire [13:0] flagged,
    output wire        overflow_sticky,
    output wire        line_error_sticky,
    output wire        array_empty,
    output wire        loader_busy,
    output wire        loader_port_busy,
    output wire        ev_overflow,
    output wire        ev_eof
);

    localparam FULL_TEMPLATES = (LANES - 8) / 4;

    wire        constant_shift;
    wire        constant_scale;
    wire [14:0] constant_offset;
    wire [42:0] constant_limit;
    wire [8:0]  constant_log;
    wire        constant_flagged;

    wire        result_valid;
    wire        result_match;
    wire        result_low;
    wire [33:0] result_desc;
    wire        result_scale;
    wire [2:0]  result_index;
    wire [15:0] result_score;
    wire        normalizer_busy;

    wire        loader_start;
    wire        close_request;
    wire [7:0]  close_first;
    wire [7:0]  close_number;
    wire        close_merged;
    wire        close_flushed;
    wire        record_written;
    wire        record_dropped;

    tmu_normalizer #(
        .FULL_TEMPLATES (FULL_TEMPLATES)
    ) u_normalizer (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .pair_valid       (pair_valid),
        .pair_first       (pair_first),
        .pair_last        (pair_last),
        .pair_scale       (pair_scale),
        .pair_index       (pair_index),
        .pair_q           (pair_q),
        .win_desc         (win_desc),
        .win_s1           (win_s1),
        .win_e64          (win_e64),
        .constant_shift   (constant_shift),
        .constant_scale   (constant_scale),
        .constant_offset  (constant_offset),
        .constant_limit   (constant_limit),
        .constant_log     (constant_log),
        .constant_flagged (constant_flagged),
        .contrast         (active_contrast),
        .result_valid     (result_valid),
        .result_match     (result_match),
        .result_low       (result_low),
        .result_desc      (result_desc),
        .result_scale     (result_scale),
        .result_index     (result_index),
        .result_score     (result_score),
        .busy             (normalizer_busy)
    );

    tmu_energy_loader #(
        .FULL_TEMPLATES (FULL_TEMPLATES)
    ) u_energy_loader (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (loader_start),
        .recipe           (active_recipe),
        .threshold        (active_threshold),
        .learn_busy       (learn_busy),
        .busy             (loader_busy),
        .port_busy        (loader_port_busy),
        .acc_req          (acc_req),
        .acc_write        (acc_write),
        .acc_bank         (acc_bank),
        .acc_addr         (acc_addr),
        .acc_wdata        (acc_wdata),
        .acc_mask         (acc_mask),
        .acc_rdata        (acc_rdata),
        .acc_rvalid       (acc_rvalid),
        .constant_shift   (constant_shift),
        .constant_scale   (constant_scale),
        .constant_offset  (constant_offset),
        .constant_limit   (constant_limit),
        .constant_log     (constant_log),
        .constant_flagged (constant_flagged),
        .flagged          (flagged)
    );

    // window record
    wire        scale_flagged = result_scale ? (|flagged[13:6]) : (|flagged[FULL_TEMPLATES-1:0]);
    wire        inspect = (active_mode == 2'd1);
    wire        record_valid = result_valid & inspect & ~result_low & ~result_match;
    wire [63:0] record_data = {result_desc[25:10], result_desc[9:0], result_scale, result_index, result_score, active_recipe, result_desc[33:26], 5'd0, scale_flagged, 1'b0};

    tmu_reporter u_reporter (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .record_valid      (record_valid),
        .record_data       (record_data),
        .close_request     (close_request),
        .close_first       (close_first),
        .close_number      (close_number),
        .close_merged      (close_merged),
        .close_flushed     (close_flushed),
        .m_axis_def_tdata  (m_axis_def_tdata),
        .m_axis_def_tvalid (m_axis_def_tvalid),
        .m_axis_def_tlast  (m_axis_def_tlast),
        .m_axis_def_tready (m_axis_def_tready),
        .record_written    (record_written),
        .record_dropped    (record_dropped),
        .ev_overflow       (ev_overflow),
        .ev_eof            (ev_eof)
    );

    tmu_pixel_control u_pixel_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .sof_beat         (sof_beat),
        .sof              (sof),
        .frame            (frame),
        .in_flight        (in_flight),
        .array_busy       (array_busy),
        .pair_valid       (pair_valid),
        .normalizer_busy  (normalizer_busy),
        .learn_post_busy  (learn_post_busy),
        .issue_enable     (issue_enable),
        .close_frame      (close_frame),
        .lanes_enable     (lanes_enable),
        .accept_sof       (accept_sof),
        .set_taken        (set_taken),
        .frame_overlap    (frame_overlap),
        .taken_update     (taken_update),
        .taken_mode       (taken_mode),
        .taken_recipe     (taken_recipe),
        .taken_overlap    (taken_overlap),
        .taken_threshold  (taken_threshold),
        .taken_contrast   (taken_contrast),
        .taken_arm        (taken_arm),
        .cmd_flush        (cmd_flush),
        .active_mode      (active_mode),
        .active_recipe    (active_recipe),
        .active_overlap   (active_overlap),
        .active_threshold (active_threshold),
        .active_contrast  (active_contrast),
        .active_arm       (active_arm),
        .frame_start      (frame_start),
        .loader_start     (loader_start),
        .loader_busy      (loader_busy),
        .close_request    (close_request),
        .close_first      (close_first),
        .close_number     (close_number),
        .close_merged     (close_merged),
        .close_flushed    (close_flushed),
        .array_empty      (array_empty)
    );

    tmu_pixel_counters u_pixel_counters (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .clear              (cmd_clear),
        .inspect            (inspect),
        .pair               (pair_valid),
        .band_pixel         (band_pixel),
        .window             (result_valid),
        .record             (record_written),
        .low_contrast       (result_valid & result_low),
        .drop               (record_dropped),
        .frame              (sof),
        .line_error         (line_error),
        .count_pairs        (count_pairs),
        .count_band_pixels  (count_band_pixels),
        .count_windows      (count_windows),
        .count_records      (count_records),
        .count_low_contrast (count_low_contrast),
        .count_drops        (count_drops),
        .count_frames       (count_frames),
        .overflow_sticky    (overflow_sticky),
        .line_error_sticky  (line_error_sticky)
    );

endmodule
