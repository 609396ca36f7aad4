module tmu_registers (
    input  wire         clk,
    input  wire         rst_n,

    // decode of the bus transfer
    input  wire [13:0]  bus_addr,
    input  wire         bus_write,
    output wire         dec_error,
    output wire         dec_pixel,
    output wire         dec_setting,
    output wire         dec_command,
    output reg  [31:0]  local_rdata,

    // shadow write port (bus writes and the read-back)
    input  wire         wr_enable,
    input  wire         wr_from_bus,
    input  wire [13:0]  wr_addr,
    input  wire [31:0]  wr_data,
    input  wire         cmd_clear,

    // status and events from the pixel domain
    input  wire [9:0]   pixel_status,
    input  wire [2:0]   pixel_events,
    input  wire         pixel_reset,
    input  wire         pending,

    output wire [422:0] settings,
    output wire         irq
);

    localparam [31:0] ID_VALUE = 32'h544D0100;

    // address decode of the bus transfer
    wire bus_id        = (bus_addr == 14'h0000);
    wire bus_ctrl      = (bus_addr == 14'h0001);
    wire bus_threshold = (bus_addr == 14'h0002);
    wire bus_contrast  = (bus_addr == 14'h0003);
    wire bus_command   = (bus_addr == 14'h0004);
    wire bus_status    = (bus_addr == 14'h0005);
    wire bus_irq_stat  = (bus_addr == 14'h0006);
    wire bus_irq_en    = (bus_addr == 14'h0007);
    wire bus_arm       = (bus_addr == 14'h0008);
    wire bus_done      = (bus_addr == 14'h0009);
    wire bus_flagged   = (bus_addr == 14'h000A);
    wire bus_pos       = (bus_addr[13:4] == 10'h001) & (bus_addr[3:1] != 3'b111);
    wire bus_counter   = (bus_addr[13:3] == 11'h004) & (bus_addr[2:0] != 3'b111);
    wire bus_template  = (bus_addr[13:11] == 3'b010);

    wire bus_setting   = bus_ctrl | bus_threshold | bus_contrast | bus_arm | bus_pos;
    wire bus_readonly  = bus_id | bus_status | bus_done | bus_flagged | bus_counter;
    wire bus_mapped    = bus_setting | bus_readonly | bus_command | bus_irq_stat | bus_irq_en | bus_template;

    assign dec_error   = ~bus_mapped | (bus_write & bus_readonly);
    assign dec_pixel   = bus_template | (~bus_write & (bus_done | bus_flagged | bus_counter));
    assign dec_setting = bus_write & bus_setting;
    assign dec_command = bus_write & bus_command;

    // shadow registers
    // These double as the holding register of the settings handshake and have
    // no reset, so that a fabric reset never moves them while the pixel side
    // takes them. The read-back loads them after a fabric reset.
    reg [1:0]   mode_q;
    reg [2:0]   recipe_q;
    reg         overlap_q;
    reg [7:0]   threshold_q;
    reg [27:0]  contrast_q;
    reg [13:0]  arm_q;
    reg [363:0] pos_q;
    reg         flush_q;
    reg         clear_q;
    reg         learn_q;

    wire wr_ctrl      = wr_enable & (wr_addr == 14'h0001);
    wire wr_threshold = wr_enable & (wr_addr == 14'h0002);
    wire wr_contrast  = wr_enable & (wr_addr == 14'h0003);
    wire wr_command   = wr_enable & wr_from_bus & (wr_addr == 14'h0004);
    wire wr_irq_stat  = wr_enable & wr_from_bus & (wr_addr == 14'h0006);
    wire wr_irq_en    = wr_enable & wr_from_bus & (wr_addr == 14'h0007);
    wire wr_arm       = wr_enable & (wr_addr == 14'h0008);
    wire wr_pos_any   = wr_enable & (wr_addr[13:4] == 10'h001);

    always @(posedge clk) begin
        if (wr_ctrl) begin
            mode_q <= wr_data[1:0];
            recipe_q <= wr_data[6:4];
            overlap_q <= wr_data[8];
        end
        if (wr_threshold) begin
            threshold_q <= wr_data[7:0];
        end
        if (wr_contrast) begin
            contrast_q <= wr_data[27:0];
        end
        if (wr_arm) begin
            arm_q <= wr_data[13:0];
        end
    end

    genvar s;
    generate
        for (s = 0; s < 14; s = s + 1) begin : g_pos
            always @(posedge clk) begin
                if (wr_pos_any & (wr_addr[3:0] == s)) begin
                    pos_q[26*s+25:26*s] <= wr_data[25:0];
                end
            end
        end
    endgenerate

    // one-shot commands travel with the next transfer
    always @(posedge clk) begin
        if (cmd_clear) begin
            flush_q <= 1'b0;
            clear_q <= 1'b0;
            learn_q <= 1'b0;
        end else begin
            if (wr_command & wr_data[0]) begin
                flush_q <= 1'b1;
            end
            if (wr_command & wr_data[1]) begin
                clear_q <= 1'b1;
            end
            if (wr_arm & wr_from_bus) begin
                learn_q <= 1'b1;
            end
        end
    end

    assign settings = {learn_q, clear_q, flush_q, pos_q, arm_q, contrast_q, threshold_q, overlap_q, recipe_q, mode_q};

    // interrupt
    reg [2:0] irq_status_q;
    reg [2:0] irq_enable_q;
    reg       irq_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= 3'd0;
            irq_enable_q <= 3'd0;
            irq_q <= 1'b0;
        end else begin
            irq_status_q <= (irq_status_q & ~({3{wr_irq_stat}} & wr_data[2:0])) | pixel_events;
            if (wr_irq_en) begin
                irq_enable_q <= wr_data[2:0];
            end
            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    assign irq = irq_q;

    // local reads
    wire [9:0]  status_live = pixel_reset ? 10'd0 : pixel_status;
    wire [31:0] status_word = {20'd0, status_live[9:2], pending, pixel_reset, status_live[1:0]};

    reg [25:0] pos_read;
    integer i;

    always @(*) begin
        pos_read = 26'd0;
        for (i = 0; i < 14; i = i + 1) begin
            if (bus_addr[3:0] == i[3:0]) begin
                pos_read = pos_q[26*i +: 26];
            end
        end
    end

    always @(*) begin
        local_rdata = 32'd0;
        if (bus_id) begin
            local_rdata = ID_VALUE;
        end
        if (bus_ctrl) begin
            local_rdata = {23'd0, overlap_q, 1'b0, recipe_q, 2'd0, mode_q};
        end
        if (bus_threshold) begin
            local_rdata = {24'd0, threshold_q};
        end
        if (bus_contrast) begin
            local_rdata = {4'd0, contrast_q};
        end
        if (bus_status) begin
            local_rdata = status_word;
        end
        if (bus_irq_stat) begin
            local_rdata = {29'd0, irq_status_q};
        end
        if (bus_irq_en) begin
            local_rdata = {29'd0, irq_enable_q};
        end
        if (bus_arm) begin
            local_rdata = {18'd0, arm_q};
        end
        if (bus_pos) begin
            local_rdata = {6'd0, pos_read};
        end
    end

endmodule
