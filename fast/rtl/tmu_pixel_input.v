module tmu_pixel_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  s_axis_pix_tdata,
    input  wire        s_axis_pix_tvalid,
    input  wire        s_axis_pix_tuser,
    input  wire        s_axis_pix_tlast,
    input  wire        taken_update,
    input  wire        taken_overlap,
    input  wire        close_frame,
    output wire        overlap,
    output wire        beat_valid,
    output wire        beat_sof,
    output wire        beat_first,
    output wire [7:0]  beat_data,
    output wire [10:0] beat_column,
    output wire        data_column_high,
    output wire [15:0] beat_row,
    output reg         write_enable,
    output reg  [1:0]  write_macro,
    output reg  [8:0]  write_address,
    output reg  [31:0] write_data,
    output reg  [15:0] row_in,
    output reg         line_done,
    output reg  [8:0]  words_written,
    output reg  [2:0]  row_slot,
    output reg         sof,
    output reg  [7:0]  frame,
    output reg         band_pixel,
    output reg         line_error
);

    // input register
    reg [7:0] data_q;
    reg       valid_q;
    reg       user_q;
    reg       last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            user_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            valid_q <= s_axis_pix_tvalid;
            user_q <= s_axis_pix_tuser;
            last_q <= s_axis_pix_tlast;
        end
    end

    always @(posedge clk) begin
        data_q <= s_axis_pix_tdata;
    end

    // frame settings beside the input register
    // These copy the pixel control's settings_valid_q and next_overlap_q from
    // the same inputs, so that the SOF beat and the frame's overlap need no
    // round trip to the south-east.
    (* keep *) reg accept_q;
    (* keep *) reg overlap_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_q <= 1'b0;
        end else if (taken_update) begin
            accept_q <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overlap_q <= 1'b1;
        end else if (beat_sof) begin
            overlap_q <= taken_overlap;
        end
    end

    assign overlap = beat_sof ? taken_overlap : overlap_q;

    // beat acceptance
    reg        frame_open;
    reg [10:0] next_column;
    reg [23:0] word_bytes;

    assign beat_sof = valid_q & user_q & accept_q;
    assign beat_valid = beat_sof | (valid_q & frame_open & ~close_frame);
    assign beat_first = beat_sof | (beat_valid & line_done);
    assign beat_column = beat_sof ? 11'd0 : next_column;
    assign beat_row = beat_sof ? 16'd0 : (line_done ? row_in + 16'd1 : row_in);
    assign beat_data = data_q;

    // column bit 1 for the binning sum, which is read only on band beats
    assign data_column_high = next_column[1];

    wire [10:0] line_length = overlap ? 11'd1032 : 11'd1024;
    wire [10:0] band_start = overlap ? 11'd4 : 11'd0;
    wire [10:0] band_end = overlap ? 11'd1028 : 11'd1024;
    wire        in_band = (beat_column >= band_start) & (beat_column < band_end);
    wire        short_line = last_q & (beat_column != line_length - 11'd1);
    wire        long_line = beat_column == line_length;

    // line buffer write, one clock after the word's last byte
    // The slot ignores close_frame, which only matters without a write.
    wire [2:0] slot_next = (row_slot == 3'd6) ? 3'd0 : row_slot + 3'd1;
    wire       slot_first = beat_sof | line_done;
    wire [2:0] write_slot = slot_first ? slot_next : row_slot;
    wire [8:0] beat_word = beat_column[10:2];
    wire       word_end = beat_valid & (beat_column[1:0] == 2'd3) & (beat_column < 11'd1032);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= word_end;
        end
    end

    always @(posedge clk) begin
        write_macro <= beat_word[1:0];
        write_address <= {write_slot, 6'd0} + {6'd0, write_slot} + {2'd0, beat_word[8:2]};
        write_data <= {beat_data, word_bytes};
    end

    always @(posedge clk) begin
        if (beat_valid & (beat_column[1:0] == 2'd0)) begin
            word_bytes[7:0] <= beat_data;
        end
        if (beat_valid & (beat_column[1:0] == 2'd1)) begin
            word_bytes[15:8] <= beat_data;
        end
        if (beat_valid & (beat_column[1:0] == 2'd2)) begin
            word_bytes[23:16] <= beat_data;
        end
    end

    // frame and row state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            next_column <= 11'd0;
            row_in <= 16'd0;
            line_done <= 1'b0;
            words_written <= 9'd0;
            row_slot <= 3'd0;
            sof <= 1'b0;
            frame <= 8'hff;
            band_pixel <= 1'b0;
            line_error <= 1'b0;
        end else begin
            sof <= beat_sof;
            band_pixel <= beat_valid & in_band;
            line_error <= beat_valid & (short_line | long_line);
            if (beat_sof) begin
                frame <= frame + 8'd1;
            end
            if (beat_sof) begin
                frame_open <= 1'b1;
            end else if (close_frame) begin
                frame_open <= 1'b0;
            end
            if (beat_valid) begin
                if (last_q) begin
                    next_column <= 11'd0;
                end else if (beat_column != 11'h7ff) begin
                    next_column <= beat_column + 11'd1;
                end
                line_done <= last_q;
                if (beat_first) begin
                    row_in <= beat_row;
                    row_slot <= slot_next;
                end
                if (word_end) begin
                    words_written <= beat_word + 9'd1;
                end else if (beat_first) begin
                    words_written <= 9'd0;
                end
            end
        end
    end

endmodule
