`timescale 1ns/1ps

module close_order_tb;

  localparam real FAB_PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int OVERLAP_PIXELS = 4;
  localparam int LINE_BEATS = 1024 + 2 * OVERLAP_PIXELS;
  localparam int ROWS = 8;
  // an 8-row frame completes full-scale windows on row 7 only, and no half-scale window
  localparam int FRAME_WINDOWS = 64;
  localparam int OFFSETS = 18;
  localparam int FIRST_OFFSET = 2;
  localparam int MAX_PHASES = 3;
  localparam int WINDOW_OFFSETS = 3;
  localparam int MAX_STEPS = 2 * (OFFSETS + (MAX_PHASES - 1) * (2 * WINDOW_OFFSETS + 1));
  localparam int GAP_CLOCKS = 200;
  localparam int TAIL_CLOCKS = 100;
  localparam int AHB_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 400;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_CONTRAST = 16'h000c;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_BAND_PIXELS = 16'h0084;
  localparam logic [15:0] ADDR_FRAMES = 16'h0098;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h4000;

  localparam logic [31:0] CTRL_INSPECT = 32'h0000_0101;
  localparam logic [31:0] CTRL_IDLE = 32'h0000_0100;
  localparam logic [31:0] COMMAND_FLUSH = 32'h0000_0001;
  localparam logic [31:0] COMMAND_CLEAR = 32'h0000_0002;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;

  // run options
  real period_ns = 13.333;
  int phases = MAX_PHASES;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("phases=%d", phases) && (phases < 1 || phases > MAX_PHASES))
      phases = MAX_PHASES;
  end

  // clocks and resets
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  longint pix_cycle = 0;
  bit checks_armed = 1'b0;

  // pixel input
  logic [7:0] s_axis_pix_tdata = 8'h00;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;

  // defect output
  wire [63:0] m_axis_def_tdata;
  wire m_axis_def_tvalid;
  wire m_axis_def_tlast;
  wire m_axis_def_tready = 1'b1;

  // ahb
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  pilcomayo_tmu dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_def_tdata(m_axis_def_tdata),
    .m_axis_def_tvalid(m_axis_def_tvalid),
    .m_axis_def_tlast(m_axis_def_tlast),
    .m_axis_def_tready(m_axis_def_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // verdict
  int errors = 0;

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("bench: error at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("bench: stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  // fabric clock, realigned to pix_clk on request
  // A realignment stretches one low phase until fab_phase_ns after the next
  // pix_clk edge, so no fabric cycle is ever shorter than its period.
  bit fab_realign = 1'b0;
  real fab_phase_ns = 0.0;

  initial begin
    #3.0;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
      if (fab_realign) begin
        @(posedge pix_clk);
        #(fab_phase_ns);
        fab_realign = 1'b0;
      end
    end
  end

  real pix_edge_time = 0.0;

  always @(posedge pix_clk) begin
    pix_cycle++;
    pix_edge_time = $realtime;
  end

  // outputs known once reset has acted
  // The outputs change only at rising edges, so they are sampled at the
  // falling edge before the edge that takes them.
  always @(negedge pix_clk) begin
    if (checks_armed) begin
      if ($isunknown({m_axis_def_tvalid, m_axis_def_tlast}))
        fail("m_axis_def_tvalid or m_axis_def_tlast is unknown");
      else if (m_axis_def_tvalid && $isunknown(m_axis_def_tdata))
        fail("m_axis_def_tdata is unknown with tvalid high");
    end
  end

  always @(negedge fab_clk) begin
    if (checks_armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
      fail("ahb_hreadyout, ahb_hresp or ahb_irq is unknown");
  end

  // ahb-lite master, single word transfers
  longint data_phase_cycle = 0;
  real data_phase_relation = 0.0;
  int data_phases = 0;
  longint answer_cycle = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    bit ready;

    // address phase
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(negedge fab_clk);
      ready = ahb_hready === 1'b1;
      @(posedge fab_clk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("time-out: hready low for %0d cycles at the address phase of 0x%04h", waited, address));
        finish_bench();
      end
    end while (!ready);
    data_phase_cycle = pix_cycle;
    data_phase_relation = $realtime - pix_edge_time;
    data_phases++;

    // data phase
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    forever begin
      @(negedge fab_clk);
      ready = ahb_hreadyout === 1'b1;
      error = ahb_hresp === 1'b1;
      rdata = ahb_hrdata;
      answer_cycle = pix_cycle;
      @(posedge fab_clk);
      waited++;
      if (ready)
        break;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("time-out: no response to 0x%04h after %0d cycles", address, waited));
        finish_bench();
      end
    end
    if (!write && !error && $isunknown(rdata))
      fail($sformatf("hrdata of 0x%04h is unknown", address));
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("write of %08h to 0x%04h got ERROR", data, address));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h got ERROR", address));
  endtask

  // reads STATUS until the masked bits are clear; taken_cycle is the last pix_clk edge before the answer
  task automatic wait_status_clear(input logic [31:0] mask, input int max_reads, output longint taken_cycle);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      bus_read(ADDR_STATUS, status);
      if ((status & mask) == 32'h0) begin
        taken_cycle = answer_cycle;
        return;
      end
    end
    fail($sformatf("STATUS still reads %08h after %0d reads, waiting for %08h clear", status, max_reads, mask));
    taken_cycle = answer_cycle;
  endtask

  // pixel driver
  logic [31:0] noise = 32'h1234_5679;
  int frames_sent = 0;

  function automatic logic [7:0] next_pixel();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise[7:0];
  endfunction

  // up to rows lines from an SOF sampled at the pix_clk edge counted sof_cycle
  // With cut_step set, the frame stops after its first line once that step's
  // open frame has shown that the new frame is not judged in full.
  task automatic send_frame(input longint sof_cycle, input int rows, input int cut_step, output longint sampled_cycle,
                            output int rows_sent);
    do begin
      @(posedge pix_clk);
      #(DRIVE_NS);
    end while (pix_cycle < sof_cycle - 1);
    sampled_cycle = pix_cycle + 1;
    rows_sent = 0;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < LINE_BEATS; column++) begin
        s_axis_pix_tvalid = 1'b1;
        s_axis_pix_tuser = row == 0 && column == 0;
        s_axis_pix_tlast = column == LINE_BEATS - 1;
        s_axis_pix_tdata = next_pixel();
        @(posedge pix_clk);
        #(DRIVE_NS);
      end
      rows_sent++;
      if (row == 0 && cut_step >= 0 && new_frame_cut(cut_step))
        break;
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
    frames_sent++;
  endtask

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(posedge pix_clk);
    #(DRIVE_NS);
  endtask

  // record monitor
  // tready is always high, so every record is taken at the edge after the
  // falling edge that shows it, and the FIFO never merges or drops.
  int end_records [0:255];
  logic [63:0] end_record [0:255];
  int window_records [0:255];
  int records_taken = 0;

  always @(negedge pix_clk) begin
    logic [63:0] data;
    int frame;
    data = m_axis_def_tdata;
    if (checks_armed && m_axis_def_tvalid === 1'b1 && m_axis_def_tready && !$isunknown(data)) begin
      records_taken++;
      if (m_axis_def_tlast) begin
        frame = data[14:7];
        end_records[frame]++;
        end_record[frame] = data;
        if (data[63:56] != data[14:7] || data[1])
          fail($sformatf("end-of-frame record %016h covers frames %0d to %0d, merged %0d, with tready always high",
                         data, data[63:56], data[14:7], data[1]));
        if (!data[0] || data[6:3] != 4'h0 || data[23:15] != 9'h0)
          fail($sformatf("end-of-frame record %016h has bit 0 clear or a reserved bit set", data));
        if (data[55:40] != window_records[frame])
          fail($sformatf("end-of-frame record of frame %0d counts %0d written, %0d window records came before it",
                         frame, data[55:40], window_records[frame]));
      end else begin
        frame = data[14:7];
        window_records[frame]++;
        if (end_records[frame] != 0)
          fail($sformatf("window record %016h of frame %0d after its end-of-frame record", data, frame));
        if (data[63:48] != 16'd7 || data[37] || data[41:38] != 4'd14 || data[0] || data[6:2] != 5'h0)
          fail($sformatf("window record %016h is not a full-scale window of row 7", data));
      end
    end
  end

  // steps of the sweeps
  bit step_idle [0:MAX_STEPS-1];
  int step_phase [0:MAX_STEPS-1];
  real step_relation [0:MAX_STEPS-1];
  int step_frame [0:MAX_STEPS-1];
  int step_open_rows [0:MAX_STEPS-1];
  int step_open_band [0:MAX_STEPS-1];
  int step_open_sofs [0:MAX_STEPS-1];
  int step_new_rows [0:MAX_STEPS-1];
  bit step_first [0:MAX_STEPS-1];
  longint step_write_cycle [0:MAX_STEPS-1];
  longint step_sof_cycle [0:MAX_STEPS-1];
  longint step_taken_cycle [0:MAX_STEPS-1];
  logic [31:0] step_band [0:MAX_STEPS-1];
  logic [31:0] step_frames [0:MAX_STEPS-1];
  int steps = 0;
  bit frame_open = 1'b0;

  // the open frame closed with bit 2 once its record is out; a flush first leaves the new frame to be judged in full
  function automatic bit new_frame_cut(int s);
    int open_frame;
    open_frame = step_frame[s];
    step_first[s] = end_records[open_frame] != 0 && end_record[open_frame][2];
    return end_records[open_frame] != 0 && (step_idle[s] || !step_first[s]);
  endfunction

  // one step: the open frame, then the close request and the new frame's SOF at a set edge after its data phase
  task automatic run_step(input bit idle, input int phase, input int offset);
    longint sampled;
    longint taken;
    longint sof;
    int rows;
    int transfers_before;
    logic [31:0] value;
    int s;
    s = steps;
    step_idle[s] = idle;
    step_phase[s] = phase;
    step_first[s] = 1'b0;

    if (idle)
      bus_write(ADDR_CTRL, CTRL_INSPECT);
    bus_write(ADDR_COMMAND, COMMAND_CLEAR);
    wait_status_clear(STATUS_PENDING, 50, taken);

    // open frame: the last step's new frame where it is still open, else one line
    if (frame_open) begin
      step_frame[s] = (frames_sent - 1) % 256;
      step_open_rows[s] = ROWS;
      step_open_band[s] = 0;
      step_open_sofs[s] = 0;
    end else begin
      step_frame[s] = frames_sent % 256;
      send_frame(pix_cycle + 2, 1, -1, sampled, rows);
      step_open_rows[s] = 1;
      step_open_band[s] = 1024;
      step_open_sofs[s] = 1;
    end
    wait_clocks(GAP_CLOCKS);

    // realign the fabric clock for this phase
    fab_phase_ns = period_ns * (phase + 0.3) / phases;
    fab_realign = 1'b1;
    wait (!fab_realign);
    @(posedge fab_clk);

    transfers_before = data_phases;
    fork
      begin
        bus_write(idle ? ADDR_CTRL : ADDR_COMMAND, idle ? CTRL_IDLE : COMMAND_FLUSH);
        wait_status_clear(STATUS_PENDING, 50, taken);
      end
      begin
        wait (data_phases > transfers_before);
        step_write_cycle[s] = data_phase_cycle;
        step_relation[s] = data_phase_relation;
        sof = data_phase_cycle + offset;
        send_frame(sof, ROWS, s, sampled, rows);
        step_sof_cycle[s] = sampled;
        step_new_rows[s] = rows;
        if (sampled != sof)
          fail($sformatf("step %0d: SOF sampled at edge %0d after the data phase, %0d asked", s,
                         sampled - data_phase_cycle, offset));
      end
    join
    step_taken_cycle[s] = taken;
    wait_clocks(TAIL_CLOCKS);

    bus_read(ADDR_BAND_PIXELS, value);
    step_band[s] = value;
    bus_read(ADDR_FRAMES, value);
    step_frames[s] = value;
    frame_open = !idle && step_first[s];

    // idle must be active before inspect is written again, so that no later set replaces it first
    if (idle)
      wait_status_clear(32'h0000_0003, 400, taken);
    steps++;
  endtask

  // order of one step from its records and counters
  int before_seen [0:1];
  int after_seen [0:1];
  int edge_seen = 0;

  function automatic void judge_step(int s);
    int open_frame;
    int new_frame;
    int open_windows;
    longint offset;
    longint new_band;
    longint bound;
    string kind;
    string order;
    string new_outcome;
    string verdict;
    string open_outcome;
    logic [63:0] open_record;
    logic [63:0] new_record;
    int errors_before;
    errors_before = errors;
    open_frame = step_frame[s];
    new_frame = (open_frame + 1) % 256;
    open_windows = step_open_rows[s] == ROWS ? FRAME_WINDOWS : 0;
    offset = step_sof_cycle[s] - step_write_cycle[s];
    new_band = longint'(step_band[s]) - step_open_band[s];
    kind = "flush";
    if (step_idle[s])
      kind = "idle";
    open_record = end_record[open_frame];
    new_record = end_record[new_frame];

    // band beats of the new frame up to the edge by which STATUS showed the set taken
    bound = step_taken_cycle[s] - step_sof_cycle[s] + 1 - OVERLAP_PIXELS;
    if (bound < 0)
      bound = 0;

    if (end_records[open_frame] != 1 || open_record[55:40] != open_windows || open_record[39:24] != 0)
      fail($sformatf("step %0d: open frame %0d gave %0d end-of-frame records, the last %016h, where one with %0d written and 0 dropped is due",
                     s, open_frame, end_records[open_frame], open_record, open_windows));
    if (step_frames[s] != step_open_sofs[s] + 1)
      fail($sformatf("step %0d: FRAMES reads %0d, %0d SOF beats were sent since the clear", s, step_frames[s],
                     step_open_sofs[s] + 1));

    if (open_record[2]) begin
      order = "before";
      before_seen[step_idle[s]]++;
      if (!step_idle[s]) begin
        new_outcome = $sformatf("judged in full, %0d written", new_record[55:40]);
        if (step_new_rows[s] != ROWS || end_records[new_frame] != 1 || new_record[55:40] != FRAME_WINDOWS ||
            new_record[39:24] != 0)
          fail($sformatf("step %0d: open frame closed with bit 2 (flush first), so new frame %0d of %0d lines must be judged in full, but it gave %0d end-of-frame records, the last %016h (%0d written)",
                         s, new_frame, step_new_rows[s], end_records[new_frame], new_record, new_record[55:40]));
      end else begin
        new_outcome = "ran idle, no record";
        if (end_records[new_frame] != 0 || window_records[new_frame] != 0)
          fail($sformatf("step %0d: open frame closed with bit 2 (idle first), so new frame %0d must run idle, but it gave %0d window and %0d end-of-frame records",
                         s, new_frame, window_records[new_frame], end_records[new_frame]));
      end
      if (new_band != 1024 * step_new_rows[s])
        fail($sformatf("step %0d: open frame closed with bit 2 (%s first), so new frame %0d must count its %0d band pixels, BAND_PIXELS shows %0d",
                       s, kind, new_frame, 1024 * step_new_rows[s], new_band));
    end else if (step_idle[s] && end_records[new_frame] == 0) begin
      order = "after, at the SOF edge";
      edge_seen++;
      after_seen[1]++;
      new_outcome = "ran idle, no record";
      if (window_records[new_frame] != 0)
        fail($sformatf("step %0d: new frame %0d ran idle from its SOF but gave %0d window records", s, new_frame,
                       window_records[new_frame]));
      if (new_band != 0)
        fail($sformatf("step %0d: new frame %0d ran idle from its SOF, so only its SOF beat (an overlap pixel) counts, but BAND_PIXELS shows %0d band pixels of it",
                       s, new_frame, new_band));
      if (step_taken_cycle[s] < step_sof_cycle[s])
        fail($sformatf("step %0d: STATUS showed the set taken by edge %0d, before the SOF edge %0d, yet the open frame closed with bit 2 clear",
                       s, step_taken_cycle[s], step_sof_cycle[s]));
    end else begin
      order = "after";
      after_seen[step_idle[s]]++;
      new_outcome = $sformatf("closed with bit 2, %0d written, band pixels at most %0d", new_record[55:40], bound);
      if (end_records[new_frame] != 1 || !new_record[2] || new_record[55:40] != 0 || new_record[39:24] != 0)
        fail($sformatf("step %0d: open frame closed by the SOF with bit 2 clear (%s after), so new frame %0d must be closed with bit 2 and nothing written, but it gave %0d end-of-frame records, the last %016h",
                       s, kind, new_frame, end_records[new_frame], new_record));
      if (new_band < 0 || new_band > bound)
        fail($sformatf("step %0d: new frame %0d counts %0d band pixels, where 0 to %0d were sent by the edge at which STATUS showed the set taken",
                       s, new_frame, new_band, bound));
      if (step_taken_cycle[s] < step_sof_cycle[s])
        fail($sformatf("step %0d: STATUS showed the set taken by edge %0d, before the SOF edge %0d, yet the open frame closed with bit 2 clear",
                       s, step_taken_cycle[s], step_sof_cycle[s]));
    end

    verdict = "ok";
    if (errors != errors_before)
      verdict = "FAIL";
    open_outcome = "closed by the SOF";
    if (open_record[2])
      open_outcome = "closed with bit 2";
    $display("step %0d %s phase %0d (data phase %0.3f ns after pix_clk) SOF at edge %0d: %s | open frame %0d of %0d lines %s, %0d written | new frame %0d of %0d lines %s | new band pixels %0d | %s",
             s, kind, step_phase[s], step_relation[s], offset, order, open_frame, step_open_rows[s],
             open_outcome, open_record[55:40], new_frame, step_new_rows[s], new_outcome, new_band, verdict);
  endfunction

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = MAX_STEPS * (ROWS * LINE_BEATS + 4000) * period_ns + 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns, at step %0d", limit_ns, steps));
    finish_bench();
  end

  // main sequence
  initial begin
    longint taken;
    foreach (end_records[f]) begin
      end_records[f] = 0;
      window_records[f] = 0;
      end_record[f] = 64'h0;
    end
    before_seen[0] = 0;
    before_seen[1] = 0;
    after_seen[0] = 0;
    after_seen[1] = 0;

    // both resets, longer than the minimum of 8 fabric cycles
    #400;
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checks_armed = 1'b1;
    wait_status_clear(STATUS_PIX_RESET | STATUS_PENDING, 200, taken);

    // recipe 0 of zero templates with zero energies, so every template is flagged and never matches
    for (int bank = 0; bank < 4; bank++)
      for (int word = 0; word < 56; word++)
        bus_write(ADDR_TEMPLATE + 16'((bank << 11) + (word << 2)), 32'h0);
    for (int word = 448; word < 476; word++)
      bus_write(ADDR_TEMPLATE + 16'(word << 2), 32'h0);

    // every window that is not flat gives a record
    bus_write(ADDR_THRESHOLD, 32'd255);
    bus_write(ADDR_CONTRAST, 32'd0);
    bus_write(ADDR_CTRL, CTRL_INSPECT);
    wait_status_clear(STATUS_PENDING, 50, taken);

    // flush sweep, then idle sweep
    // The first phase steps over every offset. The later phases step over
    // the offsets around the first phase's crossing, which is where the
    // phase can move it, so the run stays short.
    for (int kind = 0; kind < 2; kind++) begin
      int crossing;
      int first;
      int last;
      crossing = -1;
      for (int phase = 0; phase < phases; phase++) begin
        first = FIRST_OFFSET;
        last = FIRST_OFFSET + OFFSETS - 1;
        if (phase > 0) begin
          if (crossing < 0)
            break;
          first = crossing - WINDOW_OFFSETS < FIRST_OFFSET ? FIRST_OFFSET : crossing - WINDOW_OFFSETS;
          last = crossing + WINDOW_OFFSETS;
        end
        for (int offset = first; offset <= last; offset++) begin
          run_step(kind == 1, phase, offset);
          if (phase == 0 && crossing < 0 && step_first[steps - 1])
            crossing = offset;
        end
      end
    end
    if (frame_open)
      bus_write(ADDR_COMMAND, COMMAND_FLUSH);

    // last records
    wait_clocks(2000);
    for (int s = 0; s < steps; s++)
      judge_step(s);
    for (int f = frames_sent; f < 256; f++)
      if (end_records[f] != 0 || window_records[f] != 0)
        fail($sformatf("records of frame %0d, which was never sent", f));

    for (int kind = 0; kind < 2; kind++) begin
      string name;
      string edges;
      name = "flush";
      edges = "";
      if (kind == 1) begin
        name = "idle";
        edges = $sformatf(" (%0d of them at the SOF edge)", edge_seen);
      end
      $display("%s sweep: %0d steps before the SOF, %0d after%s", name, before_seen[kind], after_seen[kind], edges);
      if (before_seen[kind] == 0 || after_seen[kind] == 0)
        fail($sformatf("the %s sweep did not cross the SOF edge", name));
    end
    if (edge_seen == 0)
      fail("no idle step was taken at the edge of the SOF beat");
    $display("%0d records taken, %0d pix_clk cycles", records_taken, pix_cycle);
    finish_bench();
  end

endmodule
