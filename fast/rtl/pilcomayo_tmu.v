module pilcomayo_tmu #(
    parameter LANES = 32
) (
    input  wire        pix_clk,
    input  wire        pix_rst_n,
    input  wire        fab_clk,
    input  wire        fab_rst_n,

    input  wire [7:0]  s_axis_pix_tdata,
    input  wire        s_axis_pix_tvalid,
    input  wire        s_axis_pix_tuser,
    input  wire        s_axis_pix_tlast,

    output wire [63:0] m_axis_def_tdata,
    output wire        m_axis_def_tvalid,
    output wire        m_axis_def_tlast,
    input  wire        m_axis_def_tready,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_irq,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // resets
    wire pix_reset_n;
    wire pix_reset_sync_n;
    wire fab_reset_n;
    wire fab_reset_sync_n;

    tmu_reset_sync u_pix_reset (
        .clk        (pix_clk),
        .rst_in_n   (pix_rst_n),
        .test_mode  (test_mode),
        .rst_n      (pix_reset_n),
        .rst_sync_n (pix_reset_sync_n)
    );

    tmu_reset_sync u_fab_reset (
        .clk        (fab_clk),
        .rst_in_n   (fab_rst_n),
        .test_mode  (test_mode),
        .rst_n      (fab_reset_n),
        .rst_sync_n (fab_reset_sync_n)
    );

    // front to array
    wire         adv;
    wire [3:0]   full_step;
    wire [3:0]   full_live;
    wire [31:0]  full_pixel;
    wire [5:0]   half_step;
    wire         half_live;
    wire [7:0]   half_pixel;
    wire [33:0]  full_desc0;
    wire [33:0]  full_desc1;
    wire [33:0]  full_desc2;
    wire [33:0]  full_desc3;
    wire [33:0]  half_desc;
    wire [21:0]  learn_full_key;
    wire [20:0]  learn_half_key;
    wire         in_flight;
    wire         sof;
    wire [7:0]   frame;
    wire         band_pixel;
    wire         line_error;

    // array to back
    wire         pair_valid;
    wire         pair_first;
    wire         pair_last;
    wire         pair_scale;
    wire [2:0]   pair_index;
    wire [21:0]  pair_q;
    wire [33:0]  win_desc;
    wire [13:0]  win_s1;
    wire [27:0]  win_e64;
    wire         array_busy;

    // pixel control
    wire         issue_enable;
    wire         close_frame;
    wire         lanes_enable;
    wire         sof_beat;
    wire         accept_sof;
    wire         set_taken;
    wire         frame_overlap;
    wire [1:0]   active_mode;
    wire [2:0]   active_recipe;
    wire         active_overlap;
    wire [7:0]   active_threshold;
    wire [27:0]  active_contrast;
    wire [13:0]  active_arm;
    wire         frame_start;
    wire         loader_busy;
    wire         loader_port_busy;
    wire [13:0]  flagged;
    wire         overflow_sticky;
    wire         line_error_sticky;
    wire         array_empty;
    wire         ev_overflow;
    wire         ev_eof;
    wire [31:0]  count_pairs;
    wire [31:0]  count_band_pixels;
    wire [31:0]  count_windows;
    wire [31:0]  count_records;
    wire [31:0]  count_low_contrast;
    wire [31:0]  count_drops;
    wire [31:0]  count_frames;

    // taken settings
    wire         taken_update;
    wire [1:0]   taken_mode;
    wire [2:0]   taken_recipe;
    wire         taken_overlap;
    wire [7:0]   taken_threshold;
    wire [27:0]  taken_contrast;
    wire [13:0]  taken_arm;
    wire [363:0] taken_pos;
    wire         cmd_flush;
    wire         cmd_clear;
    wire         cmd_learn;

    // learn
    wire         learn_busy;
    wire         learn_post_busy;
    wire [13:0]  learn_done;
    wire         ev_learn_done;
    wire [3:0]   learn_we;
    wire [35:0]  learn_addr;
    wire [127:0] learn_wdata;
    wire [15:0]  learn_mask;

    // bank access port, shared by the loader, learn and AHB template access
    wire         acc_req;
    wire         acc_write;
    wire [1:0]   acc_bank;
    wire [8:0]   acc_addr;
    wire [31:0]  acc_wdata;
    wire [3:0]   acc_mask;
    wire [31:0]  acc_rdata;
    wire         acc_rvalid;
    wire         loader_acc_req;
    wire         loader_acc_write;
    wire [1:0]   loader_acc_bank;
    wire [8:0]   loader_acc_addr;
    wire [31:0]  loader_acc_wdata;
    wire [3:0]   loader_acc_mask;
    wire         learn_acc_req;
    wire         learn_acc_write;
    wire [1:0]   learn_acc_bank;
    wire [8:0]   learn_acc_addr;
    wire [31:0]  learn_acc_wdata;
    wire [3:0]   learn_acc_mask;
    wire         ahb_acc_req;
    wire         ahb_acc_write;
    wire [1:0]   ahb_acc_bank;
    wire [8:0]   ahb_acc_addr;
    wire [31:0]  ahb_acc_wdata;
    wire [3:0]   ahb_acc_mask;

    // crossings
    wire         set_req;
    wire [422:0] set_data;
    wire         set_ack;
    wire         xfer_req;
    wire         xfer_write;
    wire [13:0]  xfer_addr;
    wire [31:0]  xfer_wdata;
    wire         xfer_ack;
    wire [31:0]  xfer_rdata;
    wire         xfer_error;
    wire         pix_ready;
    wire         stat_req;
    wire [12:0]  stat_word;
    wire         stat_ack;

    // pixel path
    tmu_front u_front (
        .clk               (pix_clk),
        .rst_n             (pix_reset_n),
        .rst_sync_n        (pix_reset_sync_n),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tuser  (s_axis_pix_tuser),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .taken_update      (taken_update),
        .taken_overlap     (taken_overlap),
        .issue_enable      (issue_enable),
        .close_frame       (close_frame),
        .sof_beat          (sof_beat),
        .sof               (sof),
        .frame             (frame),
        .band_pixel        (band_pixel),
        .line_error        (line_error),
        .adv               (adv),
        .full_step         (full_step),
        .full_live         (full_live),
        .full_pixel        (full_pixel),
        .half_step         (half_step),
        .half_live         (half_live),
        .half_pixel        (half_pixel),
        .full_desc0        (full_desc0),
        .full_desc1        (full_desc1),
        .full_desc2        (full_desc2),
        .full_desc3        (full_desc3),
        .half_desc         (half_desc),
        .learn_full_key    (learn_full_key),
        .learn_half_key    (learn_half_key),
        .in_flight         (in_flight)
    );

    tmu_array #(
        .LANES (LANES)
    ) u_array (
        .clk          (pix_clk),
        .rst_n        (pix_reset_n),
        .rst_sync_n   (pix_reset_sync_n),
        .test_mode    (test_mode),
        .adv          (adv),
        .full_step    (full_step),
        .full_live    (full_live),
        .full_pixel   (full_pixel),
        .half_step    (half_step),
        .half_live    (half_live),
        .half_pixel   (half_pixel),
        .full_desc0   (full_desc0),
        .full_desc1   (full_desc1),
        .full_desc2   (full_desc2),
        .full_desc3   (full_desc3),
        .half_desc    (half_desc),
        .recipe       (active_recipe),
        .lanes_enable (lanes_enable),
        .acc_req      (acc_req),
        .acc_write    (acc_write),
        .acc_bank     (acc_bank),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_mask     (acc_mask),
        .acc_rdata    (acc_rdata),
        .acc_rvalid   (acc_rvalid),
        .learn_we     (learn_we),
        .learn_addr   (learn_addr),
        .learn_wdata  (learn_wdata),
        .learn_mask   (learn_mask),
        .pair_valid   (pair_valid),
        .pair_first   (pair_first),
        .pair_last    (pair_last),
        .pair_scale   (pair_scale),
        .pair_index   (pair_index),
        .pair_q       (pair_q),
        .win_desc     (win_desc),
        .win_s1       (win_s1),
        .win_e64      (win_e64),
        .busy         (array_busy)
    );

    tmu_back #(
        .LANES (LANES)
    ) u_back (
        .clk                (pix_clk),
        .rst_n              (pix_reset_n),
        .test_mode          (test_mode),
        .pair_valid         (pair_valid),
        .pair_first         (pair_first),
        .pair_last          (pair_last),
        .pair_scale         (pair_scale),
        .pair_index         (pair_index),
        .pair_q             (pair_q),
        .win_desc           (win_desc),
        .win_s1             (win_s1),
        .win_e64            (win_e64),
        .array_busy         (array_busy),
        .sof_beat           (sof_beat),
        .sof                (sof),
        .frame              (frame),
        .band_pixel         (band_pixel),
        .line_error         (line_error),
        .in_flight          (in_flight),
        .issue_enable       (issue_enable),
        .close_frame        (close_frame),
        .lanes_enable       (lanes_enable),
        .accept_sof         (accept_sof),
        .set_taken          (set_taken),
        .frame_overlap      (frame_overlap),
        .taken_update       (taken_update),
        .taken_mode         (taken_mode),
        .taken_recipe       (taken_recipe),
        .taken_overlap      (taken_overlap),
        .taken_threshold    (taken_threshold),
        .taken_contrast     (taken_contrast),
        .taken_arm          (taken_arm),
        .cmd_flush          (cmd_flush),
        .cmd_clear          (cmd_clear),
        .learn_busy         (learn_busy),
        .learn_post_busy    (learn_post_busy),
        .active_mode        (active_mode),
        .active_recipe      (active_recipe),
        .active_overlap     (active_overlap),
        .active_threshold   (active_threshold),
        .active_contrast    (active_contrast),
        .active_arm         (active_arm),
        .frame_start        (frame_start),
        .acc_req            (loader_acc_req),
        .acc_write          (loader_acc_write),
        .acc_bank           (loader_acc_bank),
        .acc_addr           (loader_acc_addr),
        .acc_wdata          (loader_acc_wdata),
        .acc_mask           (loader_acc_mask),
        .acc_rdata          (acc_rdata),
        .acc_rvalid         (acc_rvalid),
        .m_axis_def_tdata   (m_axis_def_tdata),
        .m_axis_def_tvalid  (m_axis_def_tvalid),
        .m_axis_def_tlast   (m_axis_def_tlast),
        .m_axis_def_tready  (m_axis_def_tready),
        .count_pairs        (count_pairs),
        .count_band_pixels  (count_band_pixels),
        .count_windows      (count_windows),
        .count_records      (count_records),
        .count_low_contrast (count_low_contrast),
        .count_drops        (count_drops),
        .count_frames       (count_frames),
        .flagged            (flagged),
        .overflow_sticky    (overflow_sticky),
        .line_error_sticky  (line_error_sticky),
        .array_empty        (array_empty),
        .loader_busy        (loader_busy),
        .loader_port_busy   (loader_port_busy),
        .ev_overflow        (ev_overflow),
        .ev_eof             (ev_eof)
    );

    tmu_learn u_learn (
        .clk           (pix_clk),
        .rst_n         (pix_reset_n),
        .adv           (adv),
        .full_step     (full_step),
        .full_live     (full_live),
        .full_pixel    (full_pixel),
        .full_key      (learn_full_key),
        .half_step     (half_step),
        .half_live     (half_live),
        .half_pixel    (half_pixel),
        .half_key      (learn_half_key),
        .active_mode   (active_mode),
        .active_recipe (active_recipe),
        .active_arm    (active_arm),
        .taken_pos     (taken_pos),
        .frame_start   (frame_start),
        .sof           (sof),
        .cmd_learn     (cmd_learn),
        .loader_busy   (loader_port_busy),
        .learn_we      (learn_we),
        .learn_addr    (learn_addr),
        .learn_wdata   (learn_wdata),
        .learn_mask    (learn_mask),
        .acc_req       (learn_acc_req),
        .acc_write     (learn_acc_write),
        .acc_bank      (learn_acc_bank),
        .acc_addr      (learn_acc_addr),
        .acc_wdata     (learn_acc_wdata),
        .acc_mask      (learn_acc_mask),
        .acc_rdata     (acc_rdata),
        .acc_rvalid    (acc_rvalid),
        .learn_busy    (learn_busy),
        .post_busy     (learn_post_busy),
        .learn_done    (learn_done),
        .ev_learn_done (ev_learn_done)
    );

    // the three access users never request together
    assign acc_req = loader_acc_req | learn_acc_req | ahb_acc_req;
    assign acc_write = loader_acc_write | learn_acc_write | ahb_acc_write;
    assign acc_bank = loader_acc_bank | learn_acc_bank | ahb_acc_bank;
    assign acc_addr = loader_acc_addr | learn_acc_addr | ahb_acc_addr;
    assign acc_wdata = loader_acc_wdata | learn_acc_wdata | ahb_acc_wdata;
    assign acc_mask = loader_acc_mask | learn_acc_mask | ahb_acc_mask;

    // pixel halves of the crossings
    tmu_settings_cdc u_settings_cdc (
        .clk             (pix_clk),
        .rst_n           (pix_reset_n),
        .set_req         (set_req),
        .set_data        (set_data),
        .set_ack         (set_ack),
        .taken_update    (taken_update),
        .taken_mode      (taken_mode),
        .taken_recipe    (taken_recipe),
        .taken_overlap   (taken_overlap),
        .taken_threshold (taken_threshold),
        .taken_contrast  (taken_contrast),
        .taken_arm       (taken_arm),
        .taken_pos       (taken_pos),
        .cmd_flush       (cmd_flush),
        .cmd_clear       (cmd_clear),
        .cmd_learn       (cmd_learn)
    );

    tmu_status_cdc u_status_cdc (
        .clk               (pix_clk),
        .rst_n             (pix_reset_n),
        .active_mode       (active_mode),
        .active_recipe     (active_recipe),
        .active_overlap    (active_overlap),
        .learn_busy        (learn_busy),
        .array_empty       (array_empty),
        .overflow_sticky   (overflow_sticky),
        .line_error_sticky (line_error_sticky),
        .ev_learn_done     (ev_learn_done),
        .ev_overflow       (ev_overflow),
        .ev_eof            (ev_eof),
        .pix_ready         (pix_ready),
        .stat_req          (stat_req),
        .stat_word         (stat_word),
        .stat_ack          (stat_ack)
    );

    tmu_pixel_access u_pixel_access (
        .clk                (pix_clk),
        .rst_n              (pix_reset_n),
        .xfer_req           (xfer_req),
        .xfer_write         (xfer_write),
        .xfer_addr          (xfer_addr),
        .xfer_wdata         (xfer_wdata),
        .xfer_ack           (xfer_ack),
        .xfer_rdata         (xfer_rdata),
        .xfer_error         (xfer_error),
        .active_mode        (active_mode),
        .count_pairs        (count_pairs),
        .count_band_pixels  (count_band_pixels),
        .count_windows      (count_windows),
        .count_records      (count_records),
        .count_low_contrast (count_low_contrast),
        .count_drops        (count_drops),
        .count_frames       (count_frames),
        .learn_done         (learn_done),
        .flagged            (flagged),
        .taken_mode         (taken_mode),
        .taken_recipe       (taken_recipe),
        .taken_overlap      (taken_overlap),
        .taken_threshold    (taken_threshold),
        .taken_contrast     (taken_contrast),
        .taken_arm          (taken_arm),
        .taken_pos          (taken_pos),
        .taken_valid        (set_taken),
        .acc_req            (ahb_acc_req),
        .acc_write          (ahb_acc_write),
        .acc_bank           (ahb_acc_bank),
        .acc_addr           (ahb_acc_addr),
        .acc_wdata          (ahb_acc_wdata),
        .acc_mask           (ahb_acc_mask),
        .acc_rdata          (acc_rdata),
        .acc_rvalid         (acc_rvalid)
    );

    // fabric side
    tmu_control u_control (
        .clk           (fab_clk),
        .rst_n         (fab_reset_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .set_req       (set_req),
        .set_data      (set_data),
        .set_ack       (set_ack),
        .xfer_req      (xfer_req),
        .xfer_write    (xfer_write),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .xfer_error    (xfer_error),
        .pix_ready     (pix_ready),
        .stat_req      (stat_req),
        .stat_word     (stat_word),
        .stat_ack      (stat_ack)
    );

    // scan chains are stitched in the layout
    assign scan_out = 16'h0000;

endmodule
