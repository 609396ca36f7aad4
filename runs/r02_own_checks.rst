r02: the project's own layout checks on bad inputs
==================================================

Each check that the project writes was run once on an input made bad on purpose, to see it fail.

Floorplan and scan check (``flow/check_floorplan.tcl``), on a placed test database in which bank TB2 was
turned back to R0, one cell was moved into TB3's halo, and ``s_axis_pix_tvalid`` was moved to the north
edge. It exited 1::

    MISS: 1 cells lie in macro halos
    MISS: macro u_array.u_tb2.u_sram.u_macro is R0, not MX
    MISS: port s_axis_pix_tvalid lies on north, not west
    MISS: the pixel input is not at the full-scale line-buffer channel
    floorplan check: 4 misses

On a smaller test netlist whose fabric domain held too few flops for a chain of its own, the same check
failed the scan balance (13.8% between the shortest and longest chain).

SRAM pin check (``flow/check_sram_pins.tcl``), on the full design synthesized and placed with the enables
of ``tmu_sram`` given an asynchronous reset (commit 1c94915 with that one change, build folder of its
own). It exited 1::

    MISS: u_front.u_line_buffer.u_lbf2.u_macro/csb0 is driven by u_front.u_line_buffer.u_lbf2.csb0_q$_DFF_PP1_, a flop with SET_B
    SRAM pin check: 30 of 570 pins miss

On the design as committed both checks pass (r01 and every CI run since).
