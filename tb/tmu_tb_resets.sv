  // reset runs on the traffic of a plain inspect case
  localparam int SWEEP_CLOCKS = 20;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;

  bit test_running = 1'b0;
  bit sweep_done = 1'b0;
  int sweep_slot = 0;
  logic [31:0] random_state = 32'h1;

  function automatic int random_below(int limit);
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return limit <= 0 ? 0 : int'(x % limit);
  endfunction

  function automatic string reset_kind(bit pix, bit fab);
    return pix && fab ? "both resets" : pix ? "pixel reset" : "fabric reset";
  endfunction

  // assert the resets now, release them after length_ns; injected resets renumber the expected frames
  task automatic apply_reset(input bit pix, input bit fab, input real length_ns, input bit injected);
    resets_applied++;
    if (fab) begin
      fab_rst_n = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      shadow_reset(1'b0);
    end
    if (pix) begin
      pix_rst_n = 1'b0;
      pixel_reset_seen();
      quiet_until_sof = 1'b1;
      if (injected)
        remap_pending = 1'b1;
    end
    #(length_ns);
    if (pix)
      pix_rst_n = 1'b1;
    if (fab)
      fab_rst_n = 1'b1;
  endtask

  // pixel line at a row and column of a file frame
  function automatic int line_in_frame(int frame, int row, int column);
    if (frame >= file_frames)
      return -1;
    if (row >= file_frame_rows[frame])
      row = file_frame_rows[frame] - 1;
    return file_row_line[frame][row] + column;
  endfunction

  task automatic wait_pending_clear(input string why);
    bus_poll(OWNER_TEST, ADDR_STATUS, 32'h0, STATUS_PENDING, 2000, why);
  endtask

  // after a pixel reset: STATUS shows it released, then the first pixel-domain access is served
  task automatic after_pixel_reset(input string why, input bit frames_known = 1'b1);
    logic [31:0] data;
    bit error;
    int reads;
    reads = 0;
    forever begin
      bus_read(OWNER_TEST, ADDR_STATUS, data, error);
      reads++;
      if (error)
        fail($sformatf("%s: STATUS read got ERROR", why));
      if (!error && !data[2])
        break;
      if (reads > 64) begin
        fail($sformatf("%s: STATUS.PIX_RESET still set after %0d reads", why, reads));
        break;
      end
    end
    bus_expect(OWNER_TEST, ADDR_FRAMES, 32'h0, frames_known ? 32'hffff_ffff : 32'h0,
               {why, ", first access after STATUS.PIX_RESET fell"});
  endtask

  // pixel reset alone in mid-traffic
  task automatic test_pix_reset();
    int line;
    logic [31:0] data;
    bit error;
    line = line_in_frame(0, 10, 517);
    if (file_frames < 2 || line < 0) begin
      fail("pix_reset needs a case with a second frame after the reset");
      return;
    end
    wait (pixels_sent > line);
    lock_bus(OWNER_TEST);
    wait_pending_clear("before the pixel reset");
    relax_pixel_reads = 1'b1;
    @(posedge fab_clk);
    #3;
    note("pixel reset for 40 fabric cycles");
    fork
      apply_reset(1'b1, 1'b0, 40 * FAB_PERIOD_NS, 1'b1);
    join_none
    repeat (8) @(posedge fab_clk);

    // inside the reset
    bus_poll(OWNER_TEST, ADDR_STATUS, STATUS_PIX_RESET, 32'hffff_fff7, 16, "STATUS during the pixel reset");
    ahb_transfer(OWNER_TEST, 1'b0, ADDR_FRAMES, 32'h0, error, data);
    if (!error)
      fail("a read of FRAMES during the pixel reset got OKAY, expected ERROR");
    ahb_transfer(OWNER_TEST, 1'b1, ADDR_COMMAND, 32'h0, error, data);
    if (!error)
      fail("a COMMAND write during the pixel reset got OKAY, expected ERROR");
    bus_expect(OWNER_TEST, ADDR_CTRL, shadow[ADDR_CTRL[6:2]], field_mask(ADDR_CTRL), "CTRL during the pixel reset");
    wait (pix_rst_n);

    // the first access follows the release at once
    after_pixel_reset("after the pixel reset");
    bus_expect(OWNER_TEST, ADDR_BAND_PIXELS, 32'h0, 32'hffff_ffff, "BAND_PIXELS before the next start of frame");
    wait_pending_clear("settings sent again after the pixel reset");
    check_settings(OWNER_TEST, "after the pixel reset");
    unlock_bus(OWNER_TEST);

    // the next frame runs on the settings sent again
    line = line_in_frame(file_sofs_sampled, 3, 0);
    if (line >= 0) begin
      wait (pixels_sent > line);
      lock_bus(OWNER_TEST);
      bus_expect(OWNER_TEST, ADDR_STATUS, {20'h0, shadow[ADDR_CTRL[6:2]][8], shadow[ADDR_CTRL[6:2]][6:4], 6'h0,
                 shadow[ADDR_CTRL[6:2]][1:0]}, 32'h0000_0f03, "STATUS against CTRL in the first frame after the reset");
      bus_expect(OWNER_TEST, ADDR_FRAMES, 32'h1, 32'hffff_ffff, "FRAMES in the first frame after the reset");
      unlock_bus(OWNER_TEST);
    end

    // a reset that ends just before a SOF: the SOF is taken, and its frame runs on the reset settings
    if (file_frames < 3) begin
      note("the case has two frames, so no pixel reset ends just before a SOF");
      return;
    end
    line = file_frame_line[2] - 14;
    wait (pixels_sent > line);
    lock_bus(OWNER_TEST);
    #0.5;
    note("pixel reset of 12 pixel clocks, released 3 clocks before a SOF");
    apply_reset(1'b1, 1'b0, 12 * period_ns, 1'b1);
    idle_from_frame = 2;
    after_pixel_reset("after the pixel reset before a SOF", 1'b0);
    wait (pixels_sent > file_frame_line[2] + 2000);
    bus_expect(OWNER_TEST, ADDR_FRAMES, 32'h1, 32'hffff_ffff, "FRAMES after a SOF in the first clock after a reset");
    bus_expect(OWNER_TEST, ADDR_STATUS, 32'h0, 32'h0000_0003, "STATUS.MODE in a frame that began on the reset settings");
    unlock_bus(OWNER_TEST);
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_fab_reset();
    int line;
    longint released;
    logic [31:0] data;
    bit error;
    line = line_in_frame(0, 10, 517);
    if (line < 0) begin
      fail("fab_reset needs a case with pixel traffic");
      return;
    end
    wait (pixels_sent > line);
    lock_bus(OWNER_TEST);
    wait_pending_clear("before the fabric reset");
    relax_irq_reads = 1'b1;
    @(posedge fab_clk);
    #3;
    note("fabric reset for 20 fabric cycles");
    apply_reset(1'b0, 1'b1, 20 * FAB_PERIOD_NS, 1'b1);

    // first access right after the release, held until the read-back is done
    released = fab_cycle;
    bus_expect(OWNER_TEST, ADDR_CTRL, shadow[ADDR_CTRL[6:2]], field_mask(ADDR_CTRL),
               "CTRL, first access after the fabric reset");
    note($sformatf("first access after the fabric reset waited %0d cycles for hready", last_ready_wait));
    check_settings(OWNER_TEST, "after the fabric reset");
    bus_expect(OWNER_TEST, ADDR_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after the fabric reset");
    bus_poll(OWNER_TEST, ADDR_STATUS, {20'h0, shadow[ADDR_CTRL[6:2]][8], shadow[ADDR_CTRL[6:2]][6:4], 4'h0, 2'b00,
             shadow[ADDR_CTRL[6:2]][1:0]}, 32'h0000_0f0f, 200, "STATUS after the fabric reset");
    unlock_bus(OWNER_TEST);
  endtask

  // the setting registers that a sweep step reads: the changed one and the frame settings
  task automatic check_some_settings(input logic [15:0] changed, input string why);
    bus_expect(OWNER_TEST, changed, shadow[changed[6:2]], field_mask(changed), why);
    bus_expect(OWNER_TEST, ADDR_CTRL, shadow[ADDR_CTRL[6:2]], field_mask(ADDR_CTRL), why);
    bus_expect(OWNER_TEST, ADDR_THRESHOLD, shadow[ADDR_THRESHOLD[6:2]], field_mask(ADDR_THRESHOLD), why);
    bus_expect(OWNER_TEST, ADDR_CONTRAST, shadow[ADDR_CONTRAST[6:2]], field_mask(ADDR_CONTRAST), why);
  endtask

  // after a minimum-length reset: the registers against the settings kept before it, then a further
  // fabric reset whose read-back of the taken set must equal the registers
  task automatic min_reset_checks(input bit pix, input bit fab, input logic [15:0] changed, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input logic [31:0] saved [0:31], input string why,
                                  input bit verify);
    logic [31:0] data;
    bit error;
    if (fab) begin
      bus_read(OWNER_TEST, changed, data, error);
      if (error)
        fail($sformatf("%s: first access after the reset got ERROR", why));
      data &= field_mask(changed);
      if (pix) begin
        if (data != reset_value(changed))
          fail($sformatf("%s: 0x%04h reads %08h after both resets, expected its reset value %08h", why, changed,
                         data, reset_value(changed)));
        shadow_reset(1'b1);
      end else if (data != old_value && data != new_value) begin
        fail($sformatf("%s: 0x%04h reads %08h, neither the old %08h nor the new %08h", why, changed, data,
                       old_value, new_value));
      end else begin
        shadow[changed[6:2]] = data;
      end
    end
    if (pix)
      after_pixel_reset(why);
    wait_pending_clear(why);
    check_some_settings(changed, why);

    // both resets leave reset values: the settings that differ from them are written again
    if (pix && fab) begin
      for (int a = 4; a < 128; a += 4)
        if ((is_setting(a[15:0]) || a == ADDR_IRQ_ENABLE) && saved[a[6:2]] != reset_value(a[15:0]))
          bus_write(OWNER_TEST, a[15:0], saved[a[6:2]], {why, ", restore"});
      wait_pending_clear({why, ", restore"});
    end

    if (verify) begin
      @(posedge fab_clk);
      #3;
      apply_reset(1'b0, 1'b1, MIN_RESET_NS, 1'b0);
      check_some_settings(changed, {why, ", taken set read back"});
    end
    if ((fab || verify) && saved[ADDR_IRQ_ENABLE[6:2]] != 0)
      bus_write(OWNER_TEST, ADDR_IRQ_ENABLE, saved[ADDR_IRQ_ENABLE[6:2]], {why, ", restore"});
  endtask

  // one reset of a kind, offset pixel clocks into the data phase of a settings write (a LEARN_POS
  // register inverted) or of a read of FRAMES, and the checks after it
  task automatic reset_into_transfer(input bit pix, input bit fab, input bit access, input int offset, input int slot,
                                     input bit verify);
    logic [31:0] saved [0:31];
    logic [31:0] rdata;
    logic [15:0] changed;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int frames_before;
    bit error;
    real jitter;
    string why;
    saved = shadow;
    changed = access ? ADDR_CTRL : ADDR_LEARN_POS + 16'(4 * slot);
    old_value = shadow[changed[6:2]];
    new_value = access ? old_value : ~old_value & field_mask(changed);
    saved[changed[6:2]] = new_value;
    why = $sformatf("%s %0d pixel clocks into %s", reset_kind(pix, fab), offset,
                    access ? "a read of FRAMES" : "a settings write");
    frames_before = epoch_frames;
    fork
      begin
        ahb_transfer(OWNER_TEST, !access, access ? ADDR_FRAMES : changed, new_value, error, rdata);
        if (!access && !transfer_cut) begin
          if (error)
            fail($sformatf("%s: the write got ERROR", why));
          shadow[changed[6:2]] = new_value;
        end
        if (access && !transfer_cut && !error && rdata != frames_before && rdata != epoch_frames)
          fail($sformatf("%s: FRAMES reads %08h, expected %0d", why, rdata, epoch_frames));
        if (transfer_cut && !fab)
          fail($sformatf("%s: the transfer ended without a response", why));
      end
      begin
        wait (data_phase);
        repeat (offset) @(posedge pix_clk);
        jitter = random_below(1000) * period_ns / 1000.0;
        #(jitter);
        apply_reset(pix, fab, MIN_RESET_NS, pixels_started);
      end
    join
    min_reset_checks(pix, fab, changed, old_value, new_value, saved, why, verify);
  endtask

  // a pixel reset at a half pixel clock step into the data phase of a template write: the word then holds the
  // old or the new value whatever the response, and a write that completed before the reset holds the new
  localparam logic [15:0] SWEEP_WORD = 16'h47F4;
  logic [31:0] sweep_word_value;
  int sweep_outcomes [5] = '{0, 0, 0, 0, 0};

  task automatic reset_into_template_write(input int pass, input int half);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit error;
    bit read_error;
    bit completed;
    string why;
    old_value = sweep_word_value;
    new_value = {old_value[30:0], ~old_value[31]} ^ 32'h0101_0101 * (half + 1);
    why = $sformatf("pixel reset %0d.%0d pixel clocks into a template write (pass %0d)", half / 2, 5 * (half % 2),
                    pass);

    // both handshakes at rest, so that the offset counts from the same point of the write in every step; the
    // second pass starts one fabric cycle later, which moves the pixel clock's phase against the handshake
    repeat (8 + pass) @(posedge fab_clk);
    fork
      ahb_transfer(OWNER_TEST, 1'b1, SWEEP_WORD, new_value, error, rdata);
      begin
        wait (data_phase);
        repeat (half / 2) @(posedge pix_clk);
        #((half % 2) * period_ns / 2.0 + random_below(500) * period_ns / 1000.0);
        completed = !data_phase;
        apply_reset(1'b1, 1'b0, MIN_RESET_NS, 1'b0);
      end
    join
    after_pixel_reset(why);
    bus_read(OWNER_TEST, SWEEP_WORD, rdata, read_error);
    if (read_error)
      fail($sformatf("%s: the read-back got ERROR", why));
    else if (completed && (error || rdata != new_value))
      fail($sformatf("%s: the write completed before the reset, but got %s and the word reads %08h, not %08h", why,
                     error ? "ERROR" : "OKAY", rdata, new_value));
    else if (rdata != new_value && rdata != old_value)
      fail($sformatf("%s: the word reads %08h, neither the old %08h nor the new %08h", why, rdata, old_value,
                     new_value));
    if (completed)
      sweep_outcomes[0]++;
    else
      sweep_outcomes[1 + 2 * int'(!error) + int'(rdata == new_value)]++;
    if (!completed && !error && rdata == old_value)
      note($sformatf("%s: OKAY, and the word kept its old value", why));
    sweep_word_value = rdata;
  endtask

  task automatic sweep_template_write();
    sweep_word_value = 32'h5A5A_0F0F;
    bus_write(OWNER_TEST, SWEEP_WORD, sweep_word_value, "before the template write sweep");
    for (int pass = 0; pass < 2; pass++)
      for (int half = 0; half < 2 * SWEEP_CLOCKS; half++)
        reset_into_template_write(pass, half);
    note($sformatf("%0d pixel resets into a template write: %0d after it completed", 4 * SWEEP_CLOCKS,
                   sweep_outcomes[0]));
    note($sformatf("ERROR with the old word %0d, with the new %0d; OKAY with the old %0d, with the new %0d",
                   sweep_outcomes[1], sweep_outcomes[2], sweep_outcomes[3], sweep_outcomes[4]));
  endtask

  // the read-back of a further fabric reset follows every step of verify_step
  task automatic sweep(input bit pix, input bit fab, input bit access, input int last, input int step, input int verify_step);
    for (int offset = 0; offset <= last; offset += step) begin
      reset_into_transfer(pix, fab, access, offset, sweep_slot % 14, offset % verify_step == 0);
      sweep_slot++;
    end
  endtask

  // before the first pixel: the pixel reset alone and both resets, over settings and access transfers
  task automatic sweep_before_pixels();
    logic [31:0] case_settings [0:31];
    logic [15:0] changed;
    lock_bus(OWNER_TEST);
    wait_pending_clear("before the sweep");
    case_settings = shadow;
    sweep(1'b1, 1'b0, 1'b0, SWEEP_CLOCKS - 1, 1, 1);
    sweep(1'b1, 1'b0, 1'b1, SWEEP_CLOCKS - 1, 1, 4);
    sweep(1'b1, 1'b1, 1'b0, SWEEP_CLOCKS - 1, 4, 4);
    sweep(1'b1, 1'b1, 1'b1, SWEEP_CLOCKS - 1, 5, 5);
    sweep_template_write();
    for (int a = 0; a < 14; a++) begin
      changed = ADDR_LEARN_POS + 16'(4 * a);
      if (shadow[changed[6:2]] != case_settings[changed[6:2]])
        bus_write(OWNER_TEST, changed, case_settings[changed[6:2]], "after the sweep");
    end
    wait_pending_clear("after the sweep");
    note($sformatf("%0d minimum-length resets before the first pixel", sweep_slot));
    unlock_bus(OWNER_TEST);
  endtask

  // in the traffic: both resets (odd seeds) or the pixel reset alone (even seeds) at a random time of
  // the first frame, then the fabric reset alone over settings and access transfers while the records go on
  task automatic resets_in_traffic();
    int line;
    int rows;
    bit fab;
    string why;
    rows = file_frames > 1 ? file_frame_rows[0] : 0;
    if (rows < 12) begin
      fail("min_resets needs a case whose first frame has 12 rows or more and a second frame");
      return;
    end
    fab = seed % 2 == 1;
    line = line_in_frame(0, 8 + random_below(3), random_below(1024));
    wait (pixels_sent > line);
    #(random_below(20000) / 1000.0);
    lock_bus(OWNER_TEST);
    wait_pending_clear("before a reset at a random time");
    relax_pixel_reads = 1'b1;
    relax_irq_reads = 1'b1;
    note($sformatf("%s at pixel line %0d", reset_kind(1'b1, fab), pixels_sent));
    reset_into_transfer(1'b1, fab, 1'b0, random_below(SWEEP_CLOCKS), sweep_slot % 14, 1'b1);
    sweep_slot++;
    note($sformatf("fabric resets from pixel line %0d", pixels_sent));
    sweep(1'b0, 1'b1, 1'b0, SWEEP_CLOCKS - 1, 1, 1);
    sweep(1'b0, 1'b1, 1'b1, SWEEP_CLOCKS - 1, 1, 4);
    note($sformatf("fabric resets done at pixel line %0d, %0d resets in all", pixels_sent, sweep_slot));
    unlock_bus(OWNER_TEST);
  endtask

  // the case's setup is done: the sweep runs before the first pixel
  task automatic before_pixels();
    if (test_name == "min_resets" && !sweep_done) begin
      sweep_done = 1'b1;
      relax_irq_reads = 1'b1;
      sweep_before_pixels();
    end
  endtask

  task automatic start_test_threads();
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    if (test_name == "")
      return;
    if (test_name != "pix_reset" && test_name != "fab_reset" && test_name != "min_resets") begin
      fail($sformatf("unknown test '%s'", test_name));
      return;
    end
    test_running = 1'b1;
    fork
      begin
        wait (pixels_started);
        if (test_name == "pix_reset")
          test_pix_reset();
        else if (test_name == "fab_reset")
          test_fab_reset();
        else
          resets_in_traffic();
        test_running = 1'b0;
      end
    join_none
  endtask
