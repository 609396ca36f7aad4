`timescale 1ns/1ps

module two_sof_drain_tb;

  localparam real FAB_PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int LINE_BEATS = 1024;
  localparam int ROWS = 8;
  localparam int LEARN_ROWS = 16;
  // an 8-row frame completes the 64 full-scale windows of row 7 and no half-scale window
  localparam int FRAME_WINDOWS = 64;
  // A frame of 17 rows ends on the half-scale windows of the odd blocks, whose
  // records come last, about 44 clocks after its last beat (34 for an 8-row frame)
  localparam int WINDOW_CASE_ROWS = 17;
  localparam int WINDOW_CASE_WINDOWS = 10 * 64 + 32;
  localparam int MAX_PHASES = 3;
  localparam int SHORT_BEATS = 8;
  localparam int LONGEST_STREAM = 1000;
  localparam int TAIL_BEATS = 24;
  localparam int START_CLOCKS = 40;
  localparam int REALIGN_LEAD = 12;
  localparam int REALIGN_AHEAD = 16;
  // a write that must follow the learn's last capture waits this long after A's last beat
  localparam int CAPTURE_CLOCKS = 100;
  // every event of an energy-load case comes this soon after A's SOF, within the 657-clock load
  localparam int LOAD_CLOCKS = 550;
  localparam int STATUS_LAG_CLOCKS = 10;
  localparam int SETTLE_CLOCKS = 2300;
  localparam int WINDOW_DRAIN_CLOCKS = 200;
  localparam int TAIL_CLOCKS = 900;
  localparam int AHB_TIMEOUT = 2000;
  localparam int MAX_PRINTED = 80;
  localparam int MAX_CASES = 32;
  localparam int MAX_WRITES = 16;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_CONTRAST = 16'h000c;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_LEARN_ARM = 16'h0020;
  localparam logic [15:0] ADDR_LEARN_DONE = 16'h0024;
  localparam logic [15:0] ADDR_LEARN_POS = 16'h0040;
  localparam logic [15:0] ADDR_BAND_PIXELS = 16'h0084;
  localparam logic [15:0] ADDR_FRAMES = 16'h0098;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h4000;

  // overlap 0 in every mode, so a line is 1,024 beats, with learn on recipe 1 and inspect on recipe 0
  localparam logic [31:0] CTRL_IDLE = 32'h0000_0000;
  localparam logic [31:0] CTRL_INSPECT = 32'h0000_0001;
  localparam logic [31:0] CTRL_LEARN = 32'h0000_0012;
  localparam logic [31:0] COMMAND_FLUSH = 32'h0000_0001;
  localparam logic [31:0] COMMAND_CLEAR = 32'h0000_0002;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;
  localparam logic [31:0] STATUS_LEARN_BUSY = 32'h0000_0010;
  localparam logic [31:0] STATUS_LINE_ERROR = 32'h0000_0080;
  localparam logic [31:0] ALL_SLOTS = 32'h0000_3fff;

  // drains that the two SOFs wait for
  localparam int DRAIN_WINDOWS = 0;
  localparam int DRAIN_LEARN = 1;
  localparam int DRAIN_LOAD = 2;

  // frames of a case
  localparam int FRAME_A0 = 0;
  localparam int FRAME_A = 1;
  localparam int FRAME_B = 2;
  localparam int FRAME_C = 3;
  localparam int FRAME_D = 4;

  // where a write is taken
  localparam int SLOT_EARLY = 0;
  localparam int SLOT_BEFORE = 1;
  localparam int SLOT_BETWEEN = 2;
  localparam int SLOT_AFTER = 3;
  localparam int SLOT_FINAL = 4;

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

  // fabric clock, realigned on request
  // A realignment stretches one low phase until fab_phase_ns after the pix_clk
  // edge counted fab_target_cycle. No fabric cycle gets shorter.
  bit fab_realign = 1'b0;
  real fab_phase_ns = 0.0;
  longint fab_target_cycle = 0;

  initial begin
    #3.0;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
      if (fab_realign) begin
        wait (pix_cycle >= fab_target_cycle);
        #(fab_phase_ns);
        fab_realign = 1'b0;
      end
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

  task automatic realign(input longint target, input int phase);
    wait (pix_cycle >= target - REALIGN_LEAD);
    @(posedge fab_clk);
    fab_phase_ns = period_ns * (phase + 0.3) / phases;
    fab_target_cycle = target;
    fab_realign = 1'b1;
    @(posedge fab_clk);
    if (pix_cycle != target)
      fail($sformatf("fab_clk realigned after edge %0d, %0d asked", pix_cycle, target));
  endtask

  // case table
  string case_early [0:MAX_CASES-1];
  string case_before [0:MAX_CASES-1];
  string case_between [0:MAX_CASES-1];
  string case_after [0:MAX_CASES-1];
  int case_drain [0:MAX_CASES-1];
  int case_c_rows [0:MAX_CASES-1];
  int cases = 0;

  function automatic void add_case(int drain, string early, string before_b, string between, string after_c, int c_rows);
    case_drain[cases] = drain;
    case_early[cases] = early;
    case_before[cases] = before_b;
    case_between[cases] = between;
    case_after[cases] = after_c;
    case_c_rows[cases] = c_rows;
    cases++;
  endfunction

  function automatic string drain_name(int drain);
    case (drain)
      DRAIN_WINDOWS: return "windows";
      DRAIN_LEARN: return "learn";
      default: return "energy load";
    endcase
  endfunction

  function automatic string mode_name(byte mode);
    case (mode)
      "I": return "inspect";
      "L": return "learn";
      default: return "idle";
    endcase
  endfunction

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
        default: text = {text, "learn"};
      endcase
    end
    return text;
  endfunction

  // the writes of one case
  byte write_kind [0:MAX_WRITES-1];
  int write_slot [0:MAX_WRITES-1];
  longint write_address [0:MAX_WRITES-1];
  longint write_taken [0:MAX_WRITES-1];
  int writes = 0;

  function automatic logic [15:0] setting_address(byte kind);
    return kind == "F" ? ADDR_COMMAND : ADDR_CTRL;
  endfunction

  function automatic logic [31:0] setting_data(byte kind);
    case (kind)
      "F": return COMMAND_FLUSH;
      "D": return CTRL_IDLE;
      "I": return CTRL_INSPECT;
      default: return CTRL_LEARN;
    endcase
  endfunction

  // setting writes back to back, each address phase in the data phase of the one before
  // The caller sits just after a rising fab_clk edge. Every write's address cycle
  // is the last pix_clk edge before the fabric edge that sampled its address
  // phase, and all of them are taken by the answer of the first STATUS read
  // that shows PENDING clear.
  task automatic issue_writes(input string kinds, input int slot, output longint taken);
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
      write_kind[writes] = kinds[i];
      write_slot[writes] = slot;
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

  // pixel driver
  // Every frame's beats are sent on consecutive clocks from its SOF, so a
  // frame's beats up to an edge follow from its first and last edge.
  logic [31:0] noise = 32'h1234_5679;
  int frames_sent = 0;
  int frame_number [0:4];
  longint sof_edge [0:4];
  longint last_edge [0:4];
  longint beat_count [0:4];
  // earliest edge for a frame's SOF, 0 while it is not known
  longint allowed [0:4];
  bit pixels_done = 1'b0;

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
    if (first) begin
      sof_edge[frame] = pix_cycle + 1;
      frame_number[frame] = frames_sent % 256;
      frames_sent++;
    end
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
    return allowed[frame] != 0 && pix_cycle + 1 >= allowed[frame];
  endfunction

  task automatic wait_sof_ready(input int frame);
    stop_stream();
    while (!sof_ready(frame))
      wait_clocks(1);
  endtask

  task automatic send_lines(input int frame, input int rows);
    for (int row = 0; row < rows; row++)
      for (int column = 0; column < LINE_BEATS; column++)
        drive_beat(frame, row == 0 && column == 0, column == LINE_BEATS - 1);
    stop_stream();
  endtask

  task automatic send_short_line(input int frame, input int beats, input bit last);
    for (int column = 0; column < beats; column++)
      drive_beat(frame, column == 0, last && column == beats - 1);
    stop_stream();
  endtask

  // a line with no tlast that runs until the next frame's SOF may come
  task automatic send_stream(input int frame, input int least, input int next);
    int sent;
    sent = 0;
    while (sent < least || (!sof_ready(next) && sent < LONGEST_STREAM)) begin
      drive_beat(frame, sent == 0, 1'b0);
      sent++;
    end
    stop_stream();
  endtask

  task automatic send_case(input int c, input longint a_sof, input bit b_tlast);
    while (pix_cycle + 1 < a_sof)
      wait_clocks(1);

    // frame A, after frame A0 in a learn case
    if (case_drain[c] == DRAIN_LEARN) begin
      send_lines(FRAME_A0, ROWS);
      send_lines(FRAME_A, LEARN_ROWS);
    end else if (case_drain[c] == DRAIN_WINDOWS)
      send_lines(FRAME_A, WINDOW_CASE_ROWS);
    else
      send_stream(FRAME_A, SHORT_BEATS, FRAME_B);

    // frames B and C
    wait_sof_ready(FRAME_B);
    if (case_drain[c] == DRAIN_LEARN)
      send_lines(FRAME_B, 1);
    else if (b_tlast)
      send_short_line(FRAME_B, SHORT_BEATS, 1'b1);
    else
      send_stream(FRAME_B, SHORT_BEATS, FRAME_C);
    wait_sof_ready(FRAME_C);
    if (case_drain[c] == DRAIN_LEARN)
      send_lines(FRAME_C, case_c_rows[c] > 0 ? case_c_rows[c] : 1);
    else
      send_short_line(FRAME_C, TAIL_BEATS, 1'b0);

    // frame D closes C once every drain is over
    wait_sof_ready(FRAME_D);
    while (pix_cycle + 1 < last_edge[FRAME_C] + WINDOW_DRAIN_CLOCKS)
      wait_clocks(1);
    send_short_line(FRAME_D, TAIL_BEATS, 1'b0);
    pixels_done = 1'b1;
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

  // bus side of a case
  logic [31:0] drain_status;
  longint learn_end_cycle;

  task automatic bus_case(input int c, input int phase, input longint a_sof);
    longint taken;
    longint a_end;
    longint last_event;
    int offset;
    int delay;
    offset = phase;
    delay = 1 + phase;
    a_end = a_sof - 1 + (case_drain[c] == DRAIN_LEARN ? (ROWS + LEARN_ROWS) * LINE_BEATS :
                         case_drain[c] == DRAIN_WINDOWS ? WINDOW_CASE_ROWS * LINE_BEATS : 0);

    // mode of frame B, taken during frame A
    if (case_early[c] != "") begin
      wait (sof_edge[FRAME_A] != 0);
      wait (pix_cycle >= sof_edge[FRAME_A] + 3 * LINE_BEATS);
      @(posedge fab_clk);
      issue_writes(case_early[c], SLOT_EARLY, taken);
    end

    if (case_drain[c] == DRAIN_LOAD)
      realign(a_sof - REALIGN_AHEAD / 2, phase);
    else
      realign(a_end - REALIGN_AHEAD, phase);

    // writes after A's last beat (after A's SOF in a load case) and before B's SOF
    if (case_before[c] != "") begin
      if (case_drain[c] == DRAIN_LOAD) begin
        wait (sof_edge[FRAME_A] != 0);
        wait (pix_cycle >= sof_edge[FRAME_A] + SHORT_BEATS + offset);
      end else if (case_drain[c] == DRAIN_LEARN)
        wait (pix_cycle >= a_end + CAPTURE_CLOCKS + offset);
      else
        wait (pix_cycle >= a_end + offset);
      @(posedge fab_clk);
      issue_writes(case_before[c], SLOT_BEFORE, taken);
      allowed[FRAME_B] = taken + delay;
    end

    // writes between the two SOFs
    wait (sof_edge[FRAME_B] != 0);
    if (case_between[c] != "") begin
      wait (pix_cycle >= sof_edge[FRAME_B] + offset);
      @(posedge fab_clk);
      issue_writes(case_between[c], SLOT_BETWEEN, taken);
      allowed[FRAME_C] = taken + delay;
    end

    // writes after C's SOF
    wait (sof_edge[FRAME_C] != 0);
    last_event = sof_edge[FRAME_C];
    if (case_after[c] != "") begin
      wait (pix_cycle >= sof_edge[FRAME_C] + offset);
      @(posedge fab_clk);
      issue_writes(case_after[c], SLOT_AFTER, taken);
      last_event = taken;
    end

    // learn post-processing must still run after the last event
    if (case_drain[c] == DRAIN_LEARN) begin
      wait (pix_cycle >= last_event + STATUS_LAG_CLOCKS);
      @(posedge fab_clk);
      bus_read(ADDR_STATUS, drain_status);
      wait_status_clear(STATUS_LEARN_BUSY, 400, learn_end_cycle);
    end
    allowed[FRAME_D] = last_event + SETTLE_CLOCKS;

    // last flush closes D
    wait (pixels_done);
    wait (pix_cycle >= last_edge[FRAME_D] + 2);
    @(posedge fab_clk);
    issue_writes("F", SLOT_FINAL, taken);
  endtask

  // expected outcome, from the documented order of SOFs and taken sets
  // An SOF opens a frame under the mode taken last. A flush or idle closes the
  // open frame with bit 2 set and leaves none open, and the next SOF closes
  // the open frame with bit 2 clear. An inspect frame gives one end-of-frame
  // record, learn and idle frames give none.
  byte model_taken;
  int model_open;
  byte model_mode [0:4];
  bit model_used [0:4];
  int model_closer [0:4];

  function automatic void model_sof(int frame);
    model_used[frame] = 1'b1;
    model_mode[frame] = model_taken;
    model_open = frame;
  endfunction

  function automatic void model_writes(int slot);
    for (int w = 0; w < writes; w++) begin
      if (write_slot[w] != slot)
        continue;
      if ((write_kind[w] == "F" || write_kind[w] == "D") && model_open >= 0) begin
        model_closer[model_open] = w;
        model_open = -1;
      end
      if (write_kind[w] != "F")
        model_taken = write_kind[w];
    end
  endfunction

  function automatic longint beats_by(int frame, longint last);
    longint beats;
    beats = last - sof_edge[frame] + 1;
    if (beats < 0)
      beats = 0;
    if (beats > beat_count[frame])
      beats = beat_count[frame];
    return beats;
  endfunction

  // a window of a frame of up to 17 rows, judged on recipe 0, whose slots are all flagged
  function automatic bit window_known(logic [63:0] data);
    int row;
    int column;
    row = data[63:48];
    column = data[47:38];
    if (data[36:34] != 3'd0 || data[33:18] != 16'd0 || data[17:15] != 3'd0 || data[6:0] != 7'b0000010)
      return 1'b0;
    if (data[37])
      return row == 7 && column % 32 == 24;
    return row >= 7 && row < WINDOW_CASE_ROWS && column % 16 == 4 * (row % 4) + 2;
  endfunction

  // results
  int group_cases [0:2];
  int group_failed [0:2];
  int pair_seen [string];
  logic [31:0] band_pixels;
  logic [31:0] frames_counted;
  logic [31:0] end_status;
  logic [31:0] learn_done;

  function automatic string frame_letter(int frame);
    case (frame)
      FRAME_A0: return "A0";
      FRAME_A: return "A";
      FRAME_B: return "B";
      FRAME_C: return "C";
      default: return "D";
    endcase
  endfunction

  function automatic void judge_case(int c, int phase, bit b_tlast);
    int errors_before;
    int windows [0:4];
    int expected_frame [$];
    int expected_written [$];
    bit expected_closed [$];
    string expected_text;
    string seen_text;
    string name;
    string pair;
    string timing;
    string verdict;
    int next;
    int seen_windows;
    longint a_last_window;
    longint last_event;
    longint band_least;
    longint band_most;
    longint drain_margin;
    int used;
    errors_before = errors;

    name = $sformatf("case %0d.%0d (%s drain", phase, c, drain_name(case_drain[c]));
    if (case_early[c] != "" || case_before[c] != "")
      name = {name, ", before B: ", write_names({case_early[c], case_before[c]})};
    if (case_between[c] != "")
      name = {name, ", between: ", write_names(case_between[c])};
    if (case_after[c] != "")
      name = {name, ", after C: ", write_names(case_after[c])};
    if (b_tlast)
      name = {name, ", B ends with tlast"};
    name = {name, ")"};

    // modes, closes and windows of each frame
    model_taken = case_drain[c] == DRAIN_LEARN ? "L" : "I";
    model_open = -1;
    for (int f = 0; f < 5; f++) begin
      model_used[f] = 1'b0;
      model_mode[f] = "D";
      model_closer[f] = -1;
      windows[f] = 0;
    end
    if (case_drain[c] == DRAIN_LEARN)
      model_sof(FRAME_A0);
    model_sof(FRAME_A);
    model_writes(SLOT_EARLY);
    model_writes(SLOT_BEFORE);
    model_sof(FRAME_B);
    model_writes(SLOT_BETWEEN);
    model_sof(FRAME_C);
    model_writes(SLOT_AFTER);
    model_sof(FRAME_D);
    model_writes(SLOT_FINAL);
    if (case_drain[c] == DRAIN_WINDOWS)
      windows[FRAME_A] = WINDOW_CASE_WINDOWS;
    if (case_c_rows[c] == ROWS && model_closer[FRAME_C] < 0)
      windows[FRAME_C] = FRAME_WINDOWS;
    pair = {mode_name(model_mode[FRAME_B]), "/", mode_name(model_mode[FRAME_C])};
    if (pair_seen.exists(pair))
      pair_seen[pair]++;
    else
      pair_seen[pair] = 1;

    expected_text = "";
    used = 0;
    for (int f = 0; f < 5; f++) begin
      if (!model_used[f])
        continue;
      used++;
      if (model_mode[f] != "I")
        continue;
      expected_frame.push_back(frame_number[f]);
      expected_written.push_back(windows[f]);
      expected_closed.push_back(model_closer[f] >= 0);
      expected_text = {expected_text, $sformatf(" %s(%0d) %0d", frame_letter(f), frame_number[f], windows[f])};
      if (model_closer[f] >= 0)
        expected_text = {expected_text, " bit 2"};
    end
    if (expected_text == "")
      expected_text = " none";

    // the events must fall where the case puts them
    last_event = sof_edge[FRAME_C];
    for (int w = 0; w < writes; w++) begin
      string what;
      what = $sformatf("%s write (address phase after edge %0d, taken by edge %0d)",
                       write_names($sformatf("%c", write_kind[w])), write_address[w], write_taken[w]);
      case (write_slot[w])
        SLOT_EARLY:
          if (write_taken[w] >= last_edge[FRAME_A])
            fail($sformatf("%s: %s not taken during A, which ends at edge %0d", name, what, last_edge[FRAME_A]));
        SLOT_BEFORE: begin
          if (case_drain[c] == DRAIN_LOAD && write_address[w] < sof_edge[FRAME_A])
            fail($sformatf("%s: %s sent before A's SOF", name, what));
          if (case_drain[c] != DRAIN_LOAD && write_address[w] < last_edge[FRAME_A])
            fail($sformatf("%s: %s sent before A's last beat", name, what));
          if (write_taken[w] >= sof_edge[FRAME_B])
            fail($sformatf("%s: %s not known taken before B's SOF edge %0d", name, what, sof_edge[FRAME_B]));
          if (write_taken[w] > last_event)
            last_event = write_taken[w];
        end
        SLOT_BETWEEN: begin
          if (write_address[w] < sof_edge[FRAME_B] || write_taken[w] >= sof_edge[FRAME_C])
            fail($sformatf("%s: %s not between the SOF edges %0d and %0d", name, what, sof_edge[FRAME_B],
                           sof_edge[FRAME_C]));
          if (write_taken[w] > last_event)
            last_event = write_taken[w];
        end
        SLOT_AFTER: begin
          if (write_address[w] < sof_edge[FRAME_C] || write_taken[w] >= sof_edge[FRAME_D])
            fail($sformatf("%s: %s not between the SOF edges %0d and %0d", name, what, sof_edge[FRAME_C],
                           sof_edge[FRAME_D]));
          if (write_taken[w] > last_event)
            last_event = write_taken[w];
        end
        default:
          if (write_address[w] < last_edge[FRAME_D])
            fail($sformatf("%s: %s sent before D's last beat", name, what));
      endcase
    end

    // records against the expected list, in frame order
    next = 0;
    seen_windows = 0;
    a_last_window = 0;
    seen_text = "";
    foreach (got_data[i]) begin
      logic [63:0] data;
      data = got_data[i];
      if (!got_last[i]) begin
        if (data[14:7] == 8'(frame_number[FRAME_A]) && got_cycle[i] > a_last_window)
          a_last_window = got_cycle[i];
        if (!window_known(data))
          fail($sformatf("%s: window record %016h is not a window of rows 7 to 16, template 0, score 0, recipe 0, flagged",
                         name, data));
        if (next >= expected_frame.size())
          fail($sformatf("%s: window record %016h of frame %0d where no record is due", name, data, data[14:7]));
        else if (data[14:7] != 8'(expected_frame[next]))
          fail($sformatf("%s: window record %016h of frame %0d where the records of frame %0d are due", name, data,
                         data[14:7], expected_frame[next]));
        else
          seen_windows++;
      end else begin
        logic [63:0] expected;
        seen_text = {seen_text, $sformatf(" %0d-%0d %0d", data[63:56], data[14:7], data[55:40])};
        if (data[2])
          seen_text = {seen_text, " bit 2"};
        if (data[1])
          seen_text = {seen_text, " merged"};
        if (next >= expected_frame.size()) begin
          fail($sformatf("%s: end-of-frame record %016h (frames %0d to %0d) where no record is due", name, data,
                         data[63:56], data[14:7]));
          continue;
        end
        expected = {8'(expected_frame[next]), 16'(expected_written[next]), 16'h0, 9'h0, 8'(expected_frame[next]),
                    4'h0, expected_closed[next], 1'b0, 1'b1};
        if (data != expected)
          fail($sformatf("%s: end-of-frame record %016h where %016h is due (frame %0d, %0d written, bit 2 %0d)",
                         name, data, expected, expected_frame[next], expected_written[next], expected_closed[next]));
        if (seen_windows != expected_written[next])
          fail($sformatf("%s: %0d window records of frame %0d came before its end-of-frame record, %0d are due",
                         name, seen_windows, expected_frame[next], expected_written[next]));
        next++;
        seen_windows = 0;
      end
    end
    if (seen_text == "")
      seen_text = " none";
    if (next < expected_frame.size())
      fail($sformatf("%s: %0d of %0d end-of-frame records came, the first missing is of frame %0d", name, next,
                     expected_frame.size(), expected_frame[next]));
    if (seen_windows != 0)
      fail($sformatf("%s: %0d window records after the last end-of-frame record", name, seen_windows));
    if (errors != errors_before)
      fail($sformatf("%s: expected end-of-frame records (frame, written, bit 2):%s; seen (first-last, written, bit 2):%s",
                     name, expected_text, seen_text));

    // both SOFs inside the drain
    drain_margin = 0;
    case (case_drain[c])
      DRAIN_WINDOWS: begin
        drain_margin = a_last_window - last_event;
        if (a_last_window != 0 && drain_margin <= 2)
          fail($sformatf("%s: A's last window record came at edge %0d, not after the last event at edge %0d",
                         name, a_last_window, last_event));
      end
      DRAIN_LEARN: begin
        drain_margin = learn_end_cycle - last_event;
        if ((drain_status & STATUS_LEARN_BUSY) == 0)
          fail($sformatf("%s: STATUS read %08h %0d clocks after the last event at edge %0d, so post-processing had ended",
                         name, drain_status, STATUS_LAG_CLOCKS, last_event));
        if (learn_done != ALL_SLOTS)
          fail($sformatf("%s: LEARN_DONE reads %08h at the end, %08h due", name, learn_done, ALL_SLOTS));
      end
      default: begin
        drain_margin = sof_edge[FRAME_A] + LOAD_CLOCKS - last_event;
        if (drain_margin <= 0)
          fail($sformatf("%s: the last event at edge %0d comes more than %0d clocks after A's SOF at edge %0d",
                         name, last_event, LOAD_CLOCKS, sof_edge[FRAME_A]));
      end
    endcase

    // counters: beats count up to the edge at which a close is taken
    band_least = 0;
    band_most = 0;
    for (int f = 0; f < 5; f++) begin
      if (!model_used[f])
        continue;
      if (beat_count[f] != last_edge[f] - sof_edge[f] + 1)
        fail($sformatf("%s: frame %s was not sent on consecutive clocks", name, frame_letter(f)));
      if (model_closer[f] >= 0) begin
        band_least += beats_by(f, write_address[model_closer[f]]);
        band_most += beats_by(f, write_taken[model_closer[f]]);
      end else begin
        band_least += beat_count[f];
        band_most += beat_count[f];
      end
    end
    if (band_pixels < band_least || band_pixels > band_most)
      fail($sformatf("%s: BAND_PIXELS reads %0d, %0d to %0d due", name, band_pixels, band_least, band_most));
    if (frames_counted != used)
      fail($sformatf("%s: FRAMES reads %0d, %0d SOF beats were sent", name, frames_counted, used));
    if (((end_status & STATUS_LINE_ERROR) != 0) != b_tlast)
      fail($sformatf("%s: STATUS reads %08h, LINE_ERROR %0d due", name, end_status, b_tlast));

    timing = $sformatf("B SOF +%0d, C SOF +%0d after A's end", sof_edge[FRAME_B] - last_edge[FRAME_A],
                       sof_edge[FRAME_C] - last_edge[FRAME_A]);
    if (case_drain[c] == DRAIN_LOAD)
      timing = $sformatf("B SOF +%0d, C SOF +%0d after A's SOF", sof_edge[FRAME_B] - sof_edge[FRAME_A],
                         sof_edge[FRAME_C] - sof_edge[FRAME_A]);
    verdict = "ok";
    if (errors != errors_before) begin
      verdict = "FAIL";
      group_failed[case_drain[c]]++;
    end
    group_cases[case_drain[c]]++;
    $display("%s B/C %s: %s, drain margin %0d | records:%s | %s", name, pair, timing, drain_margin, seen_text,
             verdict);
  endfunction

  task automatic run_case(input int c, input int phase);
    longint taken;
    longint a_sof;
    bit b_tlast;
    b_tlast = phase == 1 && case_drain[c] != DRAIN_LEARN;

    // frame A's own set
    if (case_drain[c] == DRAIN_LEARN) begin
      bus_write(ADDR_LEARN_ARM, ALL_SLOTS);
      bus_write(ADDR_CTRL, CTRL_LEARN);
    end else
      bus_write(ADDR_CTRL, CTRL_INSPECT);
    bus_write(ADDR_COMMAND, COMMAND_CLEAR);
    wait_status_clear(STATUS_PENDING, 60, taken);

    for (int f = 0; f < 5; f++) begin
      sof_edge[f] = 0;
      last_edge[f] = 0;
      beat_count[f] = 0;
      allowed[f] = 0;
    end
    if (case_before[c] == "")
      allowed[FRAME_B] = 1;
    if (case_between[c] == "")
      allowed[FRAME_C] = 1;
    pixels_done = 1'b0;
    writes = 0;
    got_data.delete();
    got_last.delete();
    got_cycle.delete();
    drain_status = 32'h0;
    learn_end_cycle = 0;

    a_sof = pix_cycle + START_CLOCKS;
    fork
      send_case(c, a_sof, b_tlast);
      bus_case(c, phase, a_sof);
    join
    wait_clocks(TAIL_CLOCKS);

    bus_read(ADDR_BAND_PIXELS, band_pixels);
    bus_read(ADDR_FRAMES, frames_counted);
    bus_read(ADDR_STATUS, end_status);
    learn_done = 32'h0;
    if (case_drain[c] == DRAIN_LEARN)
      bus_read(ADDR_LEARN_DONE, learn_done);
    judge_case(c, phase, b_tlast);
  endtask

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = 3.0e6 * period_ns + 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
    finish_bench();
  end

  // main sequence
  initial begin
    longint taken;

    // windows drain
    add_case(DRAIN_WINDOWS, "", "", "", "", 0);
    add_case(DRAIN_WINDOWS, "", "", "F", "", 0);
    add_case(DRAIN_WINDOWS, "", "", "D", "", 0);
    add_case(DRAIN_WINDOWS, "", "", "L", "", 0);
    add_case(DRAIN_WINDOWS, "L", "", "I", "", 0);

    // learn drain, B and C whole lines
    add_case(DRAIN_LEARN, "I", "", "", "", ROWS);
    add_case(DRAIN_LEARN, "I", "", "L", "", 0);
    add_case(DRAIN_LEARN, "", "", "I", "", 0);
    add_case(DRAIN_LEARN, "", "D", "I", "", 0);
    add_case(DRAIN_LEARN, "I", "", "D", "", 0);
    add_case(DRAIN_LEARN, "I", "F", "F", "F", 0);
    add_case(DRAIN_LEARN, "I", "", "FF", "D", 0);

    // energy-load drain
    add_case(DRAIN_LOAD, "", "", "", "", 0);
    add_case(DRAIN_LOAD, "", "", "F", "", 0);
    add_case(DRAIN_LOAD, "", "", "D", "", 0);
    add_case(DRAIN_LOAD, "", "", "FF", "", 0);
    add_case(DRAIN_LOAD, "", "", "FD", "", 0);
    add_case(DRAIN_LOAD, "", "", "L", "", 0);
    add_case(DRAIN_LOAD, "", "L", "I", "", 0);
    add_case(DRAIN_LOAD, "", "D", "I", "", 0);
    add_case(DRAIN_LOAD, "", "F", "F", "F", 0);
    add_case(DRAIN_LOAD, "", "", "", "F", 0);
    add_case(DRAIN_LOAD, "", "", "F", "D", 0);

    for (int g = 0; g < 3; g++) begin
      group_cases[g] = 0;
      group_failed[g] = 0;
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

    // learn positions: T0 to T5 on row 7, H0 to H7 at k = 7 in even blocks 16 to 30, whose last
    // pixels come on raw row 15 up to band column 991
    for (int slot = 0; slot < 6; slot++)
      bus_write(ADDR_LEARN_POS + 16'(4 * slot), {6'h0, 10'(16 * (40 + slot) + 14), 16'd7});
    for (int slot = 6; slot < 14; slot++)
      bus_write(ADDR_LEARN_POS + 16'(4 * slot), {6'h0, 10'(32 * (2 * slot + 4) + 24), 16'd7});

    // every window that is not flat gives a record
    bus_write(ADDR_THRESHOLD, 32'd255);
    bus_write(ADDR_CONTRAST, 32'd0);
    bus_write(ADDR_CTRL, CTRL_INSPECT);
    wait_status_clear(STATUS_PENDING, 60, taken);

    for (int phase = 0; phase < phases; phase++)
      for (int c = 0; c < cases; c++)
        run_case(c, phase);

    for (int g = 0; g < 3; g++)
      $display("%s drain: %0d cases, %0d failed", drain_name(g), group_cases[g], group_failed[g]);
    begin
      string text;
      text = "";
      foreach (pair_seen[pair])
        text = {text, $sformatf(" %s %0d,", pair, pair_seen[pair])};
      $display("modes of B/C:%s", text.substr(0, text.len() - 2));
    end
    $display("%0d pix_clk cycles, %0d errors", pix_cycle, errors);
    finish_bench();
  end

endmodule
