  // control.txt, run in order on the fabric clock
  localparam int DRAIN_IDLE = 300;
  localparam int DRAIN_TIMEOUT = 400000;

  string control_lines [$];
  int control_numbers [$];
  int control_index = 0;
  string control_now = "";
  bit files_loaded = 1'b0;
  bit ended = 1'b0;
  bit relax_pixel_reads = 1'b0;
  bit relax_irq_reads = 1'b0;
  int relaxed_reads = 0;
  logic [31:0] marked_pairs;
  logic [31:0] marked_band_pixels;
  bit marked = 1'b0;

  // template accesses that race a change of the active mode to or from idle
  logic [15:0] race_addr [$];
  logic [31:0] race_data [$];
  bit race_okay [$];
  bit race_opened = 1'b0;
  bit race_closed = 1'b0;

  function automatic bit load_control(string path);
    int handle;
    int number;
    string text;
    string kept;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    number = 0;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      number++;
      kept = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#" || text[i] == "\n" || text[i] == "\r")
          break;
        kept = {kept, string'(text[i])};
      end
      while (kept.len() > 0 && (kept[kept.len() - 1] == " " || kept[kept.len() - 1] == "\t"))
        kept = kept.substr(0, kept.len() - 2);
      if (kept.len() == 0)
        continue;
      control_lines.push_back(kept);
      control_numbers.push_back(number);
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    bit ok;
    ok = load_pixels({case_folder, "/pixels.hex"});
    ok = load_records({case_folder, "/records.hex"}) && ok;
    ok = load_control({case_folder, "/control.txt"}) && ok;
    shadow_reset(1'b1);
    if (ok)
      note($sformatf("case %s: %0d pixel lines in %0d frames, records.hex with %0d records in %0d groups, %0d commands",
                     case_name, pixel_lines, file_frames, expected_count, group_count, control_lines.size()));
  endtask

  // reads that an injected reset makes the case's own expectation wrong for
  function automatic bit read_is_judged(logic [15:0] addr);
    if (relax_pixel_reads && (addr == ADDR_STATUS || addr == ADDR_IRQ_STATUS || addr == ADDR_LEARN_DONE ||
                              addr == ADDR_FLAGGED || (addr >= ADDR_PAIRS && addr <= ADDR_FRAMES)))
      return 1'b0;
    if (relax_irq_reads && addr == ADDR_IRQ_STATUS)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drain();
    longint start;
    start = pix_cycle;
    while (!((!pixels_started || pixels_done) && idle_cycles >= DRAIN_IDLE)) begin
      @(posedge pix_clk);
      if (pix_cycle - start > DRAIN_TIMEOUT + pixel_lines) begin
        fail($sformatf("time-out: no drain after %0d pixel clocks (%0d of %0d pixel lines sent, output idle for %0d)",
                       pix_cycle - start, pixels_sent, pixel_lines, idle_cycles));
        finish_bench();
      end
    end
  endtask

  task automatic read_throughput(output logic [31:0] pairs, output logic [31:0] band_pixels);
    bit error;
    bus_read(OWNER_CONTROL, ADDR_PAIRS, pairs, error);
    if (error)
      fail("read of PAIRS got ERROR");
    bus_read(OWNER_CONTROL, ADDR_BAND_PIXELS, band_pixels, error);
    if (error)
      fail("read of BAND_PIXELS got ERROR");
  endtask

  task automatic run_command(string text);
    string command;
    string word;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic [31:0] pairs;
    logic [31:0] band_pixels;
    int number;
    int other;
    int fields;
    longint start_cycle;
    bit error;
    fields = $sscanf(text, "%s", command);
    case (command)
      "write": begin
        if ($sscanf(text, "%s %h %h", command, addr, data) != 3)
          fail($sformatf("cannot read '%s'", text));
        else
          bus_write(OWNER_CONTROL, addr[15:0], data, text);
      end
      "read": begin
        if ($sscanf(text, "%s %h %h %h", command, addr, data, mask) != 4) begin
          fail($sformatf("cannot read '%s'", text));
        end else if (read_is_judged(addr[15:0])) begin
          bus_expect(OWNER_CONTROL, addr[15:0], data, mask, text);
        end else begin
          bus_read(OWNER_CONTROL, addr[15:0], rdata, error);
          relaxed_reads++;
        end
      end
      "read_range": begin
        // a count that depends on the clock in which a command was taken
        if ($sscanf(text, "%s %h %h %h", command, addr, data, mask) != 4) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          bus_read(OWNER_CONTROL, addr[15:0], rdata, error);
          if (!read_is_judged(addr[15:0]))
            relaxed_reads++;
          else if (error)
            fail($sformatf("%s: read of 0x%04h got ERROR", text, addr[15:0]));
          else if (rdata < data || rdata > mask)
            fail($sformatf("%s: 0x%04h reads %08h, expected %08h to %08h", text, addr[15:0], rdata, data, mask));
          else
            note($sformatf("%s: reads %08h", text, rdata));
        end
      end
      "error_write": begin
        if ($sscanf(text, "%s %h %h", command, addr, data) != 3) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          ahb_transfer(OWNER_CONTROL, 1'b1, addr[15:0], data, error, rdata);
          if (!error)
            fail($sformatf("%s: the write got OKAY, expected ERROR", text));
        end
      end
      "error_read": begin
        if ($sscanf(text, "%s %h", command, addr) != 2) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          ahb_transfer(OWNER_CONTROL, 1'b0, addr[15:0], 32'h0, error, rdata);
          if (!error)
            fail($sformatf("%s: the read got OKAY (%08h), expected ERROR", text, rdata));
        end
      end
      "race_write": begin
        // OKAY or ERROR, whichever mode serves it, but the memory is open only once
        if ($sscanf(text, "%s %h %h", command, addr, data) != 3) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          ahb_transfer(OWNER_CONTROL, 1'b1, addr[15:0], data, error, rdata);
          if (error && race_opened)
            fail($sformatf("%s: ERROR after an earlier template write got OKAY", text));
          race_opened = race_opened || !error;
          race_addr.push_back(addr[15:0]);
          race_data.push_back(data);
          race_okay.push_back(!error);
          note($sformatf("%s: %s", text, error ? "ERROR" : "OKAY"));
        end
      end
      "race_write_closing": begin
        // the same while the active mode leaves idle, so the memory is closed only once
        if ($sscanf(text, "%s %h %h", command, addr, data) != 3) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          ahb_transfer(OWNER_CONTROL, 1'b1, addr[15:0], data, error, rdata);
          if (!error && race_closed)
            fail($sformatf("%s: OKAY after an earlier template write got ERROR", text));
          race_closed = race_closed || error;
          race_addr.push_back(addr[15:0]);
          race_data.push_back(data);
          race_okay.push_back(!error);
          note($sformatf("%s: %s", text, error ? "ERROR" : "OKAY"));
        end
      end
      "race_read": begin
        // a template read while idle is being taken: ERROR, or OKAY with the word as it is
        if ($sscanf(text, "%s %h %h %h", command, addr, data, mask) != 4) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          ahb_transfer(OWNER_CONTROL, 1'b0, addr[15:0], 32'h0, error, rdata);
          if (error && race_opened)
            fail($sformatf("%s: ERROR after an earlier template access got OKAY", text));
          else if (!error && (rdata & mask) !== (data & mask))
            fail($sformatf("%s: 0x%04h reads %08h, expected %08h under mask %08h", text, addr[15:0], rdata, data,
                           mask));
          race_opened = race_opened || !error;
          note($sformatf("%s: %s", text, error ? "ERROR" : "OKAY"));
        end
      end
      "read_first": begin
        // read until the first OKAY, which must already hold the word
        if ($sscanf(text, "%s %h %h %h %d", command, addr, data, mask, number) != 5) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          other = 0;
          start_cycle = fab_cycle;
          do begin
            bus_read(OWNER_CONTROL, addr[15:0], rdata, error);
            other++;
          end while (error && fab_cycle - start_cycle <= number);
          if (error)
            fail($sformatf("%s: still ERROR after %0d fabric cycles", text, number));
          else if ((rdata & mask) !== (data & mask))
            fail($sformatf("%s: first OKAY (after %0d ERROR) reads %08h, expected %08h under mask %08h", text,
                           other - 1, rdata, data, mask));
          else
            note($sformatf("%s: OKAY after %0d ERROR", text, other - 1));
          race_opened = race_opened || !error;
        end
      end
      "race_check": begin
        // a write that got ERROR must have left the word as it was
        if ($sscanf(text, "%s %h %h", command, addr, data) != 3) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          other = -1;
          for (int i = 0; i < race_addr.size(); i++)
            if (race_addr[i] == addr[15:0])
              other = i;
          if (other < 0)
            fail($sformatf("%s: no race_write to 0x%04h before it", text, addr[15:0]));
          else
            bus_expect(OWNER_CONTROL, addr[15:0], race_okay[other] ? race_data[other] : data, 32'hffff_ffff,
                       race_okay[other] ? {text, " after OKAY"} : {text, " after ERROR"});
          race_opened = 1'b0;
          race_closed = 1'b0;
        end
      end
      "race_flags": begin
        // bit n is set exactly when the n-th of the last COUNT race writes got OKAY, the other bits are VALUE
        if ($sscanf(text, "%s %h %h %d", command, addr, data, number) != 4 || number > race_okay.size() ||
            number > 32) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          for (int i = 0; i < number; i++)
            data[i] = race_okay[race_okay.size() - number + i];
          bus_expect(OWNER_CONTROL, addr[15:0], data, 32'hffff_ffff, text);
        end
      end
      "poll": begin
        if ($sscanf(text, "%s %h %h %h %d", command, addr, data, mask, number) != 5)
          fail($sformatf("cannot read '%s'", text));
        else
          bus_poll(OWNER_CONTROL, addr[15:0], data, mask, number, text);
      end
      "start_pixels": begin
        before_pixels();
        @(posedge pix_clk);
        pixels_started = 1'b1;
        @(posedge fab_clk);
      end
      "wait_pixels": begin
        if ($sscanf(text, "%s %d", command, number) != 2)
          fail($sformatf("cannot read '%s'", text));
        else if (number >= pixel_lines)
          wait (pixels_done);
        else
          wait (pixels_sent > number);
        @(posedge fab_clk);
      end
      "release_pixels": begin
        releases_given++;
        @(posedge fab_clk);
      end
      "wait_fab": begin
        if ($sscanf(text, "%s %d", command, number) != 2)
          fail($sformatf("cannot read '%s'", text));
        else
          repeat (number) @(posedge fab_clk);
      end
      "wait_drain": begin
        wait_drain();
        @(posedge fab_clk);
      end
      "tready": begin
        fields = $sscanf(text, "%s %s %d %d", command, word, number, other);
        if (word == "high") begin
          tready_mode = 0;
        end else if (word == "low") begin
          tready_mode = 1;
        end else if (word == "random" && fields == 4) begin
          tready_mode = 2;
          tready_permille = number;
          tready_state = other == 0 ? 32'h1 : other;
        end else begin
          fail($sformatf("cannot read '%s'", text));
        end
      end
      "mark_counters": begin
        read_throughput(marked_pairs, marked_band_pixels);
        marked = 1'b1;
      end
      "figure_throughput": begin
        read_throughput(pairs, band_pixels);
        if (relax_pixel_reads) begin
          note("figure_throughput: counters were cleared by an injected reset, no figure");
        end else if (!marked || band_pixels == marked_band_pixels) begin
          fail("figure_throughput: no band pixels since mark_counters");
        end else begin
          $display("bench: %0d pairs over %0d band pixels, %0.3f pairs per 64 clocks", pairs - marked_pairs,
                   band_pixels - marked_band_pixels,
                   64.0 * real'(pairs - marked_pairs) / real'(band_pixels - marked_band_pixels));
          if (case_name == "workload")
            $display("FIGURE pairs_per_64_clocks %0.3f",
                     64.0 * real'(pairs - marked_pairs) / real'(band_pixels - marked_band_pixels));
        end
      end
      "records": begin
        void'($sscanf(text, "%s %s", command, word));
        if (word == "exact")
          subset_mode = 1'b0;
        else if (word == "subset")
          subset_mode = 1'b1;
        else
          fail($sformatf("cannot read '%s'", text));
      end
      "pix_reset", "fab_reset", "both_reset": begin
        if ($sscanf(text, "%s %d", command, number) != 2) begin
          fail($sformatf("cannot read '%s'", text));
        end else begin
          lock_bus(OWNER_CONTROL);
          apply_reset(command != "fab_reset", command != "pix_reset", number * FAB_PERIOD_NS, 1'b0);
          unlock_bus(OWNER_CONTROL);
        end
      end
      "end": begin
        ended = 1'b1;
      end
      default: fail($sformatf("unknown command '%s'", text));
    endcase
  endtask

  task automatic run_control();
    @(posedge fab_clk);
    for (control_index = 0; control_index < control_lines.size() && !ended; control_index++) begin
      control_now = control_lines[control_index];
      run_command(control_now);
    end
    if (!ended)
      fail("control.txt has no end command");
    wait (!test_running);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    check_all_records();
    $display("bench: %0d records received (%0d window, %0d end-of-frame), %0d transfers, %0d pixel clocks",
             records_received, window_records_received, eof_records_received, transfers, pix_cycle);
    if (relaxed_reads > 0)
      note($sformatf("%0d reads of the case were not compared, since an injected reset changed their values", relaxed_reads));
    if (worst_latency >= 0)
      $display("bench: worst latency %0d clocks, %s, at %0.3f ns", worst_latency, describe(worst_record, 1'b0),
               worst_time_ns);
    if (latency_unknown > 0)
      fail($sformatf("%0d window records had no last pixel in the driven stream", latency_unknown));
    if (case_name == "workload") begin
      if (worst_latency < 0)
        fail("no window record, so no latency figure");
      else
        $display("FIGURE record_latency_clocks %0d", worst_latency);
    end
    $display("bench: %0d pixel-domain transfers, the longest answered after %0d fabric cycles", pixel_transfers,
             longest_pixel_wait);
    $display("FIGURE cycles %0d", pix_cycle);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
