module tmu_binning (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         overlap,
    input  wire         beat_valid,
    input  wire         beat_sof,
    input  wire         beat_first,
    input  wire [7:0]   beat_data,
    input  wire [10:0]  beat_column,
    input  wire         data_column_high,
    input  wire [15:0]  beat_row,
    input  wire [15:0]  row_in,
    input  wire         line_done,
    input  wire [8:0]   words_written,
    input  wire [2:0]   row_slot,
    output wire         engine_request,
    output wire [1:0]   engine_macro,
    output wire [8:0]   engine_address,
    input  wire         engine_grant,
    input  wire [127:0] read_data,
    output wire         half_write_enable,
    output wire         half_write_macro,
    output wire [8:0]   half_write_address,
    output wire [31:0]  half_write_data,
    output reg          bin_valid,
    output reg  [8:0]   bin_column,
    output reg  [7:0]   bin_data,
    output reg  [9:0]   bin_done,
    output reg  [63:0]  hold
);

    // band position of the beat
    wire [11:0] band = {1'b0, beat_column} - (overlap ? 12'd4 : 12'd0);
    wire        in_band = ~band[11] & ~band[10];
    wire        bin_block = beat_valid & in_band & (beat_row != 16'd0) & (band[5] == ~beat_row[0]);
    wire        pop = bin_block & (band[1:0] == 2'd3);

    // previous row word at the head of the buffer, as its two pair sums
    // Each word is held as the sums of its byte pairs, rounding included,
    // made as it lands, so the binned pixel adds only two terms on the beat.
    reg  [19:0] buffer0;
    reg  [19:0] buffer1;
    reg  [1:0]  buffer_count;
    reg  [7:0]  previous;
    // The pair select skips the SOF beat's column, so beat_sof stays off the
    // sum. Bit 1 of the band column equals that of the beat column, and the
    // sum is used only with bin_valid, which is low on the SOF beat.
    wire [9:0]  upper_pair = data_column_high ? buffer0[19:10] : buffer0[9:0];
    (* keep *) wire [8:0] lower_pair;
    assign lower_pair = {1'b0, previous} + {1'b0, beat_data};
    wire [9:0]  sum = upper_pair + {1'b0, lower_pair};
    wire [15:0] row_less = beat_row - 16'd1;

    always @(posedge clk) begin
        if (beat_valid) begin
            previous <= beat_data;
        end
    end

    // binned pixel
    reg [2:0]  bin_slot;
    reg        bin_parity;
    reg [23:0] bin_bytes;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_done <= 10'd0;
        end else begin
            bin_valid <= bin_block & band[0];
            if (beat_first) begin
                bin_done <= 10'd0;
            end else if (bin_valid) begin
                bin_done <= {1'b0, bin_column} + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        bin_column <= band[9:1];
        bin_data <= sum[9:2];
        bin_slot <= row_less[3:1];
        bin_parity <= row_less[1];
        if (bin_valid & (bin_column[1:0] == 2'd0)) begin
            bin_bytes[7:0] <= bin_data;
        end
        if (bin_valid & (bin_column[1:0] == 2'd1)) begin
            bin_bytes[15:8] <= bin_data;
        end
        if (bin_valid & (bin_column[1:0] == 2'd2)) begin
            bin_bytes[23:16] <= bin_data;
        end
    end

    // newest binned row of the half window, one byte a column
    // Each byte has its own enable rather than a part-select with a variable
    // base, which one simulation path of the sign-off flow widens wrongly.
    wire hold_write = bin_valid & (bin_column[3] == bin_parity);

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_hold
            always @(posedge clk) begin
                if (hold_write & (bin_column[2:0] == byte_index)) begin
                    hold[8 * byte_index +: 8] <= bin_data;
                end
            end
        end
    endgenerate

    // half buffer write
    assign half_write_enable = bin_valid & (bin_column[1:0] == 2'd3);
    assign half_write_macro = bin_column[2];
    assign half_write_address = {bin_slot, bin_column[8:3]};
    assign half_write_data = {bin_data, bin_bytes};

    // previous row prefetch
    // The engine runs one row ahead: once its own row is fully requested it
    // starts on the next, so the first block of a row never waits. A read is
    // chosen one clock before it is requested, to keep the word compare off
    // the port arbitration path.
    reg        engine_next;
    reg [6:0]  engine_position;
    reg        engine_stop;
    reg        engine_pending;
    reg [1:0]  pending_macro;
    reg [8:0]  pending_address;
    reg [2:0]  flight;
    reg [1:0]  flight_macro0;
    reg [1:0]  flight_macro1;
    reg [1:0]  flight_macro2;

    wire       target_parity = ~(row_in[0] ^ engine_next);
    wire [8:0] engine_word = {1'b0, engine_position[6:3], target_parity, engine_position[2:0]} + {8'd0, overlap};
    wire [2:0] slot_previous = (row_slot == 3'd0) ? 3'd6 : row_slot - 3'd1;
    wire [2:0] engine_slot = engine_next ? row_slot : slot_previous;
    wire       engine_ready = ~engine_next | line_done | (words_written > engine_word);
    wire       target_valid = engine_next | (row_in != 16'd0);
    wire       engine_reset = beat_sof | (beat_first & ~engine_next);
    wire [2:0] held = {1'b0, buffer_count} + {2'd0, flight[0]} + {2'd0, flight[1]} + {2'd0, flight[2]};
    wire       room = (held < 3'd2) | ((held == 3'd2) & pop);
    wire       engine_want = target_valid & ~engine_stop & engine_ready & room & ~engine_pending;
    wire       land = flight[2];
    wire [31:0] land_word = read_data[{flight_macro2, 5'd0} +: 32];
    wire [9:0]  land_low = {2'd0, land_word[7:0]} + {2'd0, land_word[15:8]} + 10'd2;
    wire [9:0]  land_high = {2'd0, land_word[23:16]} + {2'd0, land_word[31:24]} + 10'd2;
    wire [19:0] land_pairs = {land_high, land_low};

    assign engine_request = engine_pending;
    assign engine_macro = pending_macro;
    assign engine_address = pending_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_next <= 1'b0;
            engine_position <= 7'd0;
            engine_stop <= 1'b0;
            engine_pending <= 1'b0;
            flight <= 3'd0;
            buffer_count <= 2'd0;
        end else if (engine_reset) begin
            engine_next <= beat_sof;
            engine_position <= 7'd0;
            engine_stop <= 1'b0;
            engine_pending <= 1'b0;
            flight <= 3'd0;
            buffer_count <= 2'd0;
        end else begin
            flight <= {flight[1:0], engine_grant};
            if (engine_want) begin
                engine_pending <= 1'b1;
            end else if (engine_grant) begin
                engine_pending <= 1'b0;
            end
            if (beat_first) begin
                engine_next <= 1'b0;
            end else if (~target_valid) begin
                engine_next <= 1'b1;
            end else if (engine_want & (engine_position == 7'd127)) begin
                engine_next <= 1'b1;
            end
            if (engine_want & (engine_position == 7'd127) & engine_next) begin
                engine_stop <= 1'b1;
            end
            if (engine_want & ~((engine_position == 7'd127) & engine_next)) begin
                engine_position <= engine_position + 7'd1;
            end
            if (pop & ~land & (buffer_count != 2'd0)) begin
                buffer_count <= buffer_count - 2'd1;
            end else if (land & ~pop) begin
                buffer_count <= buffer_count + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (engine_want) begin
            pending_macro <= engine_word[1:0];
            pending_address <= {engine_slot, 6'd0} + {6'd0, engine_slot} + {2'd0, engine_word[8:2]};
        end
    end

    always @(posedge clk) begin
        flight_macro0 <= pending_macro;
        flight_macro1 <= flight_macro0;
        flight_macro2 <= flight_macro1;
        if (pop & land & (buffer_count == 2'd1)) begin
            buffer0 <= land_pairs;
        end else if (pop) begin
            buffer0 <= buffer1;
            if (land) begin
                buffer1 <= land_pairs;
            end
        end else if (land & (buffer_count == 2'd0)) begin
            buffer0 <= land_pairs;
        end else if (land) begin
            buffer1 <= land_pairs;
        end
    end

endmodule
