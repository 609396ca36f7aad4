`timescale 1ns/1ps

module tmu_tb;

  localparam int MAX_LINES = 60000;
  localparam int MAX_ERRORS = 25;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real MIN_RESET_NS = 8 * FAB_PERIOD_NS;

  // run options
  string case_name = "";
  string test_name = "";
  string case_folder = "";
  string cases_root = "tests/cases";
  int seed = 1;
  real period_ns = 13.333;
  real fab_phase_ns = 0.0;

  // clocks and resets
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  longint pix_cycle = 0;
  longint fab_cycle = 0;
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
  logic m_axis_def_tready = 1'b1;

  // ahb
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // scan held off
  wire [15:0] scan_out;

  // single slave, so the bus ready is the slave's own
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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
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
  int notes = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("bench: error at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("bench: stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    notes++;
    $display("bench: %0.3f ns: %s", $realtime, message);
  endfunction

  `include "tmu_tb_pixels.sv"
  `include "tmu_tb_records.sv"
  `include "tmu_tb_ahb.sv"
  `include "tmu_tb_control.sv"
  `include "tmu_tb_resets.sv"

  // options
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    case_folder = {cases_root, "/", case_name};
    fab_phase_ns = ((seed * 7919 + 13) % 20000) / 1000.0;
  end

  // pixel clock from the run's period
  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  // fabric clock, phase from the seed
  initial begin
    #0.001;
    #(fab_phase_ns);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // pixel domain, one process so that every step sees one cycle count
  always @(posedge pix_clk) begin
    pix_cycle++;
    pixel_edge();
    tready_edge();
    monitor_edge();
  end

  // fabric domain checks
  always @(posedge fab_clk) begin
    fab_cycle++;
    if (checks_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        fail("ahb_hreadyout, ahb_hresp or ahb_irq is unknown");
      if (!fab_rst_n && fab_reset_seen && {ahb_hreadyout, ahb_hresp, ahb_irq} !== 3'b000)
        fail($sformatf("ahb_hreadyout, ahb_hresp, ahb_irq read %b%b%b while fab_rst_n is asserted", ahb_hreadyout,
                       ahb_hresp, ahb_irq));
    end
    fab_reset_seen = !fab_rst_n;
  end

  // watchdog
  initial begin
    real limit_ns;
    #1;
    wait (files_loaded);
    limit_ns = (pixel_lines + 150000) * period_ns + 2.0e6;
    #(limit_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns (control line %0d: %s)", limit_ns, control_index, control_now));
    finish_bench();
  end

  // main sequence
  initial begin
    #1;
    load_case();
    files_loaded = 1'b1;
    if (errors > 0) begin
      finish_bench();
    end

    // power-on reset, both domains, longer than the minimum
    #(20 * FAB_PERIOD_NS);
    pix_rst_n = 1'b1;
    #(1.7);
    fab_rst_n = 1'b1;
    @(posedge fab_clk);
    checks_armed = 1'b1;

    start_test_threads();
    run_control();
    finish_bench();
  end

endmodule
