  // pixel driver: one line of pixels.hex per clock, {tvalid, tuser, tlast, tdata}
  localparam int MAX_FRAMES = 64;
  localparam int MAX_ROWS = 128;
  localparam int MAX_SEEN = 256;

  logic [11:0] pixel_mem [0:MAX_LINES-1];
  int line_cycle [0:MAX_LINES-1];
  int pixel_lines = 0;
  bit pixels_started = 1'b0;
  bit pixels_done = 1'b0;
  int pixels_sent = 0;
  int releases_given = 0;
  int releases_used = 0;
  int bus_line = -1;
  int file_sofs_sampled = 0;

  // frames as they stand in the file
  int file_frames = 0;
  int file_frame_line [0:MAX_FRAMES-1];
  int file_frame_rows [0:MAX_FRAMES-1];
  int file_row_line [0:MAX_FRAMES-1][0:MAX_ROWS-1];

  // frames as the design numbers them, for the latency
  int seen_frames = 0;
  int seen_number [0:MAX_SEEN-1];
  int seen_epoch [0:MAX_SEEN-1];
  int seen_overlap [0:MAX_SEEN-1];
  int seen_rows [0:MAX_SEEN-1];
  int seen_file_frame [0:MAX_SEEN-1];
  int seen_row_line [0:MAX_SEEN-1][0:MAX_ROWS-1];
  int epoch = 0;
  int epoch_frames = 0;
  int next_frame_number = 0;
  int parse_entry = -1;
  int parse_row = 0;
  int parse_column = 0;

  function automatic bit load_pixels(string path);
    int handle;
    int frame;
    int row;
    bit in_frame;
    bit line_start;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    for (int i = 0; i < MAX_LINES; i++) begin
      pixel_mem[i] = 12'hfff;
      line_cycle[i] = -1;
    end
    $readmemh(path, pixel_mem);
    while (pixel_lines < MAX_LINES && pixel_mem[pixel_lines] != 12'hfff)
      pixel_lines++;
    if (pixel_lines == 0)
      fail($sformatf("%s holds no pixel lines", path));

    // file frames and row starts
    frame = -1;
    row = 0;
    line_start = 1'b1;
    for (int i = 0; i < pixel_lines; i++) begin
      if (pixel_mem[i][10]) begin
        if (pixel_mem[i][9] && file_frames < MAX_FRAMES) begin
          frame = file_frames;
          file_frames++;
          file_frame_line[frame] = i;
          file_frame_rows[frame] = 0;
          row = 0;
          line_start = 1'b1;
        end
        if (frame >= 0 && line_start && row < MAX_ROWS) begin
          file_row_line[frame][row] = i;
          file_frame_rows[frame] = row + 1;
        end
        line_start = pixel_mem[i][8];
        if (pixel_mem[i][8])
          row++;
      end
    end
    return 1'b1;
  endfunction

  // the design's view of one beat, for the latency and the reset checks
  function automatic void see_beat(int line);
    logic [11:0] beat;
    int entry;
    beat = pixel_mem[line];
    if (!beat[10])
      return;
    if (beat[9]) begin
      if (pix_rst_n) begin
        entry = seen_frames % MAX_SEEN;
        seen_frames++;
        seen_number[entry] = next_frame_number;
        seen_epoch[entry] = epoch;
        seen_overlap[entry] = -1;
        seen_rows[entry] = 0;
        seen_file_frame[entry] = file_sofs_sampled;
        next_frame_number = (next_frame_number + 1) % 256;
        epoch_frames++;
        parse_entry = entry;
        parse_row = 0;
        parse_column = 0;
        sof_after_reset(file_sofs_sampled);
      end
      file_sofs_sampled++;
    end
    if (!pix_rst_n || parse_entry < 0)
      return;
    if (parse_column == 0 && parse_row < MAX_ROWS) begin
      seen_row_line[parse_entry][parse_row] = line;
      seen_rows[parse_entry] = parse_row + 1;
    end
    if (beat[8]) begin
      if (parse_row == 0)
        seen_overlap[parse_entry] = (parse_column + 1 - 1024) / 2;
      parse_row++;
      parse_column = 0;
    end else begin
      parse_column++;
    end
  endfunction

  function automatic void pixel_edge();
    if (bus_line >= 0) begin
      line_cycle[bus_line] = int'(pix_cycle);
      see_beat(bus_line);
    end
    if (pixels_started && pixels_sent < pixel_lines && pixel_mem[pixels_sent][11]
        && releases_used >= releases_given) begin
      // a held line waits for release_pixels
      s_axis_pix_tvalid <= 1'b0;
      s_axis_pix_tuser <= 1'b0;
      s_axis_pix_tlast <= 1'b0;
      s_axis_pix_tdata <= 8'h00;
      bus_line = -1;
    end else if (pixels_started && pixels_sent < pixel_lines) begin
      if (pixel_mem[pixels_sent][11])
        releases_used++;
      s_axis_pix_tvalid <= pixel_mem[pixels_sent][10];
      s_axis_pix_tuser <= pixel_mem[pixels_sent][9];
      s_axis_pix_tlast <= pixel_mem[pixels_sent][8];
      s_axis_pix_tdata <= pixel_mem[pixels_sent][7:0];
      bus_line = pixels_sent;
      pixels_sent++;
    end else begin
      s_axis_pix_tvalid <= 1'b0;
      s_axis_pix_tuser <= 1'b0;
      s_axis_pix_tlast <= 1'b0;
      s_axis_pix_tdata <= 8'h00;
      bus_line = -1;
      if (pixels_started)
        pixels_done = 1'b1;
    end
  endfunction

  // a pixel reset starts a new numbering of frames
  function automatic void pixel_reset_seen();
    epoch++;
    epoch_frames = 0;
    next_frame_number = 0;
    parse_entry = -1;
  endfunction

  // clock in which the last pixel of a window record's window was on s_axis_pix, or -1
  function automatic int last_pixel_cycle(logic [63:0] record);
    int row;
    int column;
    int frame;
    int entry;
    int overlap;
    int raw_row;
    int last_column;
    int count;
    int line;
    row = record[63:48];
    column = record[47:38];
    frame = record[14:7];
    entry = -1;
    for (int i = seen_frames - 1; i >= 0 && i >= seen_frames - MAX_SEEN; i--) begin
      if (seen_epoch[i % MAX_SEEN] == epoch && seen_number[i % MAX_SEEN] == frame) begin
        entry = i % MAX_SEEN;
        break;
      end
    end
    if (entry < 0)
      return -1;
    overlap = seen_overlap[entry] < 0 ? 0 : seen_overlap[entry];
    if (!record[37]) begin
      raw_row = row;
      last_column = column + 3;
      if (last_column > 1023 + overlap)
        last_column = 1023 + overlap;
      last_column = last_column + overlap;
    end else begin
      raw_row = 2 * row + ((column >> 5) & 1) + 1;
      last_column = column + 7 + overlap;
    end
    if (raw_row >= seen_rows[entry])
      return -1;
    line = seen_row_line[entry][raw_row];
    count = 0;
    while (line < pixel_lines) begin
      if (pixel_mem[line][10]) begin
        if (count == last_column)
          return line_cycle[line];
        count++;
      end
      line++;
    end
    return -1;
  endfunction
