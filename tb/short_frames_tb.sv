`timescale 1ns/1ps

module short_frames_tb;

  localparam real FAB_PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int LINE_BEATS = 1024;
  localparam int ROWS = 8;
  localparam int LEARN_ROWS = 16;
  // an 8-row frame completes the 64 full-scale windows of row 7 and no half-scale window
  localparam int FRAME_WINDOWS = 64;
  localparam int LONGEST_STREAM = 1000;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_CASES = 512;
  localparam int MAX_WRITES = 512;
  localparam int MAX_PRINTED = 80;
  localparam int AHB_TIMEOUT = 2000;
  localparam int START_CLOCKS = 40;
  localparam int QUIET_CLOCKS = 300;
  localparam int TAIL_CLOCKS = 1500;
  localparam int STATUS_LAG_CLOCKS = 10;
  // every event of an energy-load case comes this soon after A's SOF, within the 657-clock load
  localparam int LOAD_CLOCKS = 550;
  // A's drain ends between these clocks before and after its last window record, whose last
  // pair reaches the normalizer 6 clocks ahead of the record (8 on the grade)
  localparam int DRAIN_BEFORE = 8;
  localparam int DRAIN_AFTER = 8;
  // in the held-load drain J's SOF comes this many clocks before A's energy load ends, and at least
  // JOIN_LEAD clocks ahead of A's end-of-frame record, which leaves when S1 opens
  localparam int JOIN_AHEAD = 100;
  localparam int JOIN_LEAD = 50;
  // L's SOF is swept over these clocks, counted from two energy loads after A's SOF
  localparam int JOIN_FIRST = -8;
  localparam int JOIN_LAST = 16;
  localparam int MAX_SWEEPS = 8;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_CONTRAST = 16'h000c;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_LEARN_ARM = 16'h0020;
  localparam logic [15:0] ADDR_LEARN_POS = 16'h0040;
  localparam logic [15:0] ADDR_FRAMES = 16'h0098;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h4000;

  // overlap 0 in every mode, so a line is 1,024 beats, with learn on recipe 1 and inspect on recipe 0
  localparam logic [31:0] CTRL_IDLE = 32'h0000_0000;
  localparam logic [31:0] CTRL_INSPECT = 32'h0000_0001;
  localparam logic [31:0] CTRL_LEARN = 32'h0000_0012;
  localparam logic [31:0] COMMAND_FLUSH = 32'h0000_0001;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;
  localparam logic [31:0] STATUS_LEARN_BUSY = 32'h0000_0010;
  localparam logic [31:0] STATUS_LINE_ERROR = 32'h0000_0080;
  localparam logic [31:0] ALL_SLOTS = 32'h0000_3fff;

  // groups of cases
  localparam int GROUP_ONE_BEAT = 0;
  localparam int GROUP_QUIET = 1;
  localparam int GROUP_THREE = 2;
  localparam int GROUP_LONGER = 3;
  localparam int GROUP_CLOSES = 4;
  localparam int GROUP_JOIN = 5;
  localparam int GROUPS = 6;

  // what the run of short frames waits behind
  localparam int DRAIN_WINDOWS = 0;
  localparam int DRAIN_LEARN = 1;
  localparam int DRAIN_LOAD = 2;
  localparam int DRAIN_NONE = 3;
  localparam int DRAIN_HELD = 4;

  // place of a frame in its case
  localparam int ROLE_PRE = 0;
  localparam int ROLE_RUN = 1;
  localparam int ROLE_LONG = 2;

  // run options
  real period_ns = 13.333;
  bit edge_undefined = 1'b0;
  int load_clocks = 657;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    // The 90 MHz grade runs at 11.111 ns, and its energy load takes 757 clocks.
    if (period_ns < 12.0)
      load_clocks = 757;
    // At OVERLAP 0 the base revision leaves the window at p = 1022 undefined.
    if ($value$plusargs("revision=%s", text))
      edge_undefined = text == "base";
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

  // the simulator ends at $finish only once the process waits, so the failing branch stands apart
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("bench: error at %0.3f ns: %s", $realtime, message);
    else if (errors == MAX_PRINTED + 1)
      $display("bench: further errors are counted, not printed");
  endfunction

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  initial begin
    #3.0;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge pix_clk)
    pix_cycle++;

  // outputs known once reset has acted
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
  longint answer_cycle = 0;

  task automatic wait_ready(input logic [15:0] address, input string what, output bit error);
    int waited;
    bit ready;
    waited = 0;
    forever begin
      @(negedge fab_clk);
      ready = ahb_hready === 1'b1;
      error = ahb_hresp === 1'b1;
      answer_cycle = pix_cycle;
      @(posedge fab_clk);
      waited++;
      if (ready)
        break;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("time-out: hready low for %0d cycles at the %s of 0x%04h", waited, what, address));
        finish_bench();
      end
    end
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit ignored;

    // address phase
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    wait_ready(address, "address phase", ignored);

    // data phase
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    wait_ready(address, "data phase", error);
    rdata = ahb_hrdata;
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

  // setting writes: F flush, D idle, I inspect, L learn, A learn arm of every slot
  function automatic string write_names(string kinds);
    string text;
    text = "";
    for (int i = 0; i < kinds.len(); i++) begin
      if (i > 0)
        text = {text, " "};
      case (kinds[i])
        "F": text = {text, "flush"};
        "D": text = {text, "idle"};
        "I": text = {text, "inspect"};
        "L": text = {text, "learn"};
        default: text = {text, "arm"};
      endcase
    end
    return text;
  endfunction

  function automatic logic [15:0] setting_address(byte kind);
    case (kind)
      "F": return ADDR_COMMAND;
      "A": return ADDR_LEARN_ARM;
      default: return ADDR_CTRL;
    endcase
  endfunction

  function automatic logic [31:0] setting_data(byte kind);
    case (kind)
      "F": return COMMAND_FLUSH;
      "A": return ALL_SLOTS;
      "D": return CTRL_IDLE;
      "I": return CTRL_INSPECT;
      default: return CTRL_LEARN;
    endcase
  endfunction

  // the writes of the run, each known taken after the edge that sampled its
  // address phase and by the answer of the first STATUS read that shows PENDING clear
  byte write_kind [0:MAX_WRITES-1];
  int write_frame [0:MAX_WRITES-1];
  longint write_address [0:MAX_WRITES-1];
  longint write_taken [0:MAX_WRITES-1];
  int writes = 0;

  // back to back, each address phase in the data phase of the one before
  task automatic issue_writes(input string kinds, input int frame, output longint taken);
    int first;
    bit error;
    first = writes;
    for (int i = 0; i < kinds.len(); i++) begin
      #1;
      if (i > 0)
        ahb_hwdata = setting_data(kinds[i - 1]);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = setting_address(kinds[i]);
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      wait_ready(ahb_haddr, "setting write", error);
      if (i > 0 && error)
        fail($sformatf("%s write got ERROR", write_names(kinds.substr(i - 1, i - 1))));
      if (writes == MAX_WRITES)
        $fatal(1, "more than %0d setting writes", MAX_WRITES);
      write_kind[writes] = kinds[i];
      write_frame[writes] = frame;
      write_address[writes] = pix_cycle;
      writes++;
    end
    #1;
    ahb_hwdata = setting_data(kinds[kinds.len() - 1]);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    wait_ready(ADDR_CTRL, "setting write", error);
    if (error)
      fail($sformatf("%s write got ERROR", write_names(kinds.substr(kinds.len() - 1, kinds.len() - 1))));
    wait_status_clear(STATUS_PENDING, 60, taken);
    for (int w = first; w < writes; w++)
      write_taken[w] = taken;
  endtask

  // frame table, one entry a frame in the order sent, so the index modulo 256 is the frame number
  int frame_lines [0:MAX_FRAMES-1];
  int frame_beats [0:MAX_FRAMES-1];
  int frame_gap [0:MAX_FRAMES-1];
  string frame_writes [0:MAX_FRAMES-1];
  int frame_delay [0:MAX_FRAMES-1];
  int frame_case [0:MAX_FRAMES-1];
  // earliest SOF edge counted from the SOF of the case's first frame, 0 for none
  int frame_at [0:MAX_FRAMES-1];
  int frames = 0;

  longint sof_edge [0:MAX_FRAMES-1];
  longint last_edge [0:MAX_FRAMES-1];
  longint beat_count [0:MAX_FRAMES-1];
  // earliest edge for a frame's SOF, 0 while it is not known
  longint allowed [0:MAX_FRAMES-1];

  // case table
  string case_name [0:MAX_CASES-1];
  int case_group [0:MAX_CASES-1];
  int case_drain [0:MAX_CASES-1];
  int case_first [0:MAX_CASES-1];
  int case_run_first [0:MAX_CASES-1];
  int case_run_count [0:MAX_CASES-1];
  int case_long [0:MAX_CASES-1];
  logic [31:0] case_status [0:MAX_CASES-1];
  int case_sweep [0:MAX_CASES-1];
  int cases = 0;

  function automatic void begin_case(int group, int drain, string name);
    case_group[cases] = group;
    case_drain[cases] = drain;
    case_name[cases] = name;
    case_first[cases] = frames;
    case_run_first[cases] = -1;
    case_run_count[cases] = 0;
    case_long[cases] = -1;
    case_status[cases] = 32'h0;
    case_sweep[cases] = -1;
    cases++;
  endfunction

  function automatic void add_frame(int role, int lines, int beats, int gap, string kinds, int delay);
    int c;
    c = cases - 1;
    if (frames == MAX_FRAMES)
      $fatal(1, "more than %0d frames", MAX_FRAMES);
    frame_lines[frames] = lines;
    frame_beats[frames] = beats;
    frame_gap[frames] = gap;
    frame_writes[frames] = kinds;
    frame_delay[frames] = delay;
    frame_case[frames] = c;
    frame_at[frames] = 0;
    if (role == ROLE_RUN) begin
      if (case_run_first[c] < 0)
        case_run_first[c] = frames;
      case_run_count[c]++;
    end
    if (role == ROLE_LONG) begin
      if (case_run_first[c] < 0)
        case_run_first[c] = frames;
      case_long[c] = frames;
    end
    frames++;
  endfunction

  function automatic void short_frame(int beats, string kinds = "");
    add_frame(ROLE_RUN, 0, beats, 0, kinds, 1);
  endfunction

  function automatic void long_frame(string kinds = "", int delay = 1);
    add_frame(ROLE_LONG, ROWS, 0, 0, kinds, delay);
  endfunction

  // a case whose run waits behind the windows of the long frame before it
  function automatic void windows_case(int group, string name, int count, int beats [16]);
    begin_case(group, DRAIN_WINDOWS, name);
    for (int i = 0; i < count; i++)
      short_frame(beats[i]);
    long_frame();
  endfunction

  // a case whose run waits behind the energy load of a short inspect frame A that opens at once
  function automatic void load_case(int group, string name, string after_a);
    begin_case(group, DRAIN_LOAD, name);
    add_frame(ROLE_PRE, 0, 8, QUIET_CLOCKS, after_a, 1);
  endfunction

  // a case whose run waits behind the post-processing of a learn of all 14 slots
  function automatic void learn_case(int group, string name);
    int previous;
    previous = frames - 1;
    if (frame_writes[previous] != "")
      $fatal(1, "learn case %s after a frame with writes", name);
    frame_writes[previous] = "AL";
    frame_delay[previous] = LINE_BEATS;
    begin_case(group, DRAIN_LEARN, name);
    add_frame(ROLE_PRE, ROWS, 0, 0, "", 1);
    add_frame(ROLE_PRE, LEARN_ROWS, 0, 0, "I", 3 * LINE_BEATS);
  endfunction

  // sweeps of L's SOF in the held-load drain
  string sweep_name [0:MAX_SWEEPS-1];
  int sweeps = 0;

  // A inspect of 8 beats that opens at once, S1 inspect held behind A's energy load, then short
  // frames in the modes of skipped, J inspect with join_writes, and L, whose SOF comes offset
  // clocks after two energy loads from A's SOF. S1's load is the drain that J and L wait behind.
  function automatic void join_case(int sweep, string skipped, string join_writes, int offset);
    string kinds;
    begin_case(GROUP_JOIN, DRAIN_HELD, $sformatf("%s, L's SOF at %s%0d", sweep_name[sweep], offset < 0 ? "-" : "+",
                                                 offset < 0 ? -offset : offset));
    case_sweep[cases - 1] = sweep;
    add_frame(ROLE_PRE, 0, 8, QUIET_CLOCKS, "", 1);
    kinds = {skipped, "I"};
    for (int i = 0; i < kinds.len(); i++)
      short_frame(3, kinds.substr(i, i));
    short_frame(3, join_writes);
    frame_at[frames - 1] = load_clocks - JOIN_AHEAD;
    long_frame();
    frame_at[frames - 1] = 2 * load_clocks + offset;
  endfunction

  function automatic void join_sweep(string name, string skipped, string join_writes);
    sweep_name[sweeps] = name;
    for (int offset = JOIN_FIRST; offset <= JOIN_LAST; offset++)
      join_case(sweeps, skipped, join_writes, offset);
    sweeps++;
  endfunction

  // pixel driver
  logic [31:0] noise = 32'h1234_5679;

  function automatic logic [7:0] next_pixel();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise[7:0];
  endfunction

  task automatic drive_beat(input int frame, input bit first, input bit last);
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tuser = first;
    s_axis_pix_tlast = last;
    s_axis_pix_tdata = next_pixel();
    if (first)
      sof_edge[frame] = pix_cycle + 1;
    last_edge[frame] = pix_cycle + 1;
    beat_count[frame]++;
    @(posedge pix_clk);
    #(DRIVE_NS);
  endtask

  task automatic stop_stream();
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(posedge pix_clk);
    #(DRIVE_NS);
  endtask

  function automatic bit sof_ready(int frame);
    longint first_sof;
    if (frame >= frames)
      return 1'b1;
    if (frame_at[frame] > 0) begin
      first_sof = sof_edge[case_first[frame_case[frame]]];
      if (first_sof == 0 || pix_cycle + 1 < first_sof + frame_at[frame])
        return 1'b0;
    end
    return allowed[frame] != 0 && pix_cycle + 1 >= allowed[frame];
  endfunction

  task automatic send_frames(input longint start);
    while (pix_cycle + 1 < start)
      wait_clocks(1);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && frame_gap[f] > 0) begin
        stop_stream();
        while (pix_cycle + 1 < last_edge[f - 1] + frame_gap[f] + 1)
          wait_clocks(1);
      end
      if (!sof_ready(f)) begin
        stop_stream();
        while (!sof_ready(f))
          wait_clocks(1);
      end
      if (frame_lines[f] > 0) begin
        for (int row = 0; row < frame_lines[f]; row++)
          for (int column = 0; column < LINE_BEATS; column++)
            drive_beat(f, row == 0 && column == 0, column == LINE_BEATS - 1);
      end else begin
        // a line with no tlast that runs on until the next SOF may come
        int sent;
        sent = 0;
        while (sent < frame_beats[f] || (!sof_ready(f + 1) && sent < LONGEST_STREAM)) begin
          drive_beat(f, sent == 0, 1'b0);
          sent++;
        end
      end
    end
    stop_stream();
  endtask

  // bus side: the writes of each frame after its SOF, and the STATUS read of a learn case
  task automatic run_bus();
    longint taken;
    longint last_event;
    for (int f = 0; f < frames; f++) begin
      int c;
      c = frame_case[f];
      wait (sof_edge[f] != 0);
      last_event = sof_edge[f];
      if (frame_writes[f] != "") begin
        wait (pix_cycle >= sof_edge[f] + frame_delay[f]);
        @(posedge fab_clk);
        issue_writes(frame_writes[f], f, taken);
        if (f + 1 < frames)
          allowed[f + 1] = taken + 2;
        last_event = taken;
      end

      // learn post-processing must still run after the last event of the run
      if (case_drain[c] == DRAIN_LEARN && f + 1 == case_long[c]) begin
        wait (sof_edge[f + 1] != 0);
        if (sof_edge[f + 1] > last_event)
          last_event = sof_edge[f + 1];
        wait (pix_cycle >= last_event + STATUS_LAG_CLOCKS);
        @(posedge fab_clk);
        bus_read(ADDR_STATUS, case_status[c]);
      end
    end
  endtask

  // record monitor
  logic [63:0] got_data [$];
  bit got_last [$];
  longint got_cycle [$];

  always @(negedge pix_clk) begin
    if (checks_armed && m_axis_def_tvalid === 1'b1 && m_axis_def_tready && !$isunknown(m_axis_def_tdata)) begin
      got_data.push_back(m_axis_def_tdata);
      got_last.push_back(m_axis_def_tlast);
      got_cycle.push_back(pix_cycle);
    end
  end

  // modes and closes, from the order of SOFs and taken sets
  // A frame runs in the mode taken last before its SOF. A flush or idle closes
  // the frame of the last SOF before it, and bit 2 counts only for inspect frames.
  byte frame_mode [0:MAX_FRAMES-1];
  bit frame_closed [0:MAX_FRAMES-1];

  function automatic void model_modes();
    byte taken;
    taken = "I";
    for (int f = 0; f < frames; f++) begin
      frame_mode[f] = taken;
      frame_closed[f] = 1'b0;
      for (int i = 0; i < frame_writes[f].len(); i++) begin
        byte kind;
        kind = frame_writes[f][i];
        if (kind == "F" || kind == "D")
          frame_closed[f] = 1'b1;
        if (kind == "D" || kind == "I" || kind == "L")
          taken = kind;
      end
    end
  endfunction

  function automatic int expected_windows(int f);
    return frame_lines[f] > 0 && frame_mode[f] == "I" ? FRAME_WINDOWS : 0;
  endfunction

  function automatic logic [63:0] end_record(int first, int last, int written, bit closed, bit merged);
    return {8'(first), 16'(written), 16'h0, 9'h0, 8'(last), 4'h0, closed, merged, 1'b1};
  endfunction

  // the shared or own record of frames first .. last, if any of them is an inspect frame
  function automatic void group_record(int first, int last, ref logic [63:0] values [$]);
    int first_inspect;
    int last_inspect;
    int inspect;
    bit closed;
    first_inspect = -1;
    last_inspect = -1;
    inspect = 0;
    closed = 1'b0;
    for (int f = first; f <= last; f++) begin
      if (frame_mode[f] != "I")
        continue;
      if (first_inspect < 0)
        first_inspect = f;
      last_inspect = f;
      inspect++;
      closed |= frame_closed[f];
    end
    if (inspect > 0)
      values.push_back(end_record(first_inspect, last_inspect, 0, closed, inspect > 1));
  endfunction

  // records of a run of m short frames S1 .. Sm when A's drain ends after k of the SOFs of
  // S1 .. Sm and the long frame. S1 is held when the drain ends after S2's SOF, and every
  // later frame that an SOF ends before the long frame opens is skipped. When the drain
  // ends before S2's SOF, S1 opens as the newest frame and S2 is held behind its energy load.
  function automatic void run_records(int run, int m, int k, ref logic [63:0] values [$]);
    if (m == 0)
      return;
    group_record(run, run, values);
    if (m == 1)
      return;
    if (k >= 3) begin
      group_record(run + 1, run + m - 1, values);
      return;
    end
    group_record(run + 1, run + 1, values);
    if (m > 2)
      group_record(run + 2, run + m - 1, values);
  endfunction

  // record checks
  int next_record = 0;
  int merged_seen = 0;
  longint last_window_cycle [0:MAX_FRAMES-1];
  string seen_text;

  function automatic string record_text(logic [63:0] data);
    string text;
    text = $sformatf("%0d-%0d %0d", data[63:56], data[14:7], data[55:40]);
    if (data[39:24] != 0)
      text = {text, $sformatf(" dropped %0d", data[39:24])};
    if (data[2])
      text = {text, " bit 2"};
    if (data[1])
      text = {text, " merged"};
    return text;
  endfunction

  function automatic string joined(string text, string item, string separator = ", ");
    if (text == "")
      return item;
    return {text, separator, item};
  endfunction

  function automatic string records_text(logic [63:0] values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = joined(text, record_text(values[i]));
    if (text == "")
      return "none";
    return text;
  endfunction

  // frame number distance from the frame f, in 0 .. 255
  function automatic int frame_after(logic [7:0] number, int f);
    return (int'(number) - f) & 255;
  endfunction

  // a window of row 7 judged on recipe 0, whose slots are all flagged
  function automatic int window_index(logic [63:0] data, int f);
    if (data[63:48] != 16'd7 || data[37] || data[36:34] != 3'd0 || data[33:18] != 16'd0 ||
        data[17:15] != 3'd0 || data[14:7] != 8'(f) || data[6:0] != 7'b0000010)
      return -1;
    if (data[47:38] % 16 != 14)
      return -1;
    return data[47:38] / 16;
  endfunction

  // the window records of frame f and its own end-of-frame record
  function automatic void take_frame(string name, int f, int windows, bit closed);
    bit seen [0:FRAME_WINDOWS-1];
    int count;
    logic [63:0] expected;
    foreach (seen[i])
      seen[i] = 1'b0;
    count = 0;
    last_window_cycle[f] = 0;
    while (next_record < got_data.size() && !got_last[next_record]) begin
      logic [63:0] data;
      int index;
      data = got_data[next_record];
      index = window_index(data, f);
      // a window record of a later frame stays for the later check
      if (frame_after(data[14:7], f) > 0 && frame_after(data[14:7], f) < 64)
        break;
      if (data[14:7] != 8'(f))
        fail($sformatf("%s: window record %016h of frame %0d where the records of frame %0d are due", name, data,
                       data[14:7], f % 256));
      else if (windows == 0)
        fail($sformatf("%s: window record %016h of frame %0d, which has no window", name, data, f % 256));
      else if (index < 0)
        fail($sformatf("%s: window record %016h is not a window of row 7, template 0, score 0, recipe 0, flagged",
                       name, data));
      else if (seen[index])
        fail($sformatf("%s: window record %016h came twice", name, data));
      else begin
        seen[index] = 1'b1;
        count++;
        last_window_cycle[f] = got_cycle[next_record];
      end
      next_record++;
    end
    for (int i = 0; i < windows; i++)
      if (!seen[i] && !(edge_undefined && i == FRAME_WINDOWS - 1))
        fail($sformatf("%s: no window record of frame %0d at p = %0d", name, f % 256, 16 * i + 14));
    seen_text = joined(seen_text, $sformatf("%0d windows", count));
    if (next_record >= got_data.size()) begin
      fail($sformatf("%s: no end-of-frame record of frame %0d", name, f % 256));
      return;
    end
    if (!got_last[next_record]) begin
      fail($sformatf("%s: window record %016h of frame %0d where the end-of-frame record of frame %0d is due", name,
                     got_data[next_record], got_data[next_record][14:7], f % 256));
      return;
    end
    expected = end_record(f, f, count, closed, 1'b0);
    if (got_data[next_record] != expected) begin
      fail($sformatf("%s: end-of-frame record %016h (%s) where %016h (%s) is due", name, got_data[next_record],
                     record_text(got_data[next_record]), expected, record_text(expected)));
      // a record of a later frame stays for the later check
      if (frame_after(got_data[next_record][63:56], f) > 0 && frame_after(got_data[next_record][63:56], f) < 64)
        return;
    end
    seen_text = {seen_text, ", ", record_text(got_data[next_record])};
    next_record++;
  endfunction

  // end-of-frame records with no window before them, which must equal one of the alternatives
  function automatic int take_alternatives(string name, int first, int count, logic [63:0] values [$],
                                           int lengths [$]);
    int start;
    int matched;
    string text;
    start = 0;
    matched = -1;
    foreach (lengths[a]) begin
      bit equal;
      equal = next_record + lengths[a] <= got_data.size();
      for (int i = 0; equal && i < lengths[a]; i++)
        equal = got_last[next_record + i] && got_data[next_record + i] == values[start + i];
      if (equal) begin
        matched = a;
        break;
      end
      start += lengths[a];
    end
    if (matched >= 0) begin
      for (int i = 0; i < lengths[matched]; i++) begin
        seen_text = joined(seen_text, record_text(got_data[next_record]));
        if (got_data[next_record][1])
          merged_seen++;
        next_record++;
      end
      return matched;
    end

    // no match: report, then pass over the end-of-frame records of these frames and of earlier ones
    text = "";
    start = 0;
    foreach (lengths[a]) begin
      logic [63:0] one [$];
      for (int i = 0; i < lengths[a]; i++)
        one.push_back(values[start + i]);
      text = joined(text, {"(", records_text(one), ")"}, " or ");
      start += lengths[a];
    end
    begin
      logic [63:0] seen [$];
      while (next_record < got_data.size() && got_last[next_record] &&
             !(frame_after(got_data[next_record][63:56], first + count) < 64)) begin
        seen.push_back(got_data[next_record]);
        seen_text = joined(seen_text, record_text(got_data[next_record]));
        next_record++;
      end
      fail($sformatf("%s: end-of-frame records (first-last, written) of frames %0d to %0d: %s due, %s seen", name,
                     first % 256, (first + count - 1) % 256, text, records_text(seen)));
    end
    return -1;
  endfunction

  // results
  int group_cases [0:GROUPS-1];
  int group_failed [0:GROUPS-1];
  int group_merged [0:GROUPS-1];
  int group_windows [0:GROUPS-1];
  int group_either [0:GROUPS-1];
  int group_held [0:GROUPS-1];
  longint group_least_margin [0:GROUPS-1];
  longint group_most_margin [0:GROUPS-1];

  // per sweep: L's SOF counted back from S1's end-of-frame record, and whether J was skipped or opened
  int sweep_cases [0:MAX_SWEEPS-1];
  int sweep_skipped [0:MAX_SWEEPS-1];
  int sweep_opened [0:MAX_SWEEPS-1];
  longint sweep_least [0:MAX_SWEEPS-1];
  longint sweep_most [0:MAX_SWEEPS-1];
  longint sweep_least_skipped [0:MAX_SWEEPS-1];
  longint sweep_most_opened [0:MAX_SWEEPS-1];

  function automatic string group_name(int group);
    case (group)
      GROUP_ONE_BEAT: return "one-beat frame behind a drain";
      GROUP_QUIET: return "short frames after a quiet time";
      GROUP_THREE: return "two short frames in one drain";
      GROUP_LONGER: return "three and more short frames in one drain";
      GROUP_JOIN: return "short frames skipped next to the newest frame's opening";
      default: return "closes and modes in a run";
    endcase
  endfunction

  function automatic string drain_name(int drain);
    case (drain)
      DRAIN_WINDOWS: return "windows drain";
      DRAIN_LEARN: return "learn drain";
      DRAIN_LOAD: return "energy-load drain";
      DRAIN_HELD: return "held-load drain";
      default: return "no drain";
    endcase
  endfunction

  function automatic void judge_case(int c);
    int errors_before;
    int merged_before;
    int run;
    int m;
    int previous;
    int long_frame_index;
    int matched;
    int group;
    longint drain_margin;
    logic [63:0] values [$];
    int lengths [$];
    string labels [$];
    string name;
    string verdict;
    string timing;
    string outcome;
    int held_record;
    errors_before = errors;
    merged_before = merged_seen;
    group = case_group[c];
    run = case_run_first[c];
    m = case_run_count[c];
    long_frame_index = case_long[c];
    previous = run - 1;
    name = $sformatf("case %0d (%s, %s, frames %0d to %0d)", c, case_name[c], drain_name(case_drain[c]),
                     case_first[c] % 256, long_frame_index % 256);
    seen_text = "";

    // frames ahead of the run open in turn
    for (int f = case_first[c]; f < run; f++)
      if (frame_mode[f] == "I")
        take_frame(name, f, expected_windows(f), frame_closed[f]);

    // the writes must fall between the SOFs that the case gives them
    for (int w = 0; w < writes; w++) begin
      int f;
      f = write_frame[w];
      if (frame_case[f] != c)
        continue;
      if (write_address[w] < sof_edge[f] || (f + 1 < frames && write_taken[w] >= sof_edge[f + 1]))
        fail($sformatf("%s: %s write (address phase after edge %0d, taken by edge %0d) not between the SOF edges %0d and %0d",
                       name, write_names($sformatf("%c", write_kind[w])), write_address[w], write_taken[w], sof_edge[f],
                       f + 1 < frames ? sof_edge[f + 1] : 0));
    end
    for (int f = case_first[c]; f <= long_frame_index; f++)
      if (beat_count[f] != last_edge[f] - sof_edge[f] + 1 ||
          (f > 0 && frame_gap[f] == 0 && frame_writes[f - 1] == "" && sof_edge[f] != last_edge[f - 1] + 1))
        fail($sformatf("%s: frame %0d was not sent back to back on consecutive clocks", name, f % 256));

    // the run: where A's drain ends decides which frames open
    drain_margin = 0;
    timing = "";
    case (case_drain[c])
      DRAIN_WINDOWS: begin
        longint window_end;
        int k_least;
        int k_most;
        window_end = last_window_cycle[previous];
        drain_margin = window_end - sof_edge[long_frame_index];
        if (window_end == 0)
          fail($sformatf("%s: no window record of frame %0d, whose drain the run waits behind", name, previous % 256));
        if ((group == GROUP_ONE_BEAT || group == GROUP_THREE) && sof_edge[m > 1 ? run + 1 : long_frame_index] >= window_end)
          fail($sformatf("%s: the second SOF of the run (edge %0d) does not come before A's last window record (edge %0d)",
                         name, sof_edge[m > 1 ? run + 1 : long_frame_index], window_end));
        k_least = 0;
        k_most = 0;
        for (int f = run; f <= long_frame_index; f++) begin
          if (sof_edge[f] <= window_end - DRAIN_BEFORE)
            k_least++;
          if (sof_edge[f] <= window_end + DRAIN_AFTER)
            k_most++;
        end
        for (int k = k_least; k <= k_most; k++) begin
          logic [63:0] one [$];
          int start;
          int found;
          run_records(run, m, k, one);
          found = -1;
          start = 0;
          foreach (lengths[a]) begin
            bit equal;
            equal = lengths[a] == one.size();
            for (int i = 0; equal && i < one.size(); i++)
              equal = values[start + i] == one[i];
            if (equal && found < 0)
              found = a;
            start += lengths[a];
          end
          if (found < 0) begin
            foreach (one[i])
              values.push_back(one[i]);
            lengths.push_back(one.size());
            if (k >= 3)
              labels.push_back("S2 and later skipped");
            else
              labels.push_back("S2 held");
          end
        end
        timing = $sformatf("long SOF +%0d after A's end, drain margin %0d, k %0d to %0d",
                           sof_edge[long_frame_index] - last_edge[previous], drain_margin, k_least, k_most);
      end
      DRAIN_LOAD: begin
        longint last_event;
        last_event = sof_edge[long_frame_index];
        for (int w = 0; w < writes; w++)
          if (frame_case[write_frame[w]] == c && write_frame[w] < long_frame_index && write_taken[w] > last_event)
            last_event = write_taken[w];
        drain_margin = sof_edge[previous] + LOAD_CLOCKS - last_event;
        if (drain_margin < 0)
          fail($sformatf("%s: the last event at edge %0d comes more than %0d clocks after A's SOF at edge %0d", name,
                         last_event, LOAD_CLOCKS, sof_edge[previous]));
        if (sof_edge[previous] - last_edge[previous - 1] <= QUIET_CLOCKS)
          fail($sformatf("%s: A's SOF came %0d clocks after the frame before it", name,
                         sof_edge[previous] - last_edge[previous - 1]));
        run_records(run, m, m + 1, values);
        lengths.push_back(values.size());
        timing = $sformatf("last event +%0d after A's SOF, load margin %0d", last_event - sof_edge[previous],
                           drain_margin);
      end
      DRAIN_LEARN: begin
        if ((case_status[c] & STATUS_LEARN_BUSY) == 0)
          fail($sformatf("%s: STATUS read %08h %0d clocks after the last event, so post-processing had ended", name,
                         case_status[c], STATUS_LAG_CLOCKS));
        run_records(run, m, m + 1, values);
        lengths.push_back(values.size());
        timing = $sformatf("long SOF +%0d after A's end, STATUS %08h after it", sof_edge[long_frame_index] -
                           last_edge[previous], case_status[c]);
      end
      DRAIN_HELD: begin
        int join_frame;
        longint opening;
        join_frame = long_frame_index - 1;
        if (sof_edge[previous] - last_edge[previous - 1] <= QUIET_CLOCKS)
          fail($sformatf("%s: A's SOF came %0d clocks after the frame before it", name,
                         sof_edge[previous] - last_edge[previous - 1]));

        // S1 must still wait at J's SOF, so that S2 is skipped
        opening = next_record > 0 ? got_cycle[next_record - 1] : 0;
        drain_margin = opening - sof_edge[join_frame];
        if (drain_margin < JOIN_LEAD)
          fail($sformatf("%s: J's SOF at edge %0d comes less than %0d clocks before A's end-of-frame record at edge %0d",
                         name, sof_edge[join_frame], JOIN_LEAD, opening));
        held_record = next_record;
        run_records(run, m, m + 1, values);
        lengths.push_back(values.size());
        timing = $sformatf("J's SOF +%0d, L's SOF +%0d after A's SOF, J's SOF %0d before A's record",
                           sof_edge[join_frame] - sof_edge[previous], sof_edge[long_frame_index] - sof_edge[previous],
                           drain_margin);
      end
      default: begin
        drain_margin = sof_edge[run] - last_window_cycle[previous];
        if (last_window_cycle[previous] == 0 || drain_margin < 100)
          fail($sformatf("%s: the run's SOF came %0d clocks after the last window record of the frame before", name,
                         drain_margin));
        run_records(run, m, 0, values);
        lengths.push_back(values.size());
        timing = $sformatf("quiet %0d clocks", sof_edge[run] - last_edge[previous] - 1);
      end
    endcase
    matched = take_alternatives(name, run, m, values, lengths);

    // S1's record leaves when S1's energy load ends, and J's follows at once only when J was skipped
    if (case_drain[c] == DRAIN_HELD && matched >= 0 && lengths[0] == 2) begin
      int sweep;
      longint margin;
      bit opened;
      sweep = case_sweep[c];
      margin = got_cycle[held_record] - sof_edge[long_frame_index];
      opened = got_cycle[held_record + 1] - got_cycle[held_record] > load_clocks / 2;
      if (opened)
        timing = {timing, $sformatf(", L's SOF %0d before S1's record, J opened", margin)};
      else
        timing = {timing, $sformatf(", L's SOF %0d before S1's record, J skipped", margin)};
      sweep_cases[sweep]++;
      if (sweep_cases[sweep] == 1 || margin < sweep_least[sweep])
        sweep_least[sweep] = margin;
      if (sweep_cases[sweep] == 1 || margin > sweep_most[sweep])
        sweep_most[sweep] = margin;
      if (opened) begin
        sweep_opened[sweep]++;
        if (sweep_opened[sweep] == 1 || margin > sweep_most_opened[sweep])
          sweep_most_opened[sweep] = margin;
      end else begin
        sweep_skipped[sweep]++;
        if (sweep_skipped[sweep] == 1 || margin < sweep_least_skipped[sweep])
          sweep_least_skipped[sweep] = margin;
      end
    end

    // the long frame after the run
    take_frame(name, long_frame_index, expected_windows(long_frame_index), frame_closed[long_frame_index]);

    // where the drain's end allows both outcomes, which one came
    outcome = "";
    if (case_drain[c] == DRAIN_WINDOWS) begin
      group_windows[group]++;
      if (group_windows[group] == 1 || drain_margin < group_least_margin[group])
        group_least_margin[group] = drain_margin;
      if (group_windows[group] == 1 || drain_margin > group_most_margin[group])
        group_most_margin[group] = drain_margin;
      if (lengths.size() > 1) begin
        group_either[group]++;
        if (matched >= 0) begin
          outcome = {", either outcome allowed: ", labels[matched]};
          if (labels[matched] == "S2 held")
            group_held[group]++;
        end
      end
    end

    verdict = "ok";
    if (errors != errors_before) begin
      verdict = "FAIL";
      group_failed[group]++;
    end
    group_cases[group]++;
    group_merged[group] += merged_seen - merged_before;
    $display("%s: %s | records: %s | %s%s", name, timing, seen_text, verdict, outcome);
  endfunction

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = 4.0e6 * period_ns + 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
    finish_bench();
  end

  // case list
  function automatic void make_cases();
    int beats [16];
    int spread [5];

    // one-beat frame B behind A of 8 lines, as the first frames after the resets
    begin_case(GROUP_ONE_BEAT, DRAIN_WINDOWS, "A of 8 lines, B of 1 beat, first frames after the resets");
    add_frame(ROLE_PRE, ROWS, 0, 0, "", 1);
    short_frame(1);
    long_frame();

    // two short frames B and C, nb and nc beats, then D of 8 lines
    spread = '{3, 8, 14, 20, 25};
    for (int nb = 3; nb <= 25; nb++)
      for (int s = 0; s < 5; s++) begin
        int nc;
        nc = spread[s];
        // B at frame number 255 once, with C at 0
        if (frames < 256 && frames % 256 >= 238 && frames % 256 <= 251) begin
          int count;
          count = 254 - frames % 256;
          foreach (beats[i])
            beats[i] = 1;
          windows_case(GROUP_LONGER, $sformatf("%0d short frames of 1 beat", count), count, beats);
        end
        if (frames == 255)
          windows_case(GROUP_ONE_BEAT, "B of 1 beat at frame number 255", 1, '{16{1}});
        beats[0] = nb;
        beats[1] = nc;
        windows_case(GROUP_THREE, $sformatf("B of %0d, C of %0d beats", nb, nc), 2, beats);
        if (nb == 14 && s == 2)
          windows_case(GROUP_ONE_BEAT, "B of 1 beat, later", 1, '{16{1}});
      end
    for (int nc = 3; nc <= 25; nc++)
      for (int s = 1; s < 4; s += 2) begin
        beats[0] = spread[s];
        beats[1] = nc;
        windows_case(GROUP_THREE, $sformatf("B of %0d, C of %0d beats", spread[s], nc), 2, beats);
      end

    // longer runs of short frames of equal length
    for (int count = 3; count <= 6; count++)
      for (int length = 1; length <= 3; length++) begin
        foreach (beats[i])
          beats[i] = length;
        windows_case(GROUP_LONGER, $sformatf("%0d short frames of %0d beats", count, length), count, beats);
      end
    for (int length = 4; length <= 16; length += 2) begin
      foreach (beats[i])
        beats[i] = length;
      windows_case(GROUP_LONGER, $sformatf("3 short frames of %0d beats", length), 3, beats);
    end
    for (int length = 5; length <= 11; length += 2) begin
      foreach (beats[i])
        beats[i] = length;
      windows_case(GROUP_LONGER, $sformatf("4 short frames of %0d beats", length), 4, beats);
      windows_case(GROUP_LONGER, $sformatf("5 short frames of %0d beats", length - 2), 5, beats);
    end

    // a long first frame, so that A's drain ends inside the run, up to before S2's SOF
    for (int first = 12; first <= 54; first += 3) begin
      beats = '{16{4}};
      beats[0] = first;
      windows_case(GROUP_LONGER, $sformatf("B of %0d beats, then 4 short frames of 4 beats", first), 5, beats);
    end
    windows_case(GROUP_LONGER, "12 short frames of 2 beats", 12, '{16{2}});

    // a flush inside a run in the windows drain
    begin_case(GROUP_CLOSES, DRAIN_WINDOWS, "B flushed, C of 3 beats");
    short_frame(3, "F");
    short_frame(3);
    long_frame();
    begin_case(GROUP_CLOSES, DRAIN_WINDOWS, "B of 3 beats, C flushed");
    short_frame(3);
    short_frame(3, "F");
    long_frame();

    // after a quiet time
    for (int quiet = 200; quiet <= 800; quiet += 300) begin
      begin_case(GROUP_QUIET, DRAIN_NONE, $sformatf("B of 1 beat after %0d quiet clocks", quiet));
      add_frame(ROLE_RUN, 0, 1, quiet, "", 1);
      long_frame();
    end
    begin_case(GROUP_QUIET, DRAIN_NONE, "4 short frames of 3 beats after 300 quiet clocks");
    add_frame(ROLE_RUN, 0, 3, QUIET_CLOCKS, "", 1);
    short_frame(3);
    short_frame(3);
    short_frame(3);
    long_frame();

    // behind an energy load
    load_case(GROUP_ONE_BEAT, "A of 8 beats, B of 1 beat", "");
    short_frame(1);
    long_frame();
    load_case(GROUP_CLOSES, "4 short frames", "");
    repeat (4) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "6 short frames", "");
    repeat (6) short_frame(2);
    long_frame();
    load_case(GROUP_CLOSES, "flush after A", "F");
    repeat (3) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "flush after S1", "");
    short_frame(3, "F");
    repeat (2) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "flush after S2 of 4", "");
    short_frame(3);
    short_frame(3, "F");
    repeat (2) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "flush after S3, the last short frame", "");
    short_frame(3);
    short_frame(3);
    short_frame(3, "F");
    long_frame();
    load_case(GROUP_CLOSES, "flush after S1 and after S2", "");
    short_frame(3, "F");
    short_frame(3, "F");
    short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "flush then idle after S2, inspect after S3", "");
    short_frame(3);
    short_frame(3, "FD");
    short_frame(3, "I");
    short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "idle after S2, inspect after S3", "");
    short_frame(3);
    short_frame(3, "D");
    short_frame(3, "I");
    short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "idle after S2, inspect after S3, the last short frame", "");
    short_frame(3);
    short_frame(3, "D");
    short_frame(3, "I");
    long_frame();
    load_case(GROUP_CLOSES, "idle after A, so S1 runs idle", "D");
    short_frame(3, "I");
    repeat (2) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "learn after S2, inspect after S3", "");
    short_frame(3);
    short_frame(3, "L");
    short_frame(3, "I");
    short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "learn after S1, inspect after S2", "");
    short_frame(3, "L");
    short_frame(3, "I");
    short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "learn after A, so S1 learns", "L");
    short_frame(3, "I");
    repeat (2) short_frame(3);
    long_frame();
    load_case(GROUP_CLOSES, "learn after S1, inspect after S3, so no inspect frame shares", "");
    short_frame(3, "L");
    short_frame(3);
    short_frame(3, "I");
    long_frame();

    // behind learn post-processing
    learn_case(GROUP_ONE_BEAT, "A of 16 learn lines, B of 1 beat");
    short_frame(1);
    long_frame();
    learn_case(GROUP_CLOSES, "flush after S2, learn after S3, inspect after S4");
    short_frame(3);
    short_frame(3, "F");
    short_frame(3, "L");
    short_frame(3, "I");
    short_frame(3);
    long_frame("F", ROWS * LINE_BEATS + 2);

    // J joins skipped learn or idle frames as S1's energy load ends
    join_sweep("learn then J", "L", "");
    join_sweep("idle then J", "D", "");
    join_sweep("learn and idle then J", "LD", "");
    join_sweep("learn then J flushed", "L", "F");

    // no SOF follows the last L, so a flush closes it
    frame_writes[frames - 1] = "F";
    frame_delay[frames - 1] = ROWS * LINE_BEATS + 2;
  endfunction

  // main sequence
  initial begin
    longint taken;

    make_cases();
    model_modes();
    for (int f = 0; f < frames; f++) begin
      sof_edge[f] = 0;
      last_edge[f] = 0;
      beat_count[f] = 0;
      allowed[f] = f == 0 || frame_writes[f - 1] == "" ? 1 : 0;
      last_window_cycle[f] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_cases[g] = 0;
      group_failed[g] = 0;
      group_merged[g] = 0;
      group_windows[g] = 0;
      group_either[g] = 0;
      group_held[g] = 0;
      group_least_margin[g] = 0;
      group_most_margin[g] = 0;
    end
    for (int w = 0; w < MAX_SWEEPS; w++) begin
      sweep_cases[w] = 0;
      sweep_skipped[w] = 0;
      sweep_opened[w] = 0;
      sweep_least[w] = 0;
      sweep_most[w] = 0;
      sweep_least_skipped[w] = 0;
      sweep_most_opened[w] = 0;
    end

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

    // learn positions: T0 to T5 on row 7, H0 to H7 at k = 7 in even blocks 16 to 30
    for (int slot = 0; slot < 6; slot++)
      bus_write(ADDR_LEARN_POS + 16'(4 * slot), {6'h0, 10'(16 * (40 + slot) + 14), 16'd7});
    for (int slot = 6; slot < 14; slot++)
      bus_write(ADDR_LEARN_POS + 16'(4 * slot), {6'h0, 10'(32 * (2 * slot + 4) + 24), 16'd7});

    // every window that is not flat gives a record
    bus_write(ADDR_THRESHOLD, 32'd255);
    bus_write(ADDR_CONTRAST, 32'd0);
    bus_write(ADDR_CTRL, CTRL_INSPECT);
    wait_status_clear(STATUS_PENDING, 60, taken);

    fork
      send_frames(pix_cycle + START_CLOCKS);
      run_bus();
    join
    wait_clocks(TAIL_CLOCKS);

    // counters and status at the end
    begin
      logic [31:0] counted;
      logic [31:0] status;
      bus_read(ADDR_FRAMES, counted);
      if (counted != frames)
        fail($sformatf("FRAMES reads %0d, %0d SOF beats were sent", counted, frames));
      bus_read(ADDR_STATUS, status);
      if ((status & STATUS_LINE_ERROR) != 0)
        fail($sformatf("STATUS reads %08h with LINE_ERROR set, though no line of the wrong length ended in tlast", status));
    end

    for (int c = 0; c < cases; c++)
      judge_case(c);
    if (next_record < got_data.size())
      fail($sformatf("%0d records after the last one due, the first %016h", got_data.size() - next_record,
                     got_data[next_record]));

    for (int g = 0; g < GROUPS; g++) begin
      string text;
      text = $sformatf("%s: %0d cases, %0d failed, %0d merged records", group_name(g), group_cases[g],
                       group_failed[g], group_merged[g]);
      if (group_windows[g] > 0)
        text = {text, $sformatf(", windows drain margin %0d to %0d", group_least_margin[g], group_most_margin[g])};
      if (group_either[g] > 0)
        text = {text, $sformatf(", %0d cases where either outcome is allowed, %0d of them with S2 held", group_either[g],
                                group_held[g])};
      if (g == GROUP_JOIN && sweeps > 0) begin
        longint least;
        longint most;
        int skipped;
        least = sweep_least[0];
        most = sweep_most[0];
        skipped = 0;
        for (int w = 0; w < sweeps; w++) begin
          if (sweep_least[w] < least)
            least = sweep_least[w];
          if (sweep_most[w] > most)
            most = sweep_most[w];
          skipped += sweep_skipped[w];
        end
        text = {text, $sformatf(", L's SOF %0d to %0d clocks before S1's record, J skipped in %0d cases", least, most,
                                skipped)};
      end
      $display("%s", text);
    end

    // each sweep must see J skipped and opened with L's SOF one clock apart, so that one of
    // its cases has J join the skipped frames in the clock before the newest frame opens
    for (int w = 0; w < sweeps; w++) begin
      $display("%s, %s: %0d cases, L's SOF %0d to %0d clocks before S1's record, J skipped in %0d (down to %0d), opened in %0d (from %0d)",
               group_name(GROUP_JOIN), sweep_name[w], sweep_cases[w], sweep_least[w], sweep_most[w], sweep_skipped[w],
               sweep_least_skipped[w], sweep_opened[w], sweep_most_opened[w]);
      if (sweep_skipped[w] == 0)
        fail($sformatf("sweep %s: J was never skipped, so no case puts its join in the clock before the newest frame opens",
                       sweep_name[w]));
      else if (sweep_opened[w] == 0)
        fail($sformatf("sweep %s: J was never opened, so no case puts its join in the clock before the newest frame opens",
                       sweep_name[w]));
      else if (sweep_least_skipped[w] != sweep_most_opened[w] + 1)
        fail($sformatf("sweep %s: J skipped with L's SOF down to %0d and opened from %0d clocks before S1's record, not one clock apart",
                       sweep_name[w], sweep_least_skipped[w], sweep_most_opened[w]));
    end
    $display("%0d frames, %0d records, %0d pix_clk cycles, %0d errors", frames, got_data.size(), pix_cycle, errors);
    finish_bench();
  end

endmodule
