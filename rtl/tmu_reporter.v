module tmu_reporter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // window record from the normalizer
    input  wire        record_valid,
    input  wire [63:0] record_data,

    // end of frame from pixel control
    input  wire        close_request,
    input  wire [7:0]  close_first,
    input  wire [7:0]  close_number,
    input  wire        close_merged,
    input  wire        close_flushed,

    // defect stream
    output reg  [63:0] m_axis_def_tdata,
    output reg         m_axis_def_tvalid,
    output reg         m_axis_def_tlast,
    input  wire        m_axis_def_tready,

    output wire        record_written,
    output wire        record_dropped,
    output reg         ev_overflow,
    output reg         ev_eof
);

    // The FIFO holds 16 entries: the output register and 15 queue entries
    // behind it. A record enters the output register directly when the
    // queue is empty.
    localparam DEPTH = 15;

    wire [64:0] queue_word [0:DEPTH-1];
    reg  [3:0]  head_q;
    reg  [3:0]  tail_q;
    reg  [3:0]  count_q;

    wire [4:0]  occupancy = {1'b0, count_q} + {4'd0, m_axis_def_tvalid};
    wire        output_free = ~m_axis_def_tvalid | m_axis_def_tready;
    wire [3:0]  head_next = (head_q == DEPTH - 1) ? 4'd0 : head_q + 4'd1;
    wire [3:0]  tail_next = (tail_q == DEPTH - 1) ? 4'd0 : tail_q + 4'd1;
    wire [3:0]  newest = (tail_q == 4'd0) ? DEPTH - 1 : tail_q - 4'd1;

    // frame counts for the end-of-frame record, saturating
    reg  [15:0] frame_written_q;
    reg  [15:0] frame_dropped_q;
    reg         close_pending_q;
    reg  [7:0]  close_first_q;
    reg  [7:0]  close_number_q;
    reg         close_merged_q;
    reg         close_flushed_q;

    // a window record needs two free entries, so that one always stays for
    // the end-of-frame record
    wire        record_space = (occupancy <= 5'd14);
    wire        record_write = record_valid & record_space;
    wire        close_now = (close_request | close_pending_q) & ~record_valid;
    wire [7:0]  close_first_now = close_request ? close_first : close_first_q;
    wire [7:0]  close_number_now = close_request ? close_number : close_number_q;
    wire        close_merged_now = close_request ? close_merged : close_merged_q;
    wire        close_flushed_now = close_request ? close_flushed : close_flushed_q;
    wire        close_merge = close_now & (occupancy == 5'd16);
    wire        close_write = close_now & ~close_merge;

    wire [63:0] end_record = {close_first_now, frame_written_q, frame_dropped_q, 9'd0, close_number_now, 4'd0, close_flushed_now, close_merged_now, 1'b1};

    // merging into the newest entry, which is then an unsent end record
    wire [64:0] merge_old = queue_word[newest];
    wire [16:0] merge_written = {1'b0, merge_old[55:40]} + {1'b0, frame_written_q};
    wire [16:0] merge_dropped = {1'b0, merge_old[39:24]} + {1'b0, frame_dropped_q};
    wire [15:0] merge_written_saturated = merge_written[16] ? 16'hFFFF : merge_written[15:0];
    wire [15:0] merge_dropped_saturated = merge_dropped[16] ? 16'hFFFF : merge_dropped[15:0];
    wire [64:0] merge_record = {1'b1, merge_old[63:56], merge_written_saturated, merge_dropped_saturated, 9'd0, close_number_now, 4'd0, merge_old[2] | close_flushed_now, 1'b1, 1'b1};

    wire        write = record_write | close_write;
    wire [64:0] write_entry = record_write ? {1'b0, record_data} : {1'b1, end_record};
    wire        queue_empty = (count_q == 4'd0);
    wire        bypass = write & queue_empty & output_free;
    wire        enqueue = write & ~bypass;
    wire        dequeue = output_free & ~queue_empty;

    // output register
    // tvalid has its own flop, the data loads on a gated clock.
    wire        output_load = output_free & (dequeue | bypass);
    wire [64:0] output_entry = dequeue ? queue_word[head_q] : write_entry;
    wire        output_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_def_tvalid <= 1'b0;
        end else if (output_free) begin
            m_axis_def_tvalid <= dequeue | bypass;
        end
    end

    tmu_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_mode),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_def_tdata <= 64'd0;
            m_axis_def_tlast <= 1'b0;
        end else begin
            m_axis_def_tdata <= output_entry[63:0];
            m_axis_def_tlast <= output_entry[64];
        end
    end

    // queue entries, one clock gate each
    // A merge and an enqueue never meet in one clock, so every entry loads
    // from the same word.
    wire [64:0] entry_word = close_merge ? merge_record : write_entry;

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg  [64:0] word_q;
            wire        load = (enqueue & (tail_q == entry)) | (close_merge & (newest == entry));
            wire        entry_clock;

            tmu_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_mode),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                word_q <= entry_word;
            end

            assign queue_word[entry] = word_q;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= 4'd0;
            tail_q <= 4'd0;
            count_q <= 4'd0;
        end else begin
            if (enqueue) begin
                tail_q <= tail_next;
            end
            if (dequeue) begin
                head_q <= head_next;
            end
            if (enqueue & ~dequeue) begin
                count_q <= count_q + 4'd1;
            end else if (dequeue & ~enqueue) begin
                count_q <= count_q - 4'd1;
            end
        end
    end

    // frame counts and the pending close
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_written_q <= 16'd0;
            frame_dropped_q <= 16'd0;
            close_pending_q <= 1'b0;
            close_first_q <= 8'd0;
            close_number_q <= 8'd0;
            close_merged_q <= 1'b0;
            close_flushed_q <= 1'b0;
            ev_overflow <= 1'b0;
            ev_eof <= 1'b0;
        end else begin
            ev_overflow <= record_valid & ~record_space;
            ev_eof <= close_now;
            if (close_now) begin
                frame_written_q <= 16'd0;
                frame_dropped_q <= 16'd0;
                close_pending_q <= 1'b0;
            end else begin
                if (record_write & (frame_written_q != 16'hFFFF)) begin
                    frame_written_q <= frame_written_q + 16'd1;
                end
                if (record_valid & ~record_space & (frame_dropped_q != 16'hFFFF)) begin
                    frame_dropped_q <= frame_dropped_q + 16'd1;
                end
                if (close_request) begin
                    close_pending_q <= 1'b1;
                    close_first_q <= close_first;
                    close_number_q <= close_number;
                    close_merged_q <= close_merged;
                    close_flushed_q <= close_flushed;
                end
            end
        end
    end

    assign record_written = record_write;
    assign record_dropped = record_valid & ~record_space;

endmodule
