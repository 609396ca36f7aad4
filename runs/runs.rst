Runs
====

One row per run that reached a stage worth recording. Timing is at the slow corner
(ss, 1.60 V, 100 C) in the functional mode, from the layout tool's own report at that
stage (ideal clocks before the clock tree), or from the sign-off command where a row says so.
Hold is not judged before the clock tree. Overflow is the global-route estimate made inside the
placement stage up to r05, and that of the global-route stage from r06 on.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS pix_clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - r01
     - 98ccad2
     - detailed placement
     - +0.96
     - 0.00
     - not judged
     - 7% of the die over capacity, peak 251%
     - not routed
     - 47,002 synthesized
     - 45.5% at the floorplan
     - r01_first_placement.rst
   * - r03
     - d3acc05
     - detailed placement (CI)
     - +0.75
     - 0.00
     - not judged
     - 6% of the die over capacity, peak 406%
     - not routed
     - 48,552 synthesized
     - 45.4% at the floorplan
     - r03_learn_and_scan.rst
   * - r04 (q08)
     - 2adec12 netlist
     - global route after the clock tree
     - +1.28
     - 0.00
     - +0.10
     - 2,372 gcell edges
     - not routed
     - 48,542 synthesized
     - 45.4% at the floorplan
     - r04_congestion_and_clock.rst
   * - r05
     - 0343976
     - detailed placement (CI)
     - +0.91
     - 0.00
     - not judged
     - placement estimate 8% of the die, peak 327%
     - not routed
     - 48,542 synthesized
     - 45.4% at the floorplan
     - r04_congestion_and_clock.rst (the fences and channels of q08)
   * - r06
     - 0563c9e
     - detailed routing, GDS, sign-off
     - -0.558 (sign-off)
     - -5.70
     - +0.039 (sign-off, ff)
     - 2,290 gcell edges, routed clean
     - 15 npc.2 markers, LVS clean
     - 48,542 synthesized
     - 45.4% at the floorplan, 84% with macros after routing
     - r06_first_routed_pass.rst
   * - r07
     - 76a54d3 flow, cc78899
     - timing ECO, GDS, sign-off
     - met (sign-off)
     - 0.00
     - see r07
     - 2,041 gcell edges, routed clean
     - see r07
     - 48,542 synthesized
     - 45.4% at the floorplan, 84% with macros after routing
     - r07_timing_eco.rst
   * - r08 (s11)
     - 440a628 and the fitted repair
     - global route, over the ceiling
     - -0.09 (global routes)
     - -0.09
     - +0.10
     - 8,029 gcell edges
     - not routed
     - 48,542 synthesized
     - 45.4% at the floorplan
     - r08_fitted_wire_repair.rst
   * - r09
     - 534bbbf
     - sign-off, whole, recorded
     - +0.105 (sign-off)
     - 0.00
     - +0.087 (sign-off)
     - 4,021 gcell edges, corner capacity included
     - clean
     - 48,542 synthesized
     - 45.4% at the floorplan, 85% with macros after routing
     - r09_own_clock_tree.rst
   * - r10
     - d1f9cbd
     - make signoff from a clean checkout, both revisions
     - +0.105 base, +0.100 ECO (sign-off)
     - 0.00
     - +0.087 base, +0.083 ECO (sign-off)
     - 4,021 gcell edges, corner capacity included
     - clean
     - 48,542 synthesized (47,770 ECO)
     - 45.4% at the floorplan, 85% with macros after routing
     - r10_clean_rebuild_and_eco.rst
   * - r11
     - bb48404
     - template port, read word register, channel spines, repair on fitted wires; base only
     - +0.829 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 1 on real capacity
     - clean in one pass
     - 47,943 synthesized
     - 45.4% at the floorplan
     - r11_template_port_and_spines.rst
   * - r12
     - 06a101b
     - sign-off of both revisions; base SIGNOFF PASS (also --release), ECO revision failed on slack
     - +0.285 (sign-off)
     - 0.00
     - +0.087 (sign-off)
     - 6 tracks on 6 gcell edges
     - clean in one pass
     - 48,092 synthesized
     - 45.5% at the floorplan
     - r12_south_row_room.rst
   * - r13
     - c32d849
     - ECO revision made again on the unchanged base: column carry as a mux select, the timing ECO rounds with the base held; ECO SIGNOFF PASS
     - +0.251 ECO (sign-off)
     - 0.00
     - +0.087 ECO (sign-off)
     - the base's, unchanged
     - clean
     - 47,996 synthesized (ECO)
     - 45.5% at the floorplan
     - r13_eco_revision_closed.rst
   * - r14
     - fa776b1
     - spare islands on the routed base, the ECO revision again on it, and the metal revision; SIGNOFF PASS on all three (``--record``)
     - +0.276 base, ECO and metal (sign-off)
     - 0.00
     - +0.087 base and ECO, +0.086 metal (sign-off)
     - the base's of r12; islands after the rounds
     - clean
     - 48,092 synthesized, 73,536 placed (base)
     - 45.5% at the floorplan
     - r14_spare_islands.rst
   * - r15
     - 4413dd9
     - ECO revision again with a clock branch of its own and the base clock wires held (clock-pin slew 147.5 ps at tt, 217 cells), metal revision again on it; SIGNOFF PASS on all three with ``--record`` and ``--release``, and ``make signoff`` from a clean checkout
     - +0.276 base, ECO and metal (sign-off)
     - 0.00
     - +0.087 base and ECO, +0.086 metal (sign-off)
     - the base's of r14
     - clean
     - 47,996 synthesized, 73,753 placed (ECO)
     - 45.5% at the floorplan
     - r15_clean_release.rst
   * - r16
     - 5469d10
     - 90 MHz grade (``tmu_fast``): RTL fixed by class, reset tree, islands in placement, the base's pins moved in the first timing round; SIGNOFF PASS with ``--record``
     - +0.428 (sign-off, at 11.111 ns)
     - 0.00
     - +0.092 (sign-off, ff)
     - none at any global-route round
     - clean
     - 51,051 synthesized, 77,038 placed
     - 48.1% at the floorplan (the base's outline)
     - r16_fast_grade.rst
   * - r17
     - b9de17d
     - the mended RTL: base laid out again with the release pins kept, fences for the normalizer's first stage and the reporter, leaves sized for slew, spare flops on leaves with room; ECO revision again on it with its new flops on base leaves; SIGNOFF PASS with ``--record`` on both, and the metal revision again on the ECO revision, SIGNOFF PASS with ``--record``; 90 MHz grade with sized cells grown in place in the timing rounds and touching tied spare pins parted (commit 7bb85d4), SIGNOFF PASS with ``--record``
     - +0.558 base and ECO, +0.898 grade at 11.111 ns (sign-off)
     - 0.00
     - +0.096 base, +0.093 ECO and grade (sign-off, ff)
     - none at the base's or the grade's global route
     - clean
     - 48,092 synthesized, 73,385 placed (base); 51,029 synthesized (grade)
     - 45.5% at the floorplan
     - r17_mended_rtl.rst
   * - r18
     - 057ca2f
     - the close-queue mend made as an ECO on run r17's routed base and grade (their layouts rebuilt byte for byte from the RTL before it), after fresh layouts overflowed (base, 546 tracks) or missed the timing gate (grade, -3.02 ns); the ECO and metal revisions made again on the new base; SIGNOFF PASS with ``--record`` on all four levels
     - +0.558 base and ECO, +0.367 grade at 11.111 ns (sign-off)
     - 0.00
     - +0.095 base, +0.093 ECO and grade (sign-off, ff)
     - none (run r17's global routes)
     - clean
     - 48,120 synthesized, 73,424 placed (base); 51,328 synthesized (grade)
     - 45.5% at the floorplan
     - r18_close_queue_eco.rst
   * - r19
     - 14620e8
     - the frame-queue mend made with the close-queue mend as an ECO on run r17's routed base (rebuilt byte for byte from the RTL before both), the ECO and metal revisions made again on it, the grade laid out afresh after the ECO on its routed layout left 59 pins over the slew limit; SIGNOFF PASS with ``--record`` on the base, the ECO revision and the grade; the metal revision fails the sign-off's electrical check on one net (0.541 ns)
     - +0.558 base and ECO, +0.772 grade at 11.111 ns (sign-off)
     - 0.00
     - +0.096 base, +0.093 ECO, +0.079 grade (sign-off, ff)
     - none (base: run r17's global routes; grade: fresh, 0 tracks)
     - clean
     - 48,060 synthesized, 73,675 placed (base); 51,385 synthesized (grade)
     - 45.5% at the floorplan
     - r19_frame_queue_eco.rst
   * - r20
     - c84f11f
     - the short-frames mend in the RTL with its bench; the base laid out afresh at release 1.3's
       outline, the ECO and metal revisions made again on it, SIGNOFF PASS with ``--record`` on the
       base, the ECO revision (208 cells) and the metal revision; the grade stops at global routing laid out afresh and fails the sign-off as an
       ECO on run r19's grade
     - +1.098 base (sign-off)
     - 0.00
     - +0.091 base (sign-off, ff)
     - 15 tracks on 10 gcell edges (base)
     - clean
     - 48,479 synthesized, 73,427 placed (base); 51,573 synthesized (grade)
     - 46.2% at the floorplan
     - r20_short_frames.rst
