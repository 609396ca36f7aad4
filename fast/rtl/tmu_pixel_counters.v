module tmu_pixel_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        clear,
    input  wire        inspect,
    input  wire        pair,
    input  wire        band_pixel,
    input  wire        window,
    input  wire        record,
    input  wire        low_contrast,
    input  wire        drop,
    input  wire        frame,
    input  wire        line_error,

    output wire [31:0] count_pairs,
    output wire [31:0] count_band_pixels,
    output wire [31:0] count_windows,
    output wire [31:0] count_records,
    output wire [31:0] count_low_contrast,
    output wire [31:0] count_drops,
    output wire [31:0] count_frames,
    output reg         overflow_sticky,
    output reg         line_error_sticky
);

    // band pixels and frames count in every mode, the rest in inspect only
    wire [6:0] increment = {frame,
                            drop & inspect,
                            low_contrast & inspect,
                            record & inspect,
                            window & inspect,
                            band_pixel,
                            pair & inspect};

    wire [31:0] value [0:6];

    genvar counter;

    generate
        for (counter = 0; counter < 7; counter = counter + 1) begin : g_counter
            reg  [15:0] low_q;
            reg  [15:0] high_q;
            reg         low_full_q;
            wire        counter_clock;

            tmu_clock_gate u_gate (
                .clk         (clk),
                .enable      (clear | increment[counter]),
                .test_enable (test_mode),
                .gated_clk   (counter_clock)
            );

            // The carry into the high half is a flag kept one count ahead,
            // so the high half never waits on the low half's carry chain.
            always @(posedge counter_clock or negedge rst_n) begin
                if (!rst_n) begin
                    low_q <= 16'd0;
                    high_q <= 16'd0;
                    low_full_q <= 1'b0;
                end else if (clear) begin
                    low_q <= 16'd0;
                    high_q <= 16'd0;
                    low_full_q <= 1'b0;
                end else begin
                    low_q <= low_q + 16'd1;
                    low_full_q <= (low_q == 16'hFFFE);
                    if (low_full_q) begin
                        high_q <= high_q + 16'd1;
                    end
                end
            end

            assign value[counter] = {high_q, low_q};
        end
    endgenerate

    assign count_pairs = value[0];
    assign count_band_pixels = value[1];
    assign count_windows = value[2];
    assign count_records = value[3];
    assign count_low_contrast = value[4];
    assign count_drops = value[5];
    assign count_frames = value[6];

    // sticky status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_sticky <= 1'b0;
            line_error_sticky <= 1'b0;
        end else if (clear) begin
            overflow_sticky <= 1'b0;
            line_error_sticky <= 1'b0;
        end else begin
            if (drop) begin
                overflow_sticky <= 1'b1;
            end
            if (line_error) begin
                line_error_sticky <= 1'b1;
            end
        end
    end

endmodule
