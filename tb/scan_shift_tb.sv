`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PIX_PERIOD_NS = 40.0;
  // Chains on one clock shift with fab_clk slower than pix_clk, so that a
  // chain or part of one on the other clock falls out of step and fails.
  localparam real FAB_PERIOD_NS = 50.0;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_REPORTS = 4;
  localparam real TIMEOUT_NS = 500000.0;

  // clocks and scan control
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  bit shift_start = 1'b0;
  bit clocks_together = 1'b0;
  bit fab_together = 1'b0;
  bit fab_held = 1'b0;
  int lockup_turn = -1;

  always #(PIX_PERIOD_NS / 2.0) pix_clk = ~pix_clk;

  // Chains with a lockup latch shift afterwards, with fab_clk at the pixel
  // period and rising a quarter period ahead of pix_clk. The first pixel flop
  // behind the latch then takes the right bit only if the latch holds it past
  // the rising edge of fab_clk.
  initial begin
    #(FAB_PERIOD_NS / 4.0);
    do begin
      #(FAB_PERIOD_NS / 2.0) fab_clk = 1'b1;
      #(FAB_PERIOD_NS / 2.0) fab_clk = 1'b0;
    end while (!clocks_together);
    forever begin
      @(negedge pix_clk);
      fab_together = 1'b1;
      if (!fab_held) begin
        #(PIX_PERIOD_NS / 4.0) fab_clk = 1'b1;
        #(PIX_PERIOD_NS / 2.0) fab_clk = 1'b0;
      end
    end
  end

  // The resets are held deasserted. test_mode takes them straight from the
  // pins, and an asserted reset would clear the flops that are shifting.
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  // functional inputs idle
  logic [7:0] s_axis_pix_tdata = 8'h00;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic m_axis_def_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready = 1'b1;

  wire [63:0] m_axis_def_tdata;
  wire m_axis_def_tvalid;
  wire m_axis_def_tlast;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [CHAIN_PORTS-1:0] scan_in;
  wire [CHAIN_PORTS-1:0] scan_out;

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

  bit chain_done [CHAIN_PORTS];
  string chain_fault [CHAIN_PORTS];

  // scan data changes on the edge opposite the shift edge
  task automatic wait_drive_edge(input bit fabric, input bit falling);
    if (fabric && falling) @(posedge fab_clk);
    else if (fabric) @(negedge fab_clk);
    else if (falling) @(posedge pix_clk);
    else @(negedge pix_clk);
  endtask

  for (genvar c = 0; c < CHAIN_PORTS; c++) begin : chain
    localparam int LENGTH = CHAIN_LENGTH[c];
    localparam int TAIL = CHAIN_TAIL[c];
    localparam int MARKS = TAIL > 0 ? LENGTH + 1 : 0;
    localparam int SHIFTS = 2 * LENGTH + EXTRA_SHIFTS + MARKS;
    localparam string CLOCK = TAIL > 0 ? "fab_clk, lockup, pix_clk" : CHAIN_ON_FABRIC[c] ? "fab_clk" : "pix_clk";

    logic data_in = 1'b0;
    bit pattern [];
    logic observed [];
    logic tail_observed [TAIL + EXTRA_SHIFTS + 1];
    int mismatches = 0;
    int tail_mismatches = 0;

    assign scan_in[c] = data_in;

    // A maximal-length sequence differs from every shift of itself over any
    // 31 bits, so a chain one flop shorter or longer cannot match. Each chain
    // has its own seed, so swapped ports fail too. A chain with a lockup latch
    // ends its pattern with alternating bits, which leave every flop unlike
    // its neighbours for the tail check.
    function automatic void make_pattern();
      bit [30:0] state = 31'h2545f491 + 31'(c) * 31'h0019660d;
      pattern = new[SHIFTS];
      for (int k = 0; k < SHIFTS; k++) begin
        pattern[k] = k >= SHIFTS - MARKS ? k[0] : state[0];
        state = {state[3] ^ state[0], state[30:1]};
      end
    endfunction

    // scan_out after some pix_clk edges alone, with the given number of flops
    // behind the lockup latch
    function automatic bit tail_bit(int edges, int behind);
      return pattern[SHIFTS - 1 - LENGTH + (edges < behind ? edges : behind)];
    endfunction

    function automatic int apparent_tail();
      for (int behind = 0; behind < TAIL + EXTRA_SHIFTS; behind++) begin
        bit follows = 1'b1;
        for (int j = 0; j <= TAIL + EXTRA_SHIFTS && follows; j++) begin
          if (tail_observed[j] !== tail_bit(j, behind)) follows = 1'b0;
        end
        if (follows) return behind;
      end
      return -1;
    endfunction

    // shift length at which scan_out follows scan_in, for the report
    function automatic int apparent_length();
      for (int d = 1; d < SHIFTS - 31; d++) begin
        bit follows = 1'b1;
        for (int k = d; k < SHIFTS && follows; k++) begin
          if (observed[k] !== pattern[k - d]) follows = 1'b0;
        end
        if (follows) return d;
      end
      return -1;
    endfunction

    initial begin
      if (TAIL > 0) wait (fab_together && lockup_turn == c);
      else wait (shift_start);
      if (LENGTH == 0) begin
        chain_fault[c] = $sformatf("chain %0d: not in the chain list, so scan_in[%0d] to scan_out[%0d] is unchecked", c, c, c);
      end else begin
        make_pattern();
        observed = new[SHIFTS];

        // shift k is checked before its data goes in: scan_out then holds
        // the bit that entered LENGTH shifts before
        for (int k = 0; k < SHIFTS; k++) begin
          wait_drive_edge(CHAIN_ON_FABRIC[c], CHAIN_FALLING[c]);
          observed[k] = scan_out[c];
          if (k >= LENGTH && scan_out[c] !== pattern[k - LENGTH]) begin
            if (mismatches < MAX_REPORTS) begin
              $display("chain %0d: after %0d shifts scan_out[%0d] is %b, expected %b", c, k, c, scan_out[c], pattern[k - LENGTH]);
            end
            mismatches++;
          end
          data_in = pattern[k];
        end

        // With fab_clk held low the lockup latch stays open, so pix_clk alone
        // shifts out the flops behind it and then repeats the flop before it.
        // The last bit driven never enters.
        if (TAIL > 0 && mismatches == 0) begin
          fab_held = 1'b1;
          for (int j = 0; j <= TAIL + EXTRA_SHIFTS; j++) begin
            @(negedge pix_clk);
            tail_observed[j] = scan_out[c];
            if (scan_out[c] !== tail_bit(j, TAIL)) begin
              if (tail_mismatches < MAX_REPORTS) begin
                $display("chain %0d: after %0d pix_clk edges alone scan_out[%0d] is %b, expected %b", c, j, c, scan_out[c], tail_bit(j, TAIL));
              end
              tail_mismatches++;
            end
          end
          fab_held = 1'b0;
        end

        if (mismatches > 0) begin
          int found;
          found = apparent_length();
          if (found > 0) begin
            chain_fault[c] = $sformatf("chain %0d (%s): %0d of %0d bits wrong, scan_out[%0d] follows scan_in[%0d] after %0d shifts, the chain list gives %0d", c, CLOCK, mismatches, SHIFTS - LENGTH, c, c, found, LENGTH);
          end else begin
            chain_fault[c] = $sformatf("chain %0d (%s): %0d of %0d bits wrong, scan_out[%0d] does not follow scan_in[%0d] at any length", c, CLOCK, mismatches, SHIFTS - LENGTH, c, c);
          end
        end else if (tail_mismatches > 0) begin
          int behind;
          behind = apparent_tail();
          if (behind >= 0) begin
            chain_fault[c] = $sformatf("chain %0d (%s): %0d of %0d bits wrong with pix_clk alone, the lockup latch stands before the last %0d flops, the chain list gives %0d", c, CLOCK, tail_mismatches, TAIL + EXTRA_SHIFTS + 1, behind, TAIL);
          end else begin
            chain_fault[c] = $sformatf("chain %0d (%s): %0d of %0d bits wrong with pix_clk alone, and no place of the lockup latch fits", c, CLOCK, tail_mismatches, TAIL + EXTRA_SHIFTS + 1);
          end
        end else if (TAIL > 0) begin
          $display("chain %0d (%s): length %0d, %0d bits shifted through, %0d flops behind the lockup latch", c, CLOCK, LENGTH, SHIFTS - LENGTH, TAIL);
        end else begin
          $display("chain %0d (%s): length %0d, %0d bits shifted through", c, CLOCK, LENGTH, SHIFTS - LENGTH);
        end
      end
      chain_done[c] = 1'b1;
    end
  end

  // verdict
  initial begin
    int failed;
    repeat (4) @(posedge pix_clk);
    shift_start = 1'b1;
    for (int c = 0; c < CHAIN_PORTS; c++) begin
      if (CHAIN_TAIL[c] == 0) wait (chain_done[c]);
    end

    // chains with a lockup latch, one at a time
    clocks_together = 1'b1;
    for (int c = 0; c < CHAIN_PORTS; c++) begin
      if (CHAIN_TAIL[c] > 0) begin
        lockup_turn = c;
        wait (chain_done[c]);
      end
    end
    failed = 0;
    for (int c = 0; c < CHAIN_PORTS; c++) begin
      if (chain_fault[c] != "") begin
        $error("%s", chain_fault[c]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("%0d of %0d chains failed", failed, CHAIN_PORTS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_PORTS);
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("SCAN SHIFT FAIL");
    $fatal(1, "no verdict after %0.0f ns", TIMEOUT_NS);
  end

endmodule
