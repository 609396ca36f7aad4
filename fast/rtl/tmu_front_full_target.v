module tmu_front_full_target #(
    parameter BANK = 0
) (
    input  wire [3:0]  step,
    input  wire        depth,
    input  wire        current_valid,
    input  wire        current_live,
    input  wire        current_done,
    input  wire [15:0] current_row,
    input  wire [5:0]  current_index,
    input  wire [2:0]  current_slot,
    input  wire        current_overlap,
    input  wire        previous_known,
    input  wire        previous_valid,
    input  wire        previous_live,
    input  wire        previous_done,
    input  wire [15:0] previous_row,
    input  wire [5:0]  previous_index,
    input  wire [2:0]  previous_slot,
    input  wire        previous_overlap,
    input  wire [2:0]  row_in,
    input  wire        line_done,
    input  wire [8:0]  words_written,
    output wire        known,
    output wire        needs_read,
    output wire        ready,
    output wire [1:0]  rotate,
    output wire [8:0]  base,
    output wire [8:0]  base_next,
    output wire [7:0]  position,
    output wire        overlap
);

    // the window that enters this bank at step 0 is still one bank back
    wire use_previous = (step == 4'd0) | (depth & step[3]);
    wire high = depth ^ step[3];

    wire        valid = use_previous ? previous_valid : current_valid;
    wire        live = use_previous ? previous_live : current_live;
    wire        done = use_previous ? previous_done : current_done;
    wire [15:0] row = use_previous ? previous_row : current_row;
    wire [5:0]  index = use_previous ? previous_index : current_index;
    wire [2:0]  window_slot = use_previous ? previous_slot : current_slot;

    assign overlap = use_previous ? previous_overlap : current_overlap;

    assign known = ~use_previous | previous_known;
    assign needs_read = valid & live;

    // row slot of window row 2 * BANK + high
    wire [3:0] slot_sum = {1'b0, window_slot} + (2 * BANK) + {3'd0, high};

    wire [2:0] slot = (slot_sum >= 4'd7) ? slot_sum[2:0] - 3'd7 : slot_sum[2:0];

    // first word of the row: band column 4 * position - 2 plus the overlap
    // Without the overlap the first word is position - 1, which borrows from
    // the word index only when row bits 1..0 are zero. The overlap then only
    // picks among sums made without it.
    wire       borrow = ~overlap & (row[1:0] == 2'd0);
    wire [8:0] base_plain = {slot, 6'd0} + {6'd0, slot} + {3'd0, index};
    wire [8:0] base_less = base_plain - 9'd1;
    wire [8:0] base_more = base_plain + 9'd1;

    assign position = {index, row[1:0]};
    assign rotate = row[1:0] - {1'b0, ~overlap};
    assign base = borrow ? base_less : base_plain;
    assign base_next = borrow ? base_plain : base_more;

    // the two newest rows may still be arriving
    wire [2:0] distance = row[2:0] - row_in - {2'd0, ~high};
    wire       older = distance[2];
    wire       same = distance == 3'd0;
    wire       written = same & (words_written > ({1'b0, position} + {8'd0, overlap} + 9'd1));

    assign ready = (BANK != 3) | ~needs_read | done | older | (same & line_done) | written;

endmodule
