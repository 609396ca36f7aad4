module tmu_array #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_sync_n,
    input  wire         test_mode,

    input  wire         adv,
    input  wire [3:0]   full_step,
    input  wire [3:0]   full_live,
    input  wire [31:0]  full_pixel,
    input  wire [5:0]   half_step,
    input  wire         half_live,
    input  wire [7:0]   half_pixel,
    input  wire [33:0]  full_desc0,
    input  wire [33:0]  full_desc1,
    input  wire [33:0]  full_desc2,
    input  wire [33:0]  full_desc3,
    input  wire [33:0]  half_desc,

    input  wire [2:0]   recipe,
    input  wire         lanes_enable,

    input  wire         acc_req,
    input  wire         acc_write,
    input  wire [1:0]   acc_bank,
    input  wire [8:0]   acc_addr,
    input  wire [31:0]  acc_wdata,
    input  wire [3:0]   acc_mask,
    output wire [31:0]  acc_rdata,
    output wire         acc_rvalid,

    input  wire [3:0]   learn_we,
    input  wire [35:0]  learn_addr,
    input  wire [127:0] learn_wdata,
    input  wire [15:0]  learn_mask,

    output wire         pair_valid,
    output wire         pair_first,
    output wire         pair_last,
    output wire         pair_scale,
    output wire [2:0]   pair_index,
    output wire [21:0]  pair_q,
    output wire [33:0]  win_desc,
    output wire [13:0]  win_s1,
    output wire [27:0]  win_e64,
    output wire         busy
);

    localparam FULL = (LANES - 8) / 4;

    // recipe base, 7 * recipe in units of eight words
    reg [5:0] recipe_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recipe_row <= 6'd0;
        end else begin
            recipe_row <= {recipe, 3'd0} - {3'd0, recipe};
        end
    end

    // control
    wire       full_last_step;
    wire       half_last_step;
    wire       load_b;
    wire [3:0] load_h;
    wire       energy_valid;
    wire       energy_first;
    wire       energy_inject;
    wire       half_energy_valid;
    wire       half_energy_first;
    wire       energy_capture;
    wire       energy_load;
    wire       energy_select_half;
    wire       select_b_high;
    wire       select_h_high;
    wire       mac_valid;
    wire       full_first;
    wire       full_inject;
    wire       half_first;
    wire       half_inject;
    wire       full_capture;
    wire       half_capture;
    wire       serial_shift;
    wire       full_done;
    wire       half_done;
    wire [3:0] gate_enable;
    wire [1:0] acc_rbank;
    wire       read_load;
    wire [3:0] access_read;

    tmu_array_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .adv                (adv),
        .full_step          (full_step),
        .full_live          (full_live),
        .half_step          (half_step),
        .half_live          (half_live),
        .lanes_enable       (lanes_enable),
        .access_read        (access_read),
        .pairs_pending      (pair_valid),
        .full_last_step     (full_last_step),
        .half_last_step     (half_last_step),
        .load_b             (load_b),
        .load_h             (load_h),
        .energy_valid       (energy_valid),
        .energy_first       (energy_first),
        .energy_inject      (energy_inject),
        .half_energy_valid  (half_energy_valid),
        .half_energy_first  (half_energy_first),
        .energy_capture     (energy_capture),
        .energy_load        (energy_load),
        .energy_select_half (energy_select_half),
        .select_b_high      (select_b_high),
        .select_h_high      (select_h_high),
        .mac_valid          (mac_valid),
        .full_first         (full_first),
        .full_inject        (full_inject),
        .half_first         (half_first),
        .half_inject        (half_inject),
        .full_capture       (full_capture),
        .half_capture       (half_capture),
        .serial_shift       (serial_shift),
        .full_done          (full_done),
        .half_done          (half_done),
        .gate_enable        (gate_enable),
        .acc_rvalid         (acc_rvalid),
        .acc_rbank          (acc_rbank),
        .read_load          (read_load),
        .busy               (busy)
    );

    // shared template write port
    wire [3:0]  template_select;
    wire        template_write;
    wire        template_learn;
    wire [35:0] template_addr;
    wire [15:0] template_mask;
    wire [31:0] template_wdata;

    tmu_template_port u_template_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .learn_we        (learn_we),
        .learn_addr      (learn_addr),
        .learn_wdata     (learn_wdata),
        .learn_mask      (learn_mask),
        .acc_req         (acc_req),
        .acc_write       (acc_write),
        .acc_bank        (acc_bank),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_mask        (acc_mask),
        .template_select (template_select),
        .template_write  (template_write),
        .template_learn  (template_learn),
        .template_addr   (template_addr),
        .template_mask   (template_mask),
        .template_wdata  (template_wdata)
    );

    // template banks
    wire [31:0] word_a0;
    wire [31:0] word_a1;
    wire [31:0] word_a2;
    wire [31:0] word_a3;
    wire [31:0] word_port0_0;
    wire [31:0] word_port0_1;
    wire [31:0] word_port0_2;
    wire [31:0] word_port0_3;

    tmu_template_bank #(
        .BANK (0),
        .FULL (FULL)
    ) u_tb0 (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .lanes_enable    (lanes_enable),
        .recipe_row      (recipe_row),
        .full_step       (full_step),
        .full_live       (full_live[0]),
        .half_step       (half_step),
        .half_live       (half_live),
        .template_select (template_select[0]),
        .template_write  (template_write),
        .template_learn  (template_learn),
        .template_addr   (template_addr[8:0]),
        .template_mask   (template_mask[3:0]),
        .template_wdata  (template_wdata),
        .acc_read        (access_read[0]),
        .word_a          (word_a0),
        .word_port0      (word_port0_0)
    );

    tmu_template_bank #(
        .BANK (1),
        .FULL (FULL)
    ) u_tb1 (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .lanes_enable    (lanes_enable),
        .recipe_row      (recipe_row),
        .full_step       (full_step),
        .full_live       (full_live[1]),
        .half_step       (half_step),
        .half_live       (half_live),
        .template_select (template_select[1]),
        .template_write  (template_write),
        .template_learn  (template_learn),
        .template_addr   (template_addr[17:9]),
        .template_mask   (template_mask[7:4]),
        .template_wdata  (template_wdata),
        .acc_read        (access_read[1]),
        .word_a          (word_a1),
        .word_port0      (word_port0_1)
    );

    tmu_template_bank #(
        .BANK (2),
        .FULL (FULL)
    ) u_tb2 (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .lanes_enable    (lanes_enable),
        .recipe_row      (recipe_row),
        .full_step       (full_step),
        .full_live       (full_live[2]),
        .half_step       (half_step),
        .half_live       (half_live),
        .template_select (template_select[2]),
        .template_write  (template_write),
        .template_learn  (template_learn),
        .template_addr   (template_addr[26:18]),
        .template_mask   (template_mask[11:8]),
        .template_wdata  (template_wdata),
        .acc_read        (access_read[2]),
        .word_a          (word_a2),
        .word_port0      (word_port0_2)
    );

    tmu_template_bank #(
        .BANK (3),
        .FULL (FULL)
    ) u_tb3 (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .lanes_enable    (lanes_enable),
        .recipe_row      (recipe_row),
        .full_step       (full_step),
        .full_live       (full_live[3]),
        .half_step       (half_step),
        .half_live       (half_live),
        .template_select (template_select[3]),
        .template_write  (template_write),
        .template_learn  (template_learn),
        .template_addr   (template_addr[35:27]),
        .template_mask   (template_mask[15:12]),
        .template_wdata  (template_wdata),
        .acc_read        (access_read[3]),
        .word_a          (word_a3),
        .word_port0      (word_port0_3)
    );

    // lane clocks
    wire lane_clk0;
    wire lane_clk1;
    wire lane_clk2;
    wire lane_clk3;

    tmu_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (gate_enable[0]),
        .test_enable (test_mode),
        .gated_clk   (lane_clk0)
    );

    tmu_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (gate_enable[1]),
        .test_enable (test_mode),
        .gated_clk   (lane_clk1)
    );

    tmu_clock_gate u_gate2 (
        .clk         (clk),
        .enable      (gate_enable[2]),
        .test_enable (test_mode),
        .gated_clk   (lane_clk2)
    );

    tmu_clock_gate u_gate3 (
        .clk         (clk),
        .enable      (gate_enable[3]),
        .test_enable (test_mode),
        .gated_clk   (lane_clk3)
    );

    // lane groups
    // Lane sums pass from bank to bank. Lanes 0 to 3 cross from bank 1 to
    // bank 2 on the serial wires, and the half lanes wrap from bank 3 to 0.
    wire [175:0] lane_sum0;
    wire [175:0] lane_sum1;
    wire [175:0] lane_sum2;
    wire [175:0] lane_sum3;
    wire [15:0]  serial_lanes0;
    wire [15:0]  serial_lanes1;
    wire [15:0]  serial_lanes2;
    wire [15:0]  serial_lanes3;
    wire [13:0]  energy_s1_0;
    wire [13:0]  energy_s1_1;
    wire [13:0]  energy_s1_2;
    wire [13:0]  energy_s1_3;
    wire [21:0]  energy_s2_0;
    wire [21:0]  energy_s2_1;
    wire [21:0]  energy_s2_2;
    wire [21:0]  energy_s2_3;
    wire [31:0]  word_h0;
    wire [31:0]  word_h1;
    wire [31:0]  word_h2;
    wire [31:0]  word_h3;

    tmu_lane_group #(
        .BANK (0),
        .FULL (FULL)
    ) u_lanes0 (
        .clk            (lane_clk0),
        .word_a         (word_a0),
        .word_port0     (word_port0_0),
        .full_pixel     (full_pixel[7:0]),
        .half_pixel     (half_pixel),
        .load_b         (load_b),
        .load_h         (load_h[0]),
        .select_b_high  (select_b_high),
        .select_h_high  (select_h_high),
        .energy_valid   (energy_valid),
        .energy_first   (energy_first),
        .energy_inject  (energy_inject),
        .energy_capture (energy_capture),
        .mac_valid      (mac_valid),
        .full_first     (full_first),
        .full_inject    (full_inject),
        .half_first     (half_first),
        .half_inject    (half_inject),
        .full_capture   (full_capture),
        .half_capture   (half_capture),
        .serial_shift   (serial_shift),
        .handoff_in     (lane_sum3),
        .serial_in      (16'd0),
        .energy_s1_in   (14'd0),
        .energy_s2_in   (22'd0),
        .lane_sum       (lane_sum0),
        .serial_out     (serial_lanes0),
        .energy_s1      (energy_s1_0),
        .energy_s2      (energy_s2_0),
        .word_h         (word_h0)
    );

    tmu_lane_group #(
        .BANK (1),
        .FULL (FULL)
    ) u_lanes1 (
        .clk            (lane_clk1),
        .word_a         (word_a1),
        .word_port0     (word_port0_1),
        .full_pixel     (full_pixel[15:8]),
        .half_pixel     (half_pixel),
        .load_b         (load_b),
        .load_h         (load_h[1]),
        .select_b_high  (select_b_high),
        .select_h_high  (select_h_high),
        .energy_valid   (energy_valid),
        .energy_first   (energy_first),
        .energy_inject  (energy_inject),
        .energy_capture (energy_capture),
        .mac_valid      (mac_valid),
        .full_first     (full_first),
        .full_inject    (full_inject),
        .half_first     (half_first),
        .half_inject    (half_inject),
        .full_capture   (full_capture),
        .half_capture   (half_capture),
        .serial_shift   (serial_shift),
        .handoff_in     (lane_sum0),
        .serial_in      (16'd0),
        .energy_s1_in   (energy_s1_0),
        .energy_s2_in   (energy_s2_0),
        .lane_sum       (lane_sum1),
        .serial_out     (serial_lanes1),
        .energy_s1      (energy_s1_1),
        .energy_s2      (energy_s2_1),
        .word_h         (word_h1)
    );

    tmu_lane_group #(
        .BANK (2),
        .FULL (FULL)
    ) u_lanes2 (
        .clk            (lane_clk2),
        .word_a         (word_a2),
        .word_port0     (word_port0_2),
        .full_pixel     (full_pixel[23:16]),
        .half_pixel     (half_pixel),
        .load_b         (load_b),
        .load_h         (load_h[2]),
        .select_b_high  (select_b_high),
        .select_h_high  (select_h_high),
        .energy_valid   (energy_valid),
        .energy_first   (energy_first),
        .energy_inject  (energy_inject),
        .energy_capture (energy_capture),
        .mac_valid      (mac_valid),
        .full_first     (full_first),
        .full_inject    (full_inject),
        .half_first     (half_first),
        .half_inject    (half_inject),
        .full_capture   (full_capture),
        .half_capture   (half_capture),
        .serial_shift   (serial_shift),
        .handoff_in     (lane_sum1),
        .serial_in      (serial_lanes1),
        .energy_s1_in   (energy_s1_1),
        .energy_s2_in   (energy_s2_1),
        .lane_sum       (lane_sum2),
        .serial_out     (serial_lanes2),
        .energy_s1      (energy_s1_2),
        .energy_s2      (energy_s2_2),
        .word_h         (word_h2)
    );

    tmu_lane_group #(
        .BANK (3),
        .FULL (FULL)
    ) u_lanes3 (
        .clk            (lane_clk3),
        .word_a         (word_a3),
        .word_port0     (word_port0_3),
        .full_pixel     (full_pixel[31:24]),
        .half_pixel     (half_pixel),
        .load_b         (load_b),
        .load_h         (load_h[3]),
        .select_b_high  (select_b_high),
        .select_h_high  (select_h_high),
        .energy_valid   (energy_valid),
        .energy_first   (energy_first),
        .energy_inject  (energy_inject),
        .energy_capture (energy_capture),
        .mac_valid      (mac_valid),
        .full_first     (full_first),
        .full_inject    (full_inject),
        .half_first     (half_first),
        .half_inject    (half_inject),
        .full_capture   (full_capture),
        .half_capture   (half_capture),
        .serial_shift   (serial_shift),
        .handoff_in     (lane_sum2),
        .serial_in      (16'd0),
        .energy_s1_in   (energy_s1_2),
        .energy_s2_in   (energy_s2_2),
        .lane_sum       (lane_sum3),
        .serial_out     (serial_lanes3),
        .energy_s1      (energy_s1_3),
        .energy_s2      (energy_s2_3),
        .word_h         (word_h3)
    );

    // half-scale energy, one lane for all 64 steps
    reg  [7:0]  half_pixel_stage1;
    wire [13:0] half_energy_s1;
    wire [21:0] half_energy_s2;

    always @(posedge clk) begin
        half_pixel_stage1 <= half_pixel;
    end

    tmu_energy_lane u_half_energy (
        .clk            (clk),
        .pixel          (half_pixel_stage1),
        .step_valid     (half_energy_valid),
        .visit_first    (half_energy_first),
        .handoff_inject (1'b0),
        .handoff_s1     (14'd0),
        .handoff_s2     (22'd0),
        .s1             (half_energy_s1),
        .s2             (half_energy_s2)
    );

    // window energy
    wire [13:0] window_s1;
    wire [27:0] window_e64;

    tmu_array_energy_final u_energy_final (
        .clk         (clk),
        .load        (energy_load),
        .select_half (energy_select_half),
        .full_s1     (energy_s1_3),
        .full_s2     (energy_s2_3),
        .half_s1     (half_energy_s1),
        .half_s2     (half_energy_s2),
        .s1          (window_s1),
        .e64         (window_e64)
    );

    // pair bus
    // Half pair i finishes at bank (i + 3) mod 4.
    wire [175:0] half_sums;

    assign half_sums = {lane_sum2[175:132], lane_sum1[175:132], lane_sum0[175:132], lane_sum3[175:132]};

    tmu_result_serializer #(
        .FULL (FULL)
    ) u_serializer (
        .clk            (clk),
        .rst_n          (rst_n),
        .full_last_step (full_last_step),
        .half_last_step (half_last_step),
        .full_desc      (full_desc3),
        .half_desc      (half_desc),
        .full_done      (full_done),
        .half_done      (half_done),
        .full_sums      (lane_sum3[22*FULL-1:0]),
        .half_sums      (half_sums),
        .s1             (window_s1),
        .e64            (window_e64),
        .pair_valid     (pair_valid),
        .pair_first     (pair_first),
        .pair_last      (pair_last),
        .pair_scale     (pair_scale),
        .pair_index     (pair_index),
        .pair_q         (pair_q),
        .win_desc       (win_desc),
        .win_s1         (win_s1),
        .win_e64        (win_e64)
    );

    // read word register
    // The bank choice is registered beside the banks, so that one word and not
    // four crosses the south bank row to the access users.
    reg [31:0] read_word_q;

    always @(posedge clk) begin
        if (read_load) begin
            read_word_q <= (acc_rbank == 2'd0) ? word_h0
                         : (acc_rbank == 2'd1) ? word_h1
                         : (acc_rbank == 2'd2) ? word_h2
                         : word_h3;
        end
    end

    assign acc_rdata = read_word_q;

endmodule
