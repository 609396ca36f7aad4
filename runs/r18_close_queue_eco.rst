r18: the close-queue mend, made as an ECO on the routed layouts
===============================================================

A close taken before an SOF and a second close taken after it, both within the drain of the open
frame, were merged in the pixel control's queue of events that wait for the drain: after the drain
the open frame was closed and the new frame opened, and nothing closed the new frame until the next
SOF, with bit 2 clear, although the pixel input and the window streams had already applied the second
close to it (its beats ignored, none of its windows judged). The queue now keeps such a close apart
(``close_after_q``, with ``idle_after_q`` for an idle) and makes it the new frame's pending close when
the SOF is acted on. Every level carries the module, so every level's layout changes. Figures are at
ss, 1.60 V, 100 C unless named otherwise, eight threads for the flow.

The test
--------

``tb/close_sof_close_tb.sv`` sweeps two closes written back to back across the SOF of a frame that
follows the open frame at once (``tb/README.rst``). On the RTL before the mend it fails at every
level, 81 errors at 13.333 ns on the base, ECO and metal RTL and 84 at 11.111 ns on the grade's, all
in steps where the first close is taken before the SOF and the second after it::

    step 8: frame B (25) of 8 lines closed with bit 2 clear, so it must be judged in full, but it counts 0 written (1900000000000c81)

On the mended RTL it passes at every level, 54 steps a sweep (58 on the grade) with no step
outside the orders that the interface allows. It also failed on two deliberately broken copies of the
mended RTL: the second close not kept apart when it comes in the SOF's own clock (9 errors), and a
close's order against an SOF taken without the SOF of the same clock (6 errors).

Why an ECO
----------

The mend adds two registers and about ten gates, but synthesis of the whole flat design moved cells
throughout the netlist (48,130 cells against 48,092, with other counts of most cell types), and the
placements that followed were new. Both fresh attempts were judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - attempt
     - global route
     - what the reports showed
   * - base, release settings
     - 546 tracks on 461 edges
     - the gap between the half buffer LBH1 and bank 3 (182 tracks): 48 of the window energy's 134
       registers had gone below it and 27 of its nets crossed it, against 3 in run r17; the middle
       channel's crossing (122 tracks in the east half's mouth): 351 nets across it, against 288
   * - base, a fence for the window energy's final stage
     - 560 tracks on 418 edges
     - the gap fixed, the middle channel at 253 tracks on 161 edges and 109 over LBF2
   * - grade, its settings
     - no overflow, setup -3.02 ns
     - the global route's timing gate missed

Both layouts of run r17 route and sign off, and the change touches one module. The base and the grade
are therefore laid out from the RTL before the mend (``eco/tmu_close_queue.patch``, which synthesis
takes back from a copy of the RTL), which gives run r17's netlists and layouts byte for byte (final
DEFs 92f16ebe for the base and 69d98d39 for the grade, as in run r17's clean checkout), and the mend
is made on their routed databases as an ECO (``make gds``, ``tools/mend_layout.mk``). The ECO and
metal revisions are then made on the base by their scripts, as before.

The ECO
-------

``flow/eco_patch.tcl`` compares the mended RTL's netlist with the routed database at every
compare point by signature (16,384 random patterns), builds the netlist's cones of the points that
differ on new cells, puts the new registers on their neighbours' clock leaf, reset, scan enable and
scan chain, removes the gates that are left without loads, and routes the changed nets. The base's
timing rounds follow with every other cell and net held. The script had served the first ECO
revision and needed these mends on the way, each found by an own check or the sign-off:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - seen
     - cause and mend
   * - ODB-0373 on ``pix_clk_leaf_net_254``
     - the base's clock leaves and scan enable trees are held (dont-touch). The script lets go of the
       net for the new register's connection only.
   * - ``scan_shift``: chains 10 and 13 fail at every length
     - the new registers took a reset net found by its value with scan off, the reset synchronizer's
       output ahead of the test-mode select, which scan shift toggles. They now take the reset of the
       nearest scan flop on the same clock whose reset has the same value.
   * - ``lec_final``: points differ at ``idle_pending_q``, ``close_first_q`` and ``close_pending_q``
     - the script had only ever added registers and put gates in front of base nets, and rewired no
       base register. ``idle_pending_q`` kept its old logic (it differs in 2,404 of 16,384
       patterns). ``close_pending_q`` and ``close_first_q`` differ only in a drain with a new register
       set, too rare to show in the patterns. The changed inputs of base registers are now rewired, a
       point whose logic reads a new register counts as changed, and a net that reads a new register
       is never taken from the base by its value.
   * - ``route_check_spares``: 21 errors, 3,346 pairs of a cell and a kind of spare out of reach
     - the change had taken 24 spares. A change on every layer needs none, so the mend takes no spare
       (``ECO_SPARES=0``).
   * - grade, first timing round: DPL-0033, ``pix_reset_repeater_5`` over a tap cell
     - the round sized the held reset repeater to buf_16 (0.475 ns at its pins), a tap kept it from
       growing in place, and the held list had it locked where it stood. Such a cell now joins the
       grown cells, unlocked, and moves with the cells within 40 um. In run r17's grade rounds every
       sized cell grew in place (38 and 2), so the grade's layout before the mend is unchanged.
   * - grade sign-off, electrical: ``u_front.u_window_streams.in_flight`` at 0.665 ns (limit 0.5)
     - with only register and port outputs taken from the base, the change copied the drain's logic
       whole (48 gates), which loaded the in_flight flop (sdfrtp_1, held, in the full lower west
       channel) with a repair buffer placed 193 um away. The flow's extraction read 0.745 ns, and
       the rounds could not mend the net behind the held flop.
   * - ``lec_final``: the same three points differ again
     - with every net that reads no new register taken from the base by its value (12 gates), one of
       the drain's rare nets was matched to a base net that differs from it in a state no pattern
       hit. Such a net is now taken only where its value is 1 and 0 each in at least a 32nd of the
       patterns, and the driver of a base net whose pins changed is left free for the rounds.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - the change
     - base
     - grade
   * - compare points that differ by signature, with those that read a new register
     - 5 of 15,198, 7
     - 5 of 15,885, 7
   * - cells built (new registers among them), base register inputs rewired
     - 24 (2), 3
     - 28 (2), 3
   * - gates removed without loads, nets routed again
     - 4, 55
     - 3, 63
   * - new cells placed from their targets, at most
     - 121.6 um
     - 64.9 um
   * - drivers of changed base nets left free for the rounds
     - 31
     - 35
   * - first timing round: setup before it, cells added and resized
     - -14.85 ns (``close_first_q``, 29.9 ns of arrival through the new cells' wires), 19 and 12
     - -0.91 ns (``idle_pending_q``), 24 and 10
   * - second round
     - no change, setup +0.31 ns on the flow's extraction
     - no change, +0.22 ns

The ECO revision's script (``flow/eco_direct.tcl``) found the base functions again on the new base,
compared its change with the ECO netlist at every compare point with no difference, and built 187
cells on 4 spares, as on run r17's base. The metal revision's script took the same island's four
spares (island 36) and changed 11 nets.

Results
-------

Each level's own checks pass (``make signoff_checks``, ``eco_layout``, ``metal_layout`` and
``fast_checks``: timing in both modes, the clock reports, the spare islands, floorplan and SRAM pins,
feed points, scan shift through all 16 chains, the reset simulation, and equivalence of the final
netlist with the level's RTL). The sign-off command's whole run with ``--record``, layouts of commit
057ca2f (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base
     - ECO revision
     - metal revision
     - grade (11.111 ns)
   * - setup, hold (ff)
     - +0.558, +0.095 ns
     - +0.558, +0.093 ns
     - +0.558, +0.093 ns
     - +0.367, +0.093 ns
   * - clock-pin slew at tt, IR drop
     - 120.1 ps, 0.31%
     - 120.1 ps, 0.31%
     - 120.1 ps, 0.31%
     - 134.3 ps, 0.34%
   * - power on the workload
     - 165.3 mW
     - 165.5 mW
     - 165.5 mW
     - 202.3 mW
   * - cells synthesized, placed
     - 48,120, 73,424
     - 48,416, 73,639
     - 48,102, 73,639
     - 51,328, 76,796
   * - mutants caught (control)
     - 30 of 30 (17 of 20)
     - 30 of 30 (17 of 20)
     - 30 of 30 (17 of 20)
     - 27 of 30 (16 of 20)
   * - lines, branches
     - 98.6%, 97.9%
     - 98.6%, 97.9%
     - 98.6%, 97.9%
     - 98.6%, 97.9%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (215 cells added or moved)
     - SIGNOFF PASS (no cell added, moved or resized)
     - SIGNOFF PASS

Against run r17 the base and its revisions lost no slack, and the grade's setup fell from +0.898 to
+0.367 ns on the mend's new paths into the pixel control. Line coverage fell from 99.2% on every
level, since the sign-off's bench does not take a close after a pending SOF. The base's control
survivors are 97 (``tmu_learn.v``: ``~frame_start`` stuck at 1 in ``port_free``), 104
(``tmu_window_streams.v``: ``in_flight`` never reset) and 109 (``tmu_window_streams.v``:
``decide & ~issue_allowed`` stuck at 0 in the logic of ``pending_overlap``); the grade's are those of
run r17 without 93. Survivor 109 of the base was made by hand in a copy of the RTL and run through
the four extra cases, the close-order bench and the close, SOF and second close bench, which all
passed.
The grade's survivor 24 (``close_first_q`` held at 0, run r17's open item) was made by hand in a copy
of the grade's RTL and run through the close, SOF and second close bench at 11.111 ns, which failed
with 143 errors: a flush taken before the SOF then closes the open frame by the SOF with bit 2 clear
after its last beats were cut (62 of 64 windows written). The sign-off's bench, which has no room for
that bench, still lets it survive.

Not done or not checked
-----------------------

* The sign-off's bench does not run the new bench, so its coverage and mutants do not use it.
* Two SOFs within one drain still merge in the queue, which keeps one pending SOF. A drain that
  waits for learn post-processing (1,321 clocks) or an energy load (657) can outlast a one-line
  frame, and the first of the two frames is then never opened. Found by reading the RTL; no test.
  The commit of the mend says that the next SOF can only come after the new frame is opened, which
  holds only for drains shorter than a frame.
* The grade's first mend round sized the window streams' in_flight flop to sdfrtp_4 and moved it
  285 um in the full lower west channel (its clock pin read 0.214 ns of slew at ss on the flow's
  extraction); the sign-off's clock checks pass.
* The fresh layouts of the mended RTL were not taken further than global route, and the energy
  fence of the second base attempt is not in the tree.

Clean checkout and CI
---------------------

``.ci/run`` in a fresh clone of commit e18c89f with an empty ``HOME`` passed in 1,141 s, the close,
SOF and second close bench among its steps. ``make signoff`` in a fresh clone of commit 057ca2f with
an empty build folder rebuilt the final DEFs of the base (78bf4094), the ECO revision (ee06c946) and
the metal revision (6c87d375) byte for byte with every own check passing, and ``make fast_layout`` in
a fresh clone of commit 3e5022a rebuilt the grade's (078a58bf), and its layout before the change
equals run r17's (69d98d39). The clean checkout's base and ECO sign-off runs failed only the record
check, since commit 057ca2f's ``runs/signoff.csv`` held the rows of the 48-gate layout of the change
(8,322 excepted endpoints against 8,318); every other figure they printed equals the recorded one.
Its metal and grade sign-off runs were not waited for.
