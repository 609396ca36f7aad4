module tmu_front (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_sync_n,
    input  wire [7:0]  s_axis_pix_tdata,
    input  wire        s_axis_pix_tvalid,
    input  wire        s_axis_pix_tuser,
    input  wire        s_axis_pix_tlast,
    input  wire        taken_update,
    input  wire        taken_overlap,
    input  wire        issue_enable,
    input  wire        close_frame,
    output wire        sof_beat,
    output wire        sof,
    output wire [7:0]  frame,
    output wire        band_pixel,
    output wire        line_error,
    output wire        adv,
    output wire [3:0]  full_step,
    output wire [3:0]  full_live,
    output wire [31:0] full_pixel,
    output wire [5:0]  half_step,
    output wire        half_live,
    output wire [7:0]  half_pixel,
    output wire [33:0] full_desc0,
    output wire [33:0] full_desc1,
    output wire [33:0] full_desc2,
    output wire [33:0] full_desc3,
    output wire [33:0] half_desc,
    output wire [21:0] learn_full_key,
    output wire [20:0] learn_half_key,
    output wire        in_flight
);

    // frame overlap, made beside the input register
    wire        overlap;

    // pixel input
    wire        beat_valid;
    wire        beat_sof;

    assign sof_beat = beat_sof;
    wire        beat_first;
    wire [7:0]  beat_data;
    wire [10:0] beat_column;
    wire        data_column_high;
    wire [15:0] beat_row;
    wire        write_enable;
    wire [1:0]  write_macro;
    wire [8:0]  write_address;
    wire [31:0] write_data;
    wire [15:0] row_in;
    wire        line_done;
    wire [8:0]  words_written;
    wire [2:0]  row_slot;

    tmu_pixel_input u_pixel_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tuser  (s_axis_pix_tuser),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .taken_update      (taken_update),
        .taken_overlap     (taken_overlap),
        .close_frame       (close_frame),
        .overlap           (overlap),
        .beat_valid        (beat_valid),
        .beat_sof          (beat_sof),
        .beat_first        (beat_first),
        .beat_data         (beat_data),
        .beat_column       (beat_column),
        .data_column_high  (data_column_high),
        .beat_row          (beat_row),
        .write_enable      (write_enable),
        .write_macro       (write_macro),
        .write_address     (write_address),
        .write_data        (write_data),
        .row_in            (row_in),
        .line_done         (line_done),
        .words_written     (words_written),
        .row_slot          (row_slot),
        .sof               (sof),
        .frame             (frame),
        .band_pixel        (band_pixel),
        .line_error        (line_error)
    );

    // binning
    wire         engine_request;
    wire [1:0]   engine_macro;
    wire [8:0]   engine_address;
    wire         engine_grant;
    wire [127:0] read_data;
    wire         half_write_enable;
    wire         half_write_macro;
    wire [8:0]   half_write_address;
    wire [31:0]  half_write_data;
    wire         bin_valid;
    wire [8:0]   bin_column;
    wire [7:0]   bin_data;
    wire [9:0]   bin_done;
    wire [63:0]  hold;

    tmu_binning u_binning (
        .clk                (clk),
        .rst_n              (rst_n),
        .overlap            (overlap),
        .beat_valid         (beat_valid),
        .beat_sof           (beat_sof),
        .beat_first         (beat_first),
        .beat_data          (beat_data),
        .beat_column        (beat_column),
        .data_column_high   (data_column_high),
        .beat_row           (beat_row),
        .row_in             (row_in),
        .line_done          (line_done),
        .words_written      (words_written),
        .row_slot           (row_slot),
        .engine_request     (engine_request),
        .engine_macro       (engine_macro),
        .engine_address     (engine_address),
        .engine_grant       (engine_grant),
        .read_data          (read_data),
        .half_write_enable  (half_write_enable),
        .half_write_macro   (half_write_macro),
        .half_write_address (half_write_address),
        .half_write_data    (half_write_data),
        .bin_valid          (bin_valid),
        .bin_column         (bin_column),
        .bin_data           (bin_data),
        .bin_done           (bin_done),
        .hold               (hold)
    );

    // full-scale line buffer
    wire [3:0]  fetch_request;
    wire [7:0]  fetch_rotate;
    wire [35:0] fetch_base;
    wire [35:0] fetch_base_next;
    wire [31:0] fetch_position;
    wire [3:0]  fetch_overlap;
    wire [3:0]  fetch_grant;
    wire [63:0] fetch_row;

    tmu_line_buffer u_line_buffer (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .write_enable   (write_enable),
        .write_macro    (write_macro),
        .write_address  (write_address),
        .write_data     (write_data),
        .engine_request (engine_request),
        .engine_macro   (engine_macro),
        .engine_address (engine_address),
        .engine_grant   (engine_grant),
        .fetch_request  (fetch_request),
        .fetch_rotate   (fetch_rotate),
        .fetch_base     (fetch_base),
        .fetch_base_next (fetch_base_next),
        .fetch_position (fetch_position),
        .fetch_overlap  (fetch_overlap),
        .fetch_grant    (fetch_grant),
        .read_data      (read_data),
        .fetch_row      (fetch_row)
    );

    // half-scale line buffer
    wire        half_request;
    wire [8:0]  half_address;
    wire        half_grant;
    wire [63:0] half_row;

    tmu_half_buffer u_half_buffer (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .write_enable  (half_write_enable),
        .write_macro   (half_write_macro),
        .write_address (half_write_address),
        .write_data    (half_write_data),
        .fetch_request (half_request),
        .fetch_address (half_address),
        .fetch_grant   (half_grant),
        .fetch_row     (half_row)
    );

    // window streams and schedule
    tmu_window_streams u_window_streams (
        .clk           (clk),
        .rst_n         (rst_n),
        .overlap       (overlap),
        .issue_enable  (issue_enable),
        .close_frame   (close_frame),
        .beat_sof      (beat_sof),
        .row_in        (row_in),
        .line_done     (line_done),
        .words_written (words_written),
        .row_slot      (row_slot),
        .frame         (frame),
        .bin_valid     (bin_valid),
        .bin_column    (bin_column),
        .bin_data      (bin_data),
        .bin_done      (bin_done),
        .hold          (hold),
        .fetch_request (fetch_request),
        .fetch_rotate  (fetch_rotate),
        .fetch_base    (fetch_base),
        .fetch_base_next (fetch_base_next),
        .fetch_position (fetch_position),
        .fetch_overlap  (fetch_overlap),
        .fetch_grant   (fetch_grant),
        .fetch_row     (fetch_row),
        .half_request  (half_request),
        .half_address  (half_address),
        .half_grant    (half_grant),
        .half_row_data (half_row),
        .adv           (adv),
        .full_step     (full_step),
        .full_live     (full_live),
        .full_pixel    (full_pixel),
        .half_step     (half_step),
        .half_live     (half_live),
        .half_pixel    (half_pixel),
        .full_desc0    (full_desc0),
        .full_desc1    (full_desc1),
        .full_desc2    (full_desc2),
        .full_desc3    (full_desc3),
        .half_desc     (half_desc),
        .learn_full_key (learn_full_key),
        .learn_half_key (learn_half_key),
        .in_flight     (in_flight)
    );

endmodule
