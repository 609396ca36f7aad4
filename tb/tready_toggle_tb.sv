`timescale 1ns/1ps

module tready_toggle_tb;

  tmu_tb bench ();

  // tready alternates every pix_clk clock
  // The value is forced at the falling edge, half a clock away from the edge
  // at which the design and the bench's monitor sample it. Where the case
  // asks for tready low, it is held low, so that the FIFO still fills and
  // drops as the case expects. The case's high and random patterns are
  // replaced by the alternation.
  logic tready = 1'b1;
  bit toggling = 1'b1;

  initial force bench.m_axis_def_tready = tready;

  always @(negedge bench.pix_clk) begin
    toggling = bench.tready_mode != 1;
    tready = toggling ? ~tready : 1'b0;
  end

  // what the alternation did
  longint clocks = 0;
  longint taken = 0;
  longint held = 0;
  longint stopped_clocks = 0;
  longint pattern_errors = 0;
  logic previous = 1'bx;
  bit previous_toggling = 1'b0;

  always @(posedge bench.pix_clk) begin
    if (bench.checks_armed && bench.pix_rst_n === 1'b1) begin
      if (!toggling) begin
        stopped_clocks++;
      end else begin
        clocks++;
        if (previous_toggling && bench.m_axis_def_tready === previous)
          pattern_errors++;
        if (bench.m_axis_def_tvalid === 1'b1 && bench.m_axis_def_tready === 1'b1)
          taken++;
        if (bench.m_axis_def_tvalid === 1'b1 && bench.m_axis_def_tready === 1'b0)
          held++;
      end
    end
    previous = bench.m_axis_def_tready;
    previous_toggling = toggling;
  end

  final begin
    $display("tready toggled in %0d pix_clk clocks (held low in %0d for the case): %0d records taken, %0d clocks with a record held",
             clocks, stopped_clocks, taken, held);
    if (pattern_errors > 0)
      $display("TREADY TOGGLE FAIL: tready kept its value in %0d clocks", pattern_errors);
    else if (held == 0 || taken == 0)
      $display("TREADY TOGGLE FAIL: no record met tready low and then high");
    else
      $display("TREADY TOGGLE PASS");
  end

endmodule
