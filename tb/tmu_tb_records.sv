  // expected records, one group a completing row, groups in order
  logic [63:0] expected_data [0:MAX_LINES-1];
  bit expected_last [0:MAX_LINES-1];
  bit expected_done [0:MAX_LINES-1];
  bit expected_void [0:MAX_LINES-1];
  int expected_group [0:MAX_LINES-1];
  int expected_count = 0;
  int group_first [0:MAX_LINES-1];
  int group_end [0:MAX_LINES-1];
  int group_left [0:MAX_LINES-1];
  int group_count = 0;
  int group_now = 0;
  bit subset_mode = 1'b0;

  // frame numbering of the expected records against the file's frames
  int remap_base = 0;
  bit remap_pending = 1'b0;
  int idle_from_frame = -1;

  // output monitor state
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  bit record_open = 1'b0;
  longint record_first_cycle = 0;
  int idle_cycles = 0;
  bit quiet_until_sof = 1'b0;
  int records_received = 0;
  int window_records_received = 0;
  int eof_records_received = 0;
  int received_by_frame [0:255];
  int worst_latency = -1;
  logic [63:0] worst_record;
  real worst_time_ns = 0.0;
  int latency_unknown = 0;

  // tready pattern
  int tready_mode = 0;
  int tready_permille = 0;
  logic [31:0] tready_state = 32'h1;

  function automatic string describe(logic [63:0] data, logic last);
    if (!last)
      return $sformatf("window record %016h (row %0d, column %0d, %s, template %0d, score %0d, recipe %0d, frame %0d, flags %02h)",
                       data, data[63:48], data[47:38], data[37] ? "half" : "full", data[36:34], data[33:18],
                       data[17:15], data[14:7], data[6:0]);
    return $sformatf("end-of-frame record %016h (frames %0d..%0d, written %0d, dropped %0d, flags %02h)",
                     data, data[63:56], data[14:7], data[55:40], data[39:24], data[6:0]);
  endfunction

  function automatic bit load_records(string path);
    int handle;
    int fields;
    int group;
    int previous;
    int tlast;
    logic [63:0] data;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    previous = -1;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      fields = $sscanf(text, "%d %h %d", group, data, tlast);
      if (fields != 3) begin
        if (fields > 0)
          fail($sformatf("%s: cannot read the line '%s'", path, text));
        continue;
      end
      if (expected_count >= MAX_LINES) begin
        fail($sformatf("%s holds more than %0d records", path, MAX_LINES));
        break;
      end
      if (group < previous)
        fail($sformatf("%s: group %0d follows group %0d", path, group, previous));
      if (group != previous) begin
        group_first[group_count] = expected_count;
        group_end[group_count] = expected_count;
        group_left[group_count] = 0;
        group_count++;
        previous = group;
      end
      expected_data[expected_count] = data;
      expected_last[expected_count] = tlast[0];
      expected_done[expected_count] = 1'b0;
      expected_void[expected_count] = 1'b0;
      expected_group[expected_count] = group_count - 1;
      group_end[group_count - 1] = expected_count + 1;
      group_left[group_count - 1]++;
      expected_count++;
    end
    $fclose(handle);
    for (int f = 0; f < 256; f++)
      received_by_frame[f] = 0;
    return 1'b1;
  endfunction

  function automatic void skip_done_groups();
    while (group_now < group_count && group_left[group_now] == 0)
      group_now++;
  endfunction

  function automatic void mark_done(int index);
    if (!expected_done[index]) begin
      expected_done[index] = 1'b1;
      group_left[expected_group[index]]--;
    end
  endfunction

  function automatic int find_in_group(int group, logic [63:0] data, logic last);
    for (int i = group_first[group]; i < group_end[group]; i++)
      if (!expected_done[i] && expected_last[i] == last && expected_data[i] == data)
        return i;
    return -1;
  endfunction

  function automatic int first_left(int group);
    for (int i = group_first[group]; i < group_end[group]; i++)
      if (!expected_done[i])
        return i;
    return -1;
  endfunction

  // exact: every record of the current group, in any order, then the next group
  function automatic void take_exact(logic [63:0] data, logic last);
    int index;
    int waiting;
    skip_done_groups();
    if (group_now >= group_count) begin
      fail($sformatf("unexpected %s after the last expected record", describe(data, last)));
      return;
    end
    index = find_in_group(group_now, data, last);
    if (index >= 0) begin
      mark_done(index);
      skip_done_groups();
      return;
    end
    waiting = first_left(group_now);
    for (int g = group_now + 1; g < group_count; g++) begin
      index = find_in_group(g, data, last);
      if (index >= 0) begin
        fail($sformatf("%s of record group %0d arrived while group %0d still waits for %0d records, such as %s",
                       describe(data, last), g, group_now, group_left[group_now],
                       describe(expected_data[waiting], expected_last[waiting])));

        // the records still waiting are reported once, as missing, and the check goes on from group g
        for (int h = group_now; h < g; h++)
          for (int i = group_first[h]; i < group_end[h]; i++)
            if (!expected_done[i]) begin
              fail($sformatf("missing %s (group %0d)", describe(expected_data[i], expected_last[i]), h));
              mark_done(i);
            end
        mark_done(index);
        group_now = g;
        skip_done_groups();
        return;
      end
    end
    fail($sformatf("unexpected %s (group %0d waits for %0d records, such as %s)", describe(data, last), group_now,
                   group_left[group_now], describe(expected_data[waiting], expected_last[waiting])));
  endfunction

  // expected window records of one frame
  function automatic int expected_windows(int frame);
    int count;
    count = 0;
    for (int i = 0; i < expected_count; i++)
      if (!expected_last[i] && !expected_void[i] && expected_data[i][14:7] == frame[7:0])
        count++;
    return count;
  endfunction

  // subset: window records may be dropped, end-of-frame records carry the counts
  function automatic void take_subset(logic [63:0] data, logic last);
    int index;
    int first_eof;
    int last_eof;
    int frame;
    int sum;
    int written;
    int dropped;
    if (!last) begin
      for (int g = group_now; g < group_count; g++) begin
        index = find_in_group(g, data, 1'b0);
        if (index >= 0) begin
          mark_done(index);
          group_now = g;
          skip_done_groups();
          received_by_frame[data[14:7]]++;
          return;
        end
      end
      fail($sformatf("unexpected %s (not among the expected records still to come)", describe(data, last)));
      return;
    end

    // the end-of-frame records it covers, from the oldest one still open
    first_eof = -1;
    for (int i = 0; i < expected_count; i++)
      if (expected_last[i] && !expected_done[i]) begin
        first_eof = i;
        break;
      end
    if (first_eof < 0) begin
      fail($sformatf("unexpected %s: no end-of-frame record is expected", describe(data, last)));
      return;
    end
    if (data[63:56] != expected_data[first_eof][63:56]) begin
      fail($sformatf("%s should begin at frame %0d", describe(data, last), expected_data[first_eof][63:56]));
      return;
    end
    last_eof = -1;
    for (int i = first_eof; i < expected_count; i++)
      if (expected_last[i] && !expected_done[i] && expected_data[i][14:7] == data[14:7]) begin
        last_eof = i;
        break;
      end
    if (last_eof < 0) begin
      fail($sformatf("%s ends at a frame that has no expected end-of-frame record", describe(data, last)));
      return;
    end
    if (data[6:0] != {4'b0000, expected_data[last_eof][2], data[63:56] != data[14:7], 1'b1} || data[23:15] != 9'h0)
      fail($sformatf("%s has wrong flags or filler (expected closing %s)", describe(data, last),
                     describe(expected_data[last_eof], 1'b1)));
    sum = 0;
    written = 0;
    frame = data[63:56];
    for (int n = 0; n < 256; n++) begin
      sum += expected_windows(frame);
      written += received_by_frame[frame];
      received_by_frame[frame] = 0;
      for (int i = 0; i < expected_count; i++)
        if (!expected_done[i] && !expected_last[i] && !expected_void[i] && expected_data[i][14:7] == frame[7:0])
          mark_done(i);
      if (frame == data[14:7])
        break;
      frame = (frame + 1) % 256;
    end
    dropped = sum - written;
    if (data[55:40] != (written > 65535 ? 65535 : written))
      fail($sformatf("%s counts %0d written, but %0d window records came", describe(data, last), data[55:40], written));
    if (data[39:24] != (dropped > 65535 ? 65535 : dropped))
      fail($sformatf("%s counts %0d dropped, but %0d of %0d expected window records did not come", describe(data, last),
                     data[39:24], dropped, sum));
    for (int i = first_eof; i <= last_eof; i++)
      if (expected_last[i])
        mark_done(i);
    group_now = expected_group[last_eof];
    skip_done_groups();
  endfunction

  function automatic void receive(logic [63:0] data, logic last, longint first_cycle);
    int pixel_cycle;
    int latency;
    records_received++;
    if (!last) begin
      window_records_received++;
      pixel_cycle = last_pixel_cycle(data);
      if (pixel_cycle < 0) begin
        latency_unknown++;
        if (latency_unknown <= 5)
          note($sformatf("no last pixel found for %s", describe(data, last)));
      end else begin
        latency = int'(first_cycle) - pixel_cycle;
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_record = data;
          worst_time_ns = $realtime;
        end
      end
    end else begin
      eof_records_received++;
    end
    if (subset_mode)
      take_subset(data, last);
    else
      take_exact(data, last);
  endfunction

  function automatic void monitor_edge();
    if (!checks_armed)
      return;
    if (!pix_rst_n) begin
      if (m_axis_def_tvalid !== 1'b0)
        fail("m_axis_def_tvalid is not low while pix_rst_n is asserted");
      held_valid = 1'b0;
      record_open = 1'b0;
      idle_cycles = 0;
      return;
    end
    if ($isunknown({m_axis_def_tvalid, m_axis_def_tlast}))
      fail("m_axis_def_tvalid or m_axis_def_tlast is unknown");
    if (m_axis_def_tvalid === 1'b1 && $isunknown(m_axis_def_tdata))
      fail("m_axis_def_tdata is unknown while tvalid is high");
    if (held_valid) begin
      if (m_axis_def_tvalid !== 1'b1)
        fail($sformatf("m_axis_def_tvalid fell before tready with %s pending", describe(held_data, held_last)));
      else if (m_axis_def_tdata !== held_data || m_axis_def_tlast !== held_last)
        fail($sformatf("m_axis_def_tdata changed before tready: %s became %s", describe(held_data, held_last),
                       describe(m_axis_def_tdata, m_axis_def_tlast)));
    end
    if (m_axis_def_tvalid === 1'b1) begin
      idle_cycles = 0;
      if (quiet_until_sof)
        fail($sformatf("%s after a pixel reset, before the next start of frame",
                       describe(m_axis_def_tdata, m_axis_def_tlast)));
      if (!record_open) begin
        record_open = 1'b1;
        record_first_cycle = pix_cycle;
      end
      if (m_axis_def_tready) begin
        receive(m_axis_def_tdata, m_axis_def_tlast, record_first_cycle);
        record_open = 1'b0;
        held_valid = 1'b0;
      end else begin
        held_valid = 1'b1;
        held_data = m_axis_def_tdata;
        held_last = m_axis_def_tlast;
      end
    end else begin
      idle_cycles++;
      held_valid = 1'b0;
      record_open = 1'b0;
    end
  endfunction

  function automatic void tready_edge();
    logic [31:0] x;
    case (tready_mode)
      0: m_axis_def_tready <= 1'b1;
      1: m_axis_def_tready <= 1'b0;
      default: begin
        x = tready_state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        tready_state = x;
        m_axis_def_tready <= (x % 1000) >= tready_permille;
      end
    endcase
  endfunction

  // a pixel reset that the case does not foresee: frames before the next start of frame are lost,
  // and the design numbers the following ones from 0
  function automatic void sof_after_reset(int file_frame);
    int shift;
    int frame;
    quiet_until_sof = 1'b0;
    if (!remap_pending)
      return;
    remap_pending = 1'b0;
    shift = file_frame - remap_base;
    remap_base = file_frame;
    for (int i = 0; i < expected_count; i++) begin
      if (expected_void[i])
        continue;
      frame = expected_data[i][14:7];
      if (frame < shift) begin
        mark_done(i);
        expected_void[i] = 1'b1;
      end else begin
        expected_data[i][14:7] = frame - shift;
        if (expected_last[i])
          expected_data[i][63:56] = expected_data[i][63:56] - shift;
      end
    end
    // a frame that begins before the settings are sent again runs idle and gives no records
    if (idle_from_frame >= 0 && file_frame >= idle_from_frame) begin
      for (int i = 0; i < expected_count; i++)
        if (!expected_void[i] && expected_data[i][14:7] == 0) begin
          mark_done(i);
          expected_void[i] = 1'b1;
        end
      idle_from_frame = -1;
    end
    for (int f = 0; f < 256; f++)
      received_by_frame[f] = 0;
    group_now = 0;
    skip_done_groups();
    note($sformatf("the design numbers file frame %0d as frame 0 after the pixel reset", file_frame));
  endfunction

  function automatic void check_all_records();
    int missing;
    missing = 0;
    for (int i = 0; i < expected_count; i++)
      if (!expected_done[i]) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("missing %s (group %0d)", describe(expected_data[i], expected_last[i]), expected_group[i]));
      end
    if (missing > 5)
      fail($sformatf("%0d expected records did not come in all", missing));
  endfunction
