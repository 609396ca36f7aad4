Grade layout on the RTL with the pixel-side set-taken copy
==========================================================

The 90 MHz grade was laid out again on the RTL with the pixel-side copy of the set-taken flop, the
clock leaves sized for the clock-pin slew limit and the base-only placement settings. Figures are at
ss, 1.60 V, 100 C unless named otherwise, eight threads for the flow.

Cause
-----

The flow missed the global-route gate at -1.98 ns, hold +0.100 ns, with no overflow. The first
route read -1.45 ns, where the clock tree's estimate had read +0.47 ns on the same path. Every
failing endpoint was a binning buffer behind one net that went round the west columns::

    u_front.u_binning.flight_macro2[1]  (7.8, 508.6) um, lower west channel
    rebuffer18855/Y (inv_16)   0.974 pF  slew 1.237, 1.691 at the load  wire 0.623 ns
    rebuffer5327/A             (29.0, 981.9) um, upper west channel
    u_front.u_binning.buffer0[8]$_DFFE_PP_/D   slack -1.450 (VIOLATED)

The last stage of the landing-macro tag steers the 128-bit read word into the binning buffers
beside the pixel pins, in the upper west channel, but the placer set it at the west end of the
lower west channel, beside the fetch engine. Its select net, and about 15 other nets between the
two channel ends, counted on the 5.5 um strip between the die edge and LBF2, which LBF2's side pins
share. The router gave the strip to a few of them and sent the rest some 4 mm round the west
columns (spans of 460 to 690 um routed 3.9 to 4.2 mm), the late ones among them. The repair round
then read worse than it began and was taken back, and the antenna rounds were taken back too.

Fix
---

* The tag's last stage is fenced above LBF2, beside the buffers that it steers
  (``landing_select_fence``), so the chain crosses between the channels on a register-to-register
  stage with 9.6 ns of slack.
* In each route with slacks, a net on a failing path whose route is over twice its pins' span
  plus 100 um is held to 1.3 times its span plus 100 um, and routed first, in up to three passes
  (``global_route_detour_passes``). The nets with slack then take the way round.
* The spare islands' cover counts points along the gaps between side-by-side macros
  (``island_macro_gaps``): with the new placement, 21 repair cells in the gap between LBF1 and TB0
  stood over 180 um from a spare flop.
* The timing rounds size up held buffers whose pins read over the slew limit, less a twentieth
  (``held_driver_sizing``), and clock leaf buffers whose clock pins read over 0.24 ns at ss
  (``clock_leaf_slew``). A held net routed far round takes its repeater from the first round
  (``held_detour_first_round``), and the repeater is held with the tree.

Every setting is off in the base, whose code paths are unchanged.

Attempts
--------

Each attempt ran placement, the clock tree and the global-route stage. Setup is the stage's figure
on the global routes after repair.

=======  ================================================  ============  ============  =================
attempt  change                                            first route   after slacks  stage end
=======  ================================================  ============  ============  =================
0        flow as it stood                                  -1.45         (taken back)  -1.98, no overflow
1        tag stage fenced                                  -3.44         -2.17         -1.77, no overflow
2        1 with the strip beside LBF2 closed on met1-4     -2.57         -1.15         448 tracks over
3        1 with the west mouth's density cap at 65%        -3.15         -0.69         +0.34, 295 tracks
                                                                                       over (TB3 | TB2)
4        1 with three passes of held detours               -3.44         -0.54         +0.374, hold +0.101
5        4 with islands in reach of the macro gaps         -2.12         (taken back)  +0.166, hold +0.096
=======  ================================================  ============  ============  =================

* Attempt 2 closed the strip to signal wires between LBF2's side pins, so that the estimates
  would lead the crossing nets round from placement on. The placement changed throughout, and the
  first repair round overflowed the gap between the south banks and the west gap. Dropped.
* Attempt 3 set the grade's mouth cap to the base's 65%. The repairs reached +0.34 ns, but their
  slew buffers filled the gap between the south banks (usage 28 for 26 tracks on 251 gcell edges,
  mostly the template port's write nets). Dropped.
* Attempt 4 routed clean, but the third timing round stopped with ODB-0370: its repeater for a
  reset trunk net (2.95 mm of wire for a 620 um span) met a held cell. With the repeater allowed,
  the third round took setup to -0.61 ns on the scan input path through the gap between the south
  banks, and the second round stood. Its island check failed (21 cells).
* Attempt 5 passed every own check. Its sign-off failed electrical (33 reset pins behind five
  pixel reset leaves, worst 0.5498 ns at ss) and clocks (24 fab_clk pins at 150.95 ps at tt behind
  ``clkbuf_leaf_19_fab_clk``, a ``clkbuf_8`` over 203 um). That run was stopped after those groups
  had reported, since the layout was then mended, and wrote no record.
* Attempt 6 is attempt 5 with the leaves sized in the timing rounds: five reset leaves to
  ``buf_12`` and two fab_clk leaves to ``clkbuf_16`` in round 2.

Layout
------

==================================  ============================================
stage                               figure (attempt 6)
==================================  ============================================
global route, first routes          -2.12 ns, no overflow
global route, after repair          +0.166 ns, hold +0.096 ns, no overflow
detailed routing                    0 violations, 0 nets with antenna violations
timing rounds                       253, 538, 320 changes; round 3 read -0.80 ns
                                    and round 2 stands at +0.79 ns
south bank row cut                  476 nets at global route, 452 at the end
clocks (slow / typical / fast)      pix_clk insertion 3.280 / 1.950 / 1.388 ns,
                                    skew 0.405 / 0.273 / 0.212 ns,
                                    port registers within 0.194 ns of the mean
spares                              1,075 spares, 0 island errors
==================================  ============================================

Every own check passed on it (``make fast_checks``, exit 0): timing in both modes (+0.79 ns and
hold +0.09 ns in the functional mode, +16.29 ns in shift), the clock report, the islands,
floorplan and scan, SRAM pins, feed points, the scan shift and reset simulations of the final
netlist, equivalence of the final netlist, the reset tree, the alternating tready bench, the copy
check (22 of 22 kinds, 130 copies), the pin positions and the south row's cut.

Sign-off
--------

``signoff run signoff/tmu_fast.toml --record --out build/signoff/fast_record`` on attempt 6::

    FAIL  routing      5 of 6 items passed
            fail rules/Cut_Spacing/mcon: 1, spare_tie_low_0 at 735.310 983.280 um
    FAIL  drc          3 of 4 items passed
            fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (735.31, 983.28)
    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 24 pins over; worst load_slew47138/A 1.248 ns (at most 0.5)
    PASS  clocks       16 of 16 items passed
    SIGNOFF FAIL tmu_fast (not signed off): 26 passed; failed: routing, drc, electrical

The reset pins and the clock pins that failed on attempt 5 now pass, and so do slack, LVS, IR,
power, the gate simulations and the mutants. Setup reads +0.899 ns, hold +0.093 ns, power
202.2 mW. The figures went to the table of sign-off figures, which is not committed since the run
did not pass.

Not done or not checked
-----------------------

* The 24 slew pins are on one repair chain of the second timing round in the lower west channel:
  a net of 508 um span routed 1,928 um, with ``load_slew47138`` set 480 um east of both its
  neighbours. The third round's detour repeaters mended it, but that round read -0.80 ns on
  ``u_front.u_window_streams.issue_row[2]`` and the second round stood. Neither was mended.
* The mcon spacing error stands beside ``spare_tie_low_0``, a tie cell of a spare island in the
  upper west channel. The island cells are placed without the tie cell's padding. Not mended.
* The base was not built: its settings leave every new code path off, and the timing rounds'
  held-net repeater runs only where the base's rounds would have stopped with ODB-0370.
