`timescale 1ns/1ps

module netlist_reset_tb #(
  parameter real PIX_PERIOD_NS = 13.333,
  parameter bit STOPPED_CLOCKS = 1'b0
);

  localparam real FAB_PERIOD_NS = 20.0;
  localparam int RESET_FAB_CYCLES = 8;
  localparam int RUN_FAB_CYCLES = 400;
  localparam int MAX_REPORTS = 4;
  localparam int STOPPED_SETTLE_NS = 20;

  // clocks, held low until the stopped-clock phase has been checked
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  bit clocks_running = !STOPPED_CLOCKS;

  initial begin
    wait (clocks_running);
    forever #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    wait (clocks_running);
    #(FAB_PERIOD_NS / 3.0);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // inputs idle, functional mode
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [7:0] s_axis_pix_tdata = 8'h00;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic m_axis_def_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;

  wire [63:0] m_axis_def_tdata;
  wire m_axis_def_tvalid;
  wire m_axis_def_tlast;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [15:0] scan_out;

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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // checks run from the first cycle after each reset has acted
  bit pix_armed = 1'b0;
  bit fab_armed = 1'b0;
  bit released = 1'b0;
  int control_errors = 0;
  int unknown_samples [string];
  int pix_checked = 0;
  int fab_checked = 0;
  int ready_cycle = -1;
  int pix_cycle = 0;
  int fab_cycle = 0;
  int tdata_unknown_cycles = 0;
  int hrdata_unknown_cycles = 0;

  task automatic report_unknown(input string name, input logic value, input string clock, input int cycle);
    if (control_errors < MAX_REPORTS) begin
      $display("%s is %b in %s cycle %0d %s the reset release", name, value, clock, cycle, released ? "after" : "before");
    end
    control_errors++;
    if (unknown_samples.exists(name)) unknown_samples[name]++;
    else unknown_samples[name] = 1;
  endtask

  // outputs are sampled at the falling edge, half a cycle after they change
  always @(negedge pix_clk) begin
    if (pix_armed) begin
      pix_cycle++;
      pix_checked++;
      if ($isunknown(m_axis_def_tvalid)) report_unknown("m_axis_def_tvalid", m_axis_def_tvalid, "pix_clk", pix_cycle);
      if ($isunknown(m_axis_def_tlast)) report_unknown("m_axis_def_tlast", m_axis_def_tlast, "pix_clk", pix_cycle);
      if (released && $isunknown(m_axis_def_tdata)) tdata_unknown_cycles++;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      fab_cycle++;
      fab_checked++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout, "fab_clk", fab_cycle);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp, "fab_clk", fab_cycle);
      if ($isunknown(ahb_irq)) report_unknown("ahb_irq", ahb_irq, "fab_clk", fab_cycle);
      if (released && $isunknown(ahb_hrdata)) hrdata_unknown_cycles++;
      if (released && ready_cycle < 0 && ahb_hreadyout === 1'b1) ready_cycle = fab_cycle;
    end
  end

  // stopped clocks: both resets asserted from the unknown start, with no clock
  // edge, must clear the control outputs through the synchronizers' clear and
  // the test-mode bypass alone
  int clock_edges = 0;
  int stopped_errors = 0;

  always @(pix_clk or fab_clk) begin
    if (!clocks_running) clock_edges++;
  end

  task automatic check_stopped(input string name, input logic value);
    if (value !== 1'b0) begin
      $display("%s is %b %0d ns after both resets with the clocks stopped", name, value, STOPPED_SETTLE_NS);
      stopped_errors++;
    end
  endtask

  task automatic stopped_clock_reset();
    int settled_ns = -1;
    for (int t = 1; t <= STOPPED_SETTLE_NS; t++) begin
      #1;
      if (settled_ns < 0 && {m_axis_def_tvalid, m_axis_def_tlast, ahb_hreadyout, ahb_hresp, ahb_irq} === 5'b00000)
        settled_ns = t;
    end
    check_stopped("m_axis_def_tvalid", m_axis_def_tvalid);
    check_stopped("m_axis_def_tlast", m_axis_def_tlast);
    check_stopped("ahb_hreadyout", ahb_hreadyout);
    check_stopped("ahb_hresp", ahb_hresp);
    check_stopped("ahb_irq", ahb_irq);
    if (clock_edges > 0) begin
      $display("%0d clock edges while the clocks were to be stopped", clock_edges);
      stopped_errors++;
    end
    if (stopped_errors == 0) begin
      $display("stopped clocks: control outputs low %0d ns after both resets, with no clock edge", settled_ns);
    end
  endtask

  // data outputs are reported, not judged
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // both resets for the specified minimum, then a run on idle inputs
  initial begin
    #(PIX_PERIOD_NS / 4.0);
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    if (STOPPED_CLOCKS) begin
      stopped_clock_reset();
      clocks_running = 1'b1;
    end
    @(negedge fab_clk);
    @(negedge pix_clk);
    pix_armed = 1'b1;
    fab_armed = 1'b1;
    repeat (RESET_FAB_CYCLES - 1) @(negedge fab_clk);
    #(FAB_PERIOD_NS / 4.0);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;
    fab_cycle = 0;
    pix_cycle = 0;
    repeat (RUN_FAB_CYCLES) @(posedge fab_clk);

    $display("outputs checked in %0d pix_clk and %0d fab_clk cycles, %0d and %0d of them after the release", pix_checked, fab_checked, pix_cycle, fab_cycle);
    if (ready_cycle >= 0) begin
      $display("ahb_hreadyout high from fab_clk cycle %0d after the release", ready_cycle);
    end else begin
      $display("NOTE ahb_hreadyout still low %0d fab_clk cycles after the release", RUN_FAB_CYCLES);
    end
    if (tdata_unknown_cycles > 0) begin
      $display("NOTE m_axis_def_tdata unknown in %0d pix_clk cycles after the release, %0d of 64 bits at the end", tdata_unknown_cycles, unknown_bits(m_axis_def_tdata, 64));
    end else begin
      $display("m_axis_def_tdata known in every cycle after the release");
    end
    if (hrdata_unknown_cycles > 0) begin
      $display("NOTE ahb_hrdata unknown in %0d fab_clk cycles after the release, %0d of 32 bits at the end", hrdata_unknown_cycles, unknown_bits({32'h0, ahb_hrdata}, 32));
    end else begin
      $display("ahb_hrdata known in every cycle after the release");
    end
    $display("scan_out unknown in %0d of 16 bits at the end (not judged)", unknown_bits({48'h0, scan_out}, 16));

    if (control_errors > 0 || stopped_errors > 0) begin
      foreach (unknown_samples[name]) begin
        $error("%s unknown in %0d sampled cycles", name, unknown_samples[name]);
      end
      if (stopped_errors > 0) begin
        $error("%0d control outputs not cleared with the clocks stopped", stopped_errors);
      end
      $display("NETLIST RESET FAIL");
    end else begin
      $display("NETLIST RESET PASS");
    end
    $finish;
  end

endmodule
