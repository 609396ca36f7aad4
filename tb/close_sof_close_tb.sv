`timescale 1ns/1ps

module close_sof_close_tb;

  localparam real FAB_PERIOD_NS = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int LINE_BEATS = 1024;
  localparam int ROWS = 8;
  localparam int FRAME_BEATS = ROWS * LINE_BEATS;
  // an 8-row frame completes full-scale windows on row 7 only, and no half-scale window
  localparam int FRAME_WINDOWS = 64;
  localparam int LOW_OFFSET = 0;
  localparam int HIGH_OFFSET = 40;
  localparam int BEFORE_STEPS = 3;
  localparam int WINDOW_OFFSETS = 3;
  localparam int MAX_PHASES = 3;
  localparam int MAX_STEPS = 2 * ((HIGH_OFFSET - LOW_OFFSET + 1) + (MAX_PHASES - 1) * 2 * (2 * WINDOW_OFFSETS + 1));
  localparam int REALIGN_LEAD = 12;
  localparam int GAP_CLOCKS = 40;
  localparam int TAIL_CLOCKS = 150;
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

  // overlap 0 in both modes, so a line is 1,024 beats and the SOF beat is band column 0
  localparam logic [31:0] CTRL_INSPECT = 32'h0000_0001;
  localparam logic [31:0] CTRL_IDLE = 32'h0000_0000;
  localparam logic [31:0] COMMAND_FLUSH = 32'h0000_0001;
  localparam logic [31:0] COMMAND_CLEAR = 32'h0000_0002;
  localparam logic [31:0] STATUS_MODE = 32'h0000_0003;
  localparam logic [31:0] STATUS_PIX_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;

  // orders of the two closes against the SOF of frame B
  localparam int BOTH_BEFORE = 0;
  localparam int IDLE_AT_EDGE = 1;
  localparam int SECOND_AFTER = 2;
  localparam int BOTH_AFTER = 3;
  localparam int NO_ORDER = 4;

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
    $display("bench: error at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("bench: stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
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
  // edge counted fab_target_cycle, so that fabric edge samples the address phase
  // of the first close at a chosen edge and phase. No fabric cycle gets shorter.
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

  real pix_edge_time = 0.0;

  always @(posedge pix_clk) begin
    pix_cycle++;
    pix_edge_time = $realtime;
  end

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

  // pixel driver
  logic [31:0] noise = 32'h1234_5679;
  int frames_sent = 0;

  function automatic logic [7:0] next_pixel();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise[7:0];
  endfunction

  task automatic drive_line(input bit first);
    for (int column = 0; column < LINE_BEATS; column++) begin
      s_axis_pix_tvalid = 1'b1;
      s_axis_pix_tuser = first && column == 0;
      s_axis_pix_tlast = column == LINE_BEATS - 1;
      s_axis_pix_tdata = next_pixel();
      @(posedge pix_clk);
      #(DRIVE_NS);
    end
  endtask

  task automatic stop_stream();
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  task automatic wait_for_edge(input longint cycle);
    do begin
      @(posedge pix_clk);
      #(DRIVE_NS);
    end while (pix_cycle < cycle - 1);
  endtask

  task automatic wait_clocks(input int clocks);
    repeat (clocks) @(posedge pix_clk);
    #(DRIVE_NS);
  endtask

  // record monitor
  // tready is always high, so the FIFO never merges or drops, and the records
  // of one step come in frame order: A, then B, then C.
  int end_records [0:255];
  logic [63:0] end_record [0:255];
  longint end_cycle [0:255];
  int window_records [0:255];
  int step_base = 0;
  int last_index = 0;
  int records_taken = 0;

  always @(negedge pix_clk) begin
    logic [63:0] data;
    int frame;
    int index;
    data = m_axis_def_tdata;
    if (checks_armed && m_axis_def_tvalid === 1'b1 && m_axis_def_tready && !$isunknown(data)) begin
      records_taken++;
      frame = data[14:7];
      index = (frame - step_base + 256) % 256;
      if (index > 2)
        fail($sformatf("record %016h (tlast %0d) of frame %0d, which is not a frame of this step (%0d to %0d)",
                       data, m_axis_def_tlast, frame, step_base, (step_base + 2) % 256));
      else if (index < last_index)
        fail($sformatf("record %016h of frame %0d after a record of frame %0d", data, frame,
                       (step_base + last_index) % 256));
      else
        last_index = index;
      if (m_axis_def_tlast) begin
        end_records[frame]++;
        end_record[frame] = data;
        end_cycle[frame] = pix_cycle;
        if (data[63:56] != data[14:7] || data[1])
          fail($sformatf("end-of-frame record %016h covers frames %0d to %0d, merged %0d, with tready always high",
                         data, data[63:56], data[14:7], data[1]));
        if (!data[0] || data[6:3] != 4'h0 || data[23:15] != 9'h0)
          fail($sformatf("end-of-frame record %016h has bit 0 clear or a reserved bit set", data));
        if (data[39:24] != 0)
          fail($sformatf("end-of-frame record %016h counts %0d dropped with tready always high", data, data[39:24]));
        if (data[55:40] != window_records[frame])
          fail($sformatf("end-of-frame record of frame %0d counts %0d written, %0d window records came before it",
                         frame, data[55:40], window_records[frame]));
      end else begin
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
  int step_offset [0:MAX_STEPS-1];
  real step_relation [0:MAX_STEPS-1];
  int step_frame [0:MAX_STEPS-1];
  longint step_a_sof [0:MAX_STEPS-1];
  longint step_b_sof [0:MAX_STEPS-1];
  longint step_c_sof [0:MAX_STEPS-1];
  int step_b_rows [0:MAX_STEPS-1];
  longint step_address_cycle [0:MAX_STEPS-1];
  longint step_second_answer [0:MAX_STEPS-1];
  longint step_taken_cycle [0:MAX_STEPS-1];
  logic [31:0] step_band_ab [0:MAX_STEPS-1];
  logic [31:0] step_band_abc [0:MAX_STEPS-1];
  logic [31:0] step_frames_ab [0:MAX_STEPS-1];
  logic [31:0] step_frames_abc [0:MAX_STEPS-1];
  int step_order [0:MAX_STEPS-1];
  int steps = 0;

  // frame A of 8 lines, then frame B from the next clock
  // B stops after its first line once its end-of-frame record is out, since
  // its later beats are then ignored.
  task automatic send_pair(input int s);
    int b_frame;
    b_frame = (step_frame[s] + 1) % 256;
    wait_for_edge(step_a_sof[s]);
    if (pix_cycle + 1 != step_a_sof[s])
      fail($sformatf("step %0d: SOF of frame A sampled at edge %0d, %0d asked", s, pix_cycle + 1, step_a_sof[s]));
    for (int row = 0; row < ROWS; row++)
      drive_line(row == 0);
    frames_sent++;
    if (pix_cycle + 1 != step_b_sof[s])
      fail($sformatf("step %0d: SOF of frame B sampled at edge %0d, %0d asked", s, pix_cycle + 1, step_b_sof[s]));
    step_b_rows[s] = 0;
    for (int row = 0; row < ROWS; row++) begin
      drive_line(row == 0);
      step_b_rows[s]++;
      if (end_records[b_frame] != 0)
        break;
    end
    frames_sent++;
    stop_stream();
  endtask

  // two closes back to back: COMMAND.FLUSH, then COMMAND.FLUSH or CTRL idle
  // The second address phase is put on the bus in the first data phase, so it
  // is accepted in the clock that ends the first transfer and then waits for
  // the first set's handshake.
  task automatic send_closes(input int s);
    bit ready;
    bit error;
    longint target;
    target = step_b_sof[s] - step_offset[s];
    wait (pix_cycle >= target - REALIGN_LEAD);
    @(posedge fab_clk);
    fab_phase_ns = period_ns * (step_phase[s] + 0.3) / phases;
    fab_target_cycle = target;
    fab_realign = 1'b1;

    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_COMMAND;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ready = ahb_hready === 1'b1;
    @(posedge fab_clk);
    step_address_cycle[s] = pix_cycle;
    step_relation[s] = $realtime - pix_edge_time;
    if (!ready)
      fail($sformatf("step %0d: hready low at the address phase of the first close", s));
    if (pix_cycle != target)
      fail($sformatf("step %0d: first address phase sampled after edge %0d, %0d asked", s, pix_cycle, target));

    #1;
    ahb_hwdata = COMMAND_FLUSH;
    ahb_haddr = step_idle[s] ? ADDR_CTRL : ADDR_COMMAND;
    wait_ready(ADDR_COMMAND, "first close", error);
    if (error)
      fail($sformatf("step %0d: the first close got ERROR", s));

    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = step_idle[s] ? CTRL_IDLE : COMMAND_FLUSH;
    wait_ready(ahb_haddr, "second close", error);
    step_second_answer[s] = answer_cycle;
    if (error)
      fail($sformatf("step %0d: the second close got ERROR", s));

    wait_status_clear(STATUS_PENDING, 50, step_taken_cycle[s]);
  endtask

  // one step: A, B with the two closes around B's SOF, then C of one line
  // C is closed by a last flush, so every record of the step is out before it is judged.
  task automatic run_step(input bit idle, input int phase, input int offset);
    longint taken;
    logic [31:0] value;
    int s;
    s = steps;
    step_idle[s] = idle;
    step_phase[s] = phase;
    step_offset[s] = offset;

    if (idle)
      bus_write(ADDR_CTRL, CTRL_INSPECT);
    bus_write(ADDR_COMMAND, COMMAND_CLEAR);
    wait_status_clear(STATUS_PENDING, 50, taken);

    step_frame[s] = frames_sent % 256;
    step_base = step_frame[s];
    last_index = 0;
    for (int index = 0; index < 3; index++) begin
      end_records[(step_base + index) % 256] = 0;
      window_records[(step_base + index) % 256] = 0;
      end_record[(step_base + index) % 256] = 64'h0;
      end_cycle[(step_base + index) % 256] = 0;
    end
    step_a_sof[s] = pix_cycle + 4;
    step_b_sof[s] = step_a_sof[s] + FRAME_BEATS;

    fork
      send_pair(s);
      send_closes(s);
    join
    wait_clocks(GAP_CLOCKS);
    bus_read(ADDR_BAND_PIXELS, value);
    step_band_ab[s] = value;
    bus_read(ADDR_FRAMES, value);
    step_frames_ab[s] = value;

    step_c_sof[s] = pix_cycle + 4;
    wait_for_edge(step_c_sof[s]);
    drive_line(1'b1);
    frames_sent++;
    stop_stream();
    wait_clocks(GAP_CLOCKS);
    bus_read(ADDR_BAND_PIXELS, value);
    step_band_abc[s] = value;
    bus_read(ADDR_FRAMES, value);
    step_frames_abc[s] = value;

    bus_write(ADDR_COMMAND, COMMAND_FLUSH);
    wait_status_clear(STATUS_PENDING, 50, taken);
    wait_clocks(TAIL_CLOCKS);

    // idle must be active before inspect is written again, so that no later set replaces it first
    if (idle)
      wait_status_clear(STATUS_MODE, 400, taken);
    steps++;
    judge_step(s);
  endtask

  // beats of a frame sampled from its SOF up to the edge counted last
  function automatic longint beats_by(longint sof, longint last, longint sent);
    longint beats;
    beats = last - sof + 1;
    if (beats < 0)
      beats = 0;
    if (beats > sent)
      beats = sent;
    return beats;
  endfunction

  // order of one step from its records and counters, then the timing bounds
  int order_seen [0:1][0:NO_ORDER];

  function automatic void judge_step(int s);
    int a_frame;
    int b_frame;
    int c_frame;
    int b_sent;
    int errors_before;
    int order;
    longint band_ab;
    longint band_c;
    longint a_least;
    longint a_counted;
    longint b_counted;
    longint b_most;
    logic [63:0] a_record;
    logic [63:0] b_record;
    logic [63:0] c_record;
    bit a_flushed;
    bit b_closed;
    bit b_clean;
    string kind;
    string a_outcome;
    string verdict;
    string names [0:NO_ORDER];
    string b_outcome;
    names = '{"both before", "second at the SOF edge", "first before, second after", "both after", "none"};
    errors_before = errors;
    kind = "flush";
    if (step_idle[s])
      kind = "idle";
    a_frame = step_frame[s];
    b_frame = (a_frame + 1) % 256;
    c_frame = (a_frame + 2) % 256;
    a_record = end_record[a_frame];
    b_record = end_record[b_frame];
    c_record = end_record[c_frame];
    b_sent = step_b_rows[s] * LINE_BEATS;
    band_ab = step_band_ab[s];
    band_c = longint'(step_band_abc[s]) - longint'(step_band_ab[s]);
    a_flushed = a_record[2];
    b_closed = end_records[b_frame] == 1 && b_record[2];
    b_clean = end_records[b_frame] == 1 && !b_record[2];

    // beats of A that came before the first close could be taken
    a_least = beats_by(step_a_sof[s], step_address_cycle[s], FRAME_BEATS);

    if (step_frames_ab[s] != 2 || step_frames_abc[s] != 3)
      fail($sformatf("step %0d: FRAMES reads %0d after B and %0d after C, where 2 and 3 SOF beats were sent", s,
                     step_frames_ab[s], step_frames_abc[s]));

    // every inspect frame gets exactly one end-of-frame record
    if (end_records[a_frame] != 1)
      fail($sformatf("step %0d: frame A (%0d) was inspect and gave %0d end-of-frame records", s, a_frame,
                     end_records[a_frame]));
    if (end_records[b_frame] > 1)
      fail($sformatf("step %0d: frame B (%0d) gave %0d end-of-frame records", s, b_frame, end_records[b_frame]));
    if (!step_idle[s] && (end_records[c_frame] != 1 || !c_record[2] || c_record[55:40] != 0))
      fail($sformatf("step %0d: frame C (%0d) was inspect and closed by a flush, but gave %0d end-of-frame records, the last %016h",
                     s, c_frame, end_records[c_frame], c_record));
    if (step_idle[s] && (end_records[c_frame] != 0 || window_records[c_frame] != 0))
      fail($sformatf("step %0d: frame C (%0d) ran idle, but gave %0d window and %0d end-of-frame records", s, c_frame,
                     window_records[c_frame], end_records[c_frame]));
    if (band_c != LINE_BEATS)
      fail($sformatf("step %0d: frame C (%0d) sent %0d band pixels after an SOF, BAND_PIXELS grew by %0d", s, c_frame,
                     LINE_BEATS, band_c));

    // a record with bit 2 clear is of a frame judged in full and closed by the next SOF
    if (end_records[a_frame] == 1 && !a_flushed) begin
      if (a_record[55:40] != FRAME_WINDOWS)
        fail($sformatf("step %0d: frame A (%0d) closed with bit 2 clear, so all %0d windows are due, but it counts %0d written",
                       s, a_frame, FRAME_WINDOWS, a_record[55:40]));
      if (end_cycle[a_frame] < step_b_sof[s])
        fail($sformatf("step %0d: frame A (%0d) closed with bit 2 clear at edge %0d, before the SOF of B at edge %0d",
                       s, a_frame, end_cycle[a_frame], step_b_sof[s]));
    end
    if (b_clean) begin
      if (step_b_rows[s] != ROWS || b_record[55:40] != FRAME_WINDOWS)
        fail($sformatf("step %0d: frame B (%0d) of %0d lines closed with bit 2 clear, so it must be judged in full, but it counts %0d written (%016h)",
                       s, b_frame, step_b_rows[s], b_record[55:40], b_record));
      if (end_cycle[b_frame] < step_c_sof[s])
        fail($sformatf("step %0d: frame B (%0d) closed with bit 2 clear at edge %0d, before the SOF of C at edge %0d",
                       s, b_frame, end_cycle[b_frame], step_c_sof[s]));
    end

    // a frame whose later beats were ignored is closed with bit 2
    // A frame closed with bit 2 clear counts all its band pixels, which leaves
    // the other frame's share of BAND_PIXELS.
    if (end_records[a_frame] == 1 && !a_flushed) begin
      b_counted = band_ab - FRAME_BEATS;
      if (b_counted < 0)
        fail($sformatf("step %0d: frame A (%0d) closed with bit 2 clear, but BAND_PIXELS counts %0d for A and B, fewer than its %0d",
                       s, a_frame, band_ab, FRAME_BEATS));
      else if (b_clean && b_counted != b_sent)
        fail($sformatf("step %0d: frames A (%0d) and B (%0d) closed with bit 2 clear, but BAND_PIXELS counts %0d of their %0d",
                       s, a_frame, b_frame, band_ab, FRAME_BEATS + b_sent));
    end
    if (b_clean && a_flushed) begin
      a_counted = band_ab - b_sent;
      if (a_counted < a_least)
        fail($sformatf("step %0d: frame B (%0d) counts at most %0d of its %0d band pixels, so its later beats were ignored, but its record %016h has bit 2 clear",
                       s, b_frame, b_sent - (a_least - a_counted), b_sent, b_record));
      else if (a_counted > FRAME_BEATS)
        fail($sformatf("step %0d: BAND_PIXELS counts %0d for A and B, more than the %0d sent", s, band_ab,
                       FRAME_BEATS + b_sent));
    end

    // order of the closes
    order = NO_ORDER;
    b_outcome = "";
    if (a_flushed && b_clean && step_b_rows[s] == ROWS && b_record[55:40] == FRAME_WINDOWS) begin
      order = BOTH_BEFORE;
      b_outcome = $sformatf("judged in full, %0d written", b_record[55:40]);
    end else if (a_flushed && b_closed) begin
      order = SECOND_AFTER;
    end else if (!a_flushed && b_closed) begin
      order = BOTH_AFTER;
    end else if (a_flushed && step_idle[s] && end_records[b_frame] == 0) begin
      // B ran idle, either from an idle taken before its SOF or at the SOF edge
      if (band_ab - b_sent >= a_least && band_ab - b_sent <= FRAME_BEATS) begin
        order = BOTH_BEFORE;
        b_outcome = $sformatf("ran idle, %0d band pixels", b_sent);
      end else if (band_ab - 1 >= a_least && band_ab - 1 <= FRAME_BEATS) begin
        order = IDLE_AT_EDGE;
        b_outcome = "ran idle from its SOF beat, 1 band pixel";
      end else
        fail($sformatf("step %0d: frame B (%0d) ran idle, so all its %0d band pixels or only its SOF beat count, but BAND_PIXELS counts %0d for A and B",
                       s, b_frame, b_sent, band_ab));
      if (window_records[b_frame] != 0)
        fail($sformatf("step %0d: frame B (%0d) ran idle, but gave %0d window records", s, b_frame,
                       window_records[b_frame]));
    end

    // B closed by a close after its SOF, in its first line
    if (b_closed) begin
      b_most = beats_by(step_b_sof[s], order == BOTH_AFTER ? step_second_answer[s] : step_taken_cycle[s], b_sent);
      b_counted = order == BOTH_AFTER ? band_ab - FRAME_BEATS : -1;
      b_outcome = $sformatf("closed with bit 2, %0d written", b_record[55:40]);
      if (b_record[55:40] != 0)
        fail($sformatf("step %0d: frame B (%0d) closed in its first line, so no window is due, but it counts %0d written",
                       s, b_frame, b_record[55:40]));
      if (order == BOTH_AFTER && (b_counted < 1 || b_counted > b_most))
        fail($sformatf("step %0d: frame B (%0d) was closed by the first close, taken by edge %0d, so 1 to %0d of its band pixels count, BAND_PIXELS shows %0d",
                       s, b_frame, step_second_answer[s], b_most, b_counted));
      if (order == SECOND_AFTER && (band_ab < a_least + 1 || band_ab > FRAME_BEATS + b_most))
        fail($sformatf("step %0d: BAND_PIXELS counts %0d for A and B, where %0d to %0d are due", s, band_ab,
                       a_least + 1, FRAME_BEATS + b_most));
    end

    if (order == NO_ORDER)
      fail($sformatf("step %0d: no order of the two closes gives frame A (%0d) %0d records, the last %016h, and frame B (%0d) %0d records, the last %016h",
                     s, a_frame, end_records[a_frame], a_record, b_frame, end_records[b_frame], b_record));

    // bounds on the edges at which the closes were taken
    // A held setting write lands in the shadow as its wait states end, and only
    // then is its set sent, so the second close is taken no earlier than the
    // clock in which the second transfer ended, and B counts its beats up to there.
    if (order != NO_ORDER) begin
      if (step_taken_cycle[s] < step_b_sof[s] && order != BOTH_BEFORE)
        fail($sformatf("step %0d: STATUS showed both closes taken by edge %0d, before the SOF edge %0d, yet the order is %s",
                       s, step_taken_cycle[s], step_b_sof[s], names[order]));
      if (step_second_answer[s] < step_b_sof[s] && order == BOTH_AFTER)
        fail($sformatf("step %0d: the second transfer ended at edge %0d, so the first close was taken before the SOF edge %0d, yet the order is %s",
                       s, step_second_answer[s], step_b_sof[s], names[order]));
      if (step_address_cycle[s] + 1 >= step_b_sof[s] && order != BOTH_AFTER)
        fail($sformatf("step %0d: the first close was sent after edge %0d, at or after the SOF edge %0d, yet the order is %s",
                       s, step_address_cycle[s], step_b_sof[s], names[order]));
      if ((step_second_answer[s] >= step_b_sof[s] && order == BOTH_BEFORE) ||
          (step_second_answer[s] > step_b_sof[s] && order == IDLE_AT_EDGE))
        fail($sformatf("step %0d: the second transfer ended at edge %0d, so the second close was taken after the SOF edge %0d, yet the order is %s",
                       s, step_second_answer[s], step_b_sof[s], names[order]));
      if (order == SECOND_AFTER &&
          band_ab < a_least + beats_by(step_b_sof[s], step_second_answer[s], b_sent))
        fail($sformatf("step %0d: the first close came before the SOF and the second, taken %0d edges after the SOF edge or later, closed frame B, so B counts at least %0d band pixels and A at least %0d, but BAND_PIXELS counts %0d for both",
                       s, step_second_answer[s] - step_b_sof[s], beats_by(step_b_sof[s], step_second_answer[s], b_sent),
                       a_least, band_ab));
    end
    step_order[s] = order;
    order_seen[step_idle[s]][order]++;

    if (b_outcome == "")
      b_outcome = $sformatf("%0d records", end_records[b_frame]);
    a_outcome = "closed by the SOF";
    if (a_flushed)
      a_outcome = "closed with bit 2";
    verdict = "ok";
    if (errors != errors_before)
      verdict = "FAIL";
    $display("step %0d %s phase %0d (address phase %0.3f ns after pix_clk) SOF at edge %0d: %s | second answer %0d, PENDING clear %0d | A (%0d) %s, %0d written | B (%0d) %0d lines, %s | band A+B %0d, C %0d | %s",
             s, kind, step_phase[s], step_relation[s], step_offset[s], names[order],
             step_second_answer[s] - step_b_sof[s], step_taken_cycle[s] - step_b_sof[s], a_frame,
             a_outcome, a_record[55:40], b_frame, step_b_rows[s], b_outcome,
             band_ab, band_c, verdict);
  endfunction

  // closes follow one order, so as the pair moves earlier against the SOF the order never steps forward
  function automatic void check_sweep(bit idle, string name);
    for (int phase = 0; phase < phases; phase++) begin
      int last;
      int last_offset;
      last = NO_ORDER;
      last_offset = 0;
      for (int s = 0; s < steps; s++) begin
        if (step_idle[s] != idle || step_phase[s] != phase || step_order[s] == NO_ORDER)
          continue;
        if (step_order[s] > last)
          fail($sformatf("%s, phase %0d: step %0d at SOF edge %0d has a later order than the step at edge %0d",
                         name, phase, s, step_offset[s], last_offset));
        last = step_order[s];
        last_offset = step_offset[s];
      end
    end
  endfunction

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = MAX_STEPS * (2 * FRAME_BEATS + 4000) * period_ns + 2.0e6;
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
      end_cycle[f] = 0;
    end
    foreach (order_seen[kind, order])
      order_seen[kind][order] = 0;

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

    // flush pair, then flush and idle
    // The first phase steps the pair earlier by one clock at a time until both
    // closes have come before the SOF a few times in a row. The later phases
    // step over the offsets around the first phase's two crossings, where the
    // phase can move them.
    for (int kind = 0; kind < 2; kind++) begin
      int second_crossing;
      int first_crossing;
      int before_run;
      second_crossing = -1;
      first_crossing = -1;
      before_run = 0;
      for (int offset = LOW_OFFSET; offset <= HIGH_OFFSET && before_run < BEFORE_STEPS; offset++) begin
        int order;
        run_step(kind == 1, 0, offset);
        order = step_order[steps - 1];
        before_run = order == BOTH_BEFORE ? before_run + 1 : 0;
        if (order == BOTH_AFTER)
          first_crossing = offset;
        if (order != BOTH_BEFORE)
          second_crossing = offset;
      end
      for (int phase = 1; phase < phases; phase++)
        for (int offset = LOW_OFFSET; offset <= HIGH_OFFSET; offset++)
          if ((second_crossing >= 0 && offset >= second_crossing - WINDOW_OFFSETS &&
               offset <= second_crossing + WINDOW_OFFSETS) ||
              (first_crossing >= 0 && offset >= first_crossing - WINDOW_OFFSETS &&
               offset <= first_crossing + WINDOW_OFFSETS))
            run_step(kind == 1, phase, offset);
    end

    for (int kind = 0; kind < 2; kind++) begin
      string name;
      int total;
      name = "flush then flush";
      if (kind == 1)
        name = "flush then idle";
      total = 0;
      for (int order = 0; order <= NO_ORDER; order++)
        total += order_seen[kind][order];
      check_sweep(kind == 1, name);
      $display("%s: %0d steps, both before %0d, second at the SOF edge %0d, first before and second after %0d, both after %0d, no order %0d",
               name, total, order_seen[kind][BOTH_BEFORE], order_seen[kind][IDLE_AT_EDGE],
               order_seen[kind][SECOND_AFTER], order_seen[kind][BOTH_AFTER], order_seen[kind][NO_ORDER]);
      if (order_seen[kind][BOTH_BEFORE] == 0 || order_seen[kind][SECOND_AFTER] == 0 ||
          order_seen[kind][BOTH_AFTER] == 0)
        fail($sformatf("the %s steps did not show all three orders", name));
    end
    if (order_seen[1][IDLE_AT_EDGE] == 0)
      fail("no idle was taken at the edge of the SOF beat");
    $display("%0d records taken, %0d pix_clk cycles, %0d errors", records_taken, pix_cycle, errors);
    finish_bench();
  end

endmodule
