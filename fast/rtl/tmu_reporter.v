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

    // The FIFO holds 16 entries: the output register, the skid register and
    // 14 queue entries. Only the output and skid registers see tready, so the
    // queue and its count never wait on the port within a clock.
    localparam DEPTH = 14;

    reg  [3:0]       count_q;
    reg  [DEPTH-1:0] tail_q;
    reg  [DEPTH-1:0] head_q;
    reg  [DEPTH-1:0] write_enable_q;
    reg  [64:0]      record_q;
    reg              skid_valid_q;
    reg  [64:0]      skid_word_q;

    wire [64:0]      queue_word [0:DEPTH-1];

    wire [4:0] occupancy = {1'b0, count_q} + {4'd0, m_axis_def_tvalid} + {4'd0, skid_valid_q};
    wire [DEPTH-1:0] tail_next = {tail_q[DEPTH-2:0], tail_q[DEPTH-1]};
    wire [DEPTH-1:0] newest = {tail_q[0], tail_q[DEPTH-1:1]};
    wire [DEPTH-1:0] head_next = {head_q[DEPTH-2:0], head_q[DEPTH-1]};

    // frame counts for the end-of-frame record, saturating
    reg  [15:0] frame_written_q;
    reg  [15:0] frame_dropped_q;
    reg         close_pending_q;
    reg  [7:0]  close_first_q;
    reg  [7:0]  close_number_q;
    reg         close_merged_q;
    reg         close_flushed_q;

    // the last end-of-frame record written, which is the newest entry
    // whenever all 16 entries are taken
    reg  [7:0]  eof_first_q;
    reg  [15:0] eof_written_q;
    reg  [15:0] eof_dropped_q;
    reg         eof_flushed_q;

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
    wire        append = record_write | close_write;

    wire [63:0] end_record = {close_first_now, frame_written_q, frame_dropped_q, 9'd0, close_number_now, 4'd0, close_flushed_now, close_merged_now, 1'b1};

    // merging into the newest entry, which is then an unsent end record
    wire [16:0] merge_written = {1'b0, eof_written_q} + {1'b0, frame_written_q};
    wire [16:0] merge_dropped = {1'b0, eof_dropped_q} + {1'b0, frame_dropped_q};
    wire [15:0] merge_written_saturated = merge_written[16] ? 16'hFFFF : merge_written[15:0];
    wire [15:0] merge_dropped_saturated = merge_dropped[16] ? 16'hFFFF : merge_dropped[15:0];
    wire        merge_flushed = eof_flushed_q | close_flushed_now;
    wire [64:0] merge_record = {1'b1, eof_first_q, merge_written_saturated, merge_dropped_saturated, 9'd0, close_number_now, 4'd0, merge_flushed, 1'b1, 1'b1};

    wire [64:0] write_entry = record_write ? {1'b0, record_data} : (close_merge ? merge_record : {1'b1, end_record});

    // registered record and one-hot write enables
    // An entry is reserved in the clock the record is judged and loaded from
    // the record register in the next one.
    wire record_clock;

    tmu_clock_gate u_gate_record (
        .clk         (clk),
        .enable      (append | close_merge),
        .test_enable (test_mode),
        .gated_clk   (record_clock)
    );

    always @(posedge record_clock) begin
        record_q <= write_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_q <= {DEPTH{1'b0}};
            tail_q <= {{DEPTH-1{1'b0}}, 1'b1};
        end else begin
            write_enable_q <= ({DEPTH{append}} & tail_q) | ({DEPTH{close_merge}} & newest);
            if (append) begin
                tail_q <= tail_next;
            end
        end
    end

    // queue entries, one clock gate each
    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            reg  [64:0] word_q;
            wire        entry_clock;

            tmu_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable_q[entry]),
                .test_enable (test_mode),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                word_q <= record_q;
            end

            assign queue_word[entry] = word_q;
        end
    endgenerate

    // head entry
    // The head entry may still be in the record register, in the clock in
    // which it is written.
    reg  [64:0] head_word;
    integer     position;

    always @* begin
        head_word = 65'd0;
        for (position = 0; position < DEPTH; position = position + 1) begin
            head_word = head_word | ({65{head_q[position]}} & queue_word[position]);
        end
    end

    wire        head_in_flight = |(head_q & write_enable_q);
    wire [64:0] upstream_word = head_in_flight ? record_q : head_word;
    wire        take = (count_q != 4'd0) & ~skid_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= {{DEPTH-1{1'b0}}, 1'b1};
            count_q <= 4'd0;
        end else begin
            if (take) begin
                head_q <= head_next;
            end
            if (append & ~take) begin
                count_q <= count_q + 4'd1;
            end else if (take & ~append) begin
                count_q <= count_q - 4'd1;
            end
        end
    end

    // head stage: output and skid registers
    // A word taken from the queue goes to the output register when it is
    // free, otherwise to the skid register, which empties first.
    wire output_free = ~m_axis_def_tvalid | m_axis_def_tready;
    wire output_load = output_free & (skid_valid_q | take);
    wire [64:0] output_entry = skid_valid_q ? skid_word_q : upstream_word;
    wire output_clock;
    wire skid_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_def_tvalid <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (output_free) begin
                m_axis_def_tvalid <= skid_valid_q | take;
            end
            if (skid_valid_q) begin
                skid_valid_q <= ~output_free;
            end else begin
                skid_valid_q <= take & ~output_free;
            end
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

    tmu_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_word_q <= upstream_word;
    end

    // frame counts, the pending close and the last end record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_written_q <= 16'd0;
            frame_dropped_q <= 16'd0;
            close_pending_q <= 1'b0;
            close_first_q <= 8'd0;
            close_number_q <= 8'd0;
            close_merged_q <= 1'b0;
            close_flushed_q <= 1'b0;
            eof_first_q <= 8'd0;
            eof_written_q <= 16'd0;
            eof_dropped_q <= 16'd0;
            eof_flushed_q <= 1'b0;
            ev_overflow <= 1'b0;
            ev_eof <= 1'b0;
        end else begin
            ev_overflow <= record_valid & ~record_space;
            ev_eof <= close_now;
            if (close_merge) begin
                eof_written_q <= merge_written_saturated;
                eof_dropped_q <= merge_dropped_saturated;
                eof_flushed_q <= merge_flushed;
            end else if (close_write) begin
                eof_first_q <= close_first_now;
                eof_written_q <= frame_written_q;
                eof_dropped_q <= frame_dropped_q;
                eof_flushed_q <= close_flushed_now;
            end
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
