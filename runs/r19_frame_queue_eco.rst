r19: the frame-queue mend, an ECO on the routed base and a fresh grade
======================================================================

The pixel control's queue of events that wait for the drain kept one pending SOF. Of two frames
whose SOFs both came while the previous frame drained, the first was never opened and gave no
end-of-frame record, and a flush or idle taken between the two SOFs closed the second frame. Learn
post-processing (1,321 clocks) holds a drain longer than a frame of one line, and a frame that the
next SOF ends within its first line is shorter still. The queue now keeps two waiting SOFs with a
close before each and after the second, and the first waiting frame's mode, recipe, overlap, arm
and frame number move to a held copy at the second SOF (``held_*``). Every level carries the
module, so every level's layout changes. Figures are at ss, 1.60 V, 100 C unless named otherwise,
eight threads for the flow.

The test
--------

``tb/two_sof_drain_tb.sv`` sends frame A and then frames B and C whose SOFs both come while A's
drain waits, for each kind of drain: A's windows (B one short line), learn post-processing (B and C
whole lines) and an energy load (A one short inspect line, B and C within its load). B and C take
the pairs inspect and inspect, inspect and learn, learn and inspect, idle and inspect, and inspect
and idle, and flushes and idles are taken before, between and after the two SOFs, 23 cases in
three timing phases (``tb/README.rst``). On the RTL of commit 12100e3 every level fails with 363
errors in 54 of the 69 cases::

    case 0.0 (windows drain): expected end-of-frame records (frame, written, bit 2): A(0) 672 B(1) 0 C(2) 0 D(3) 0 bit 2; seen (first-last, written, bit 2): 0-0 672 2-2 0 3-3 0 bit 2
    case 0.1 (windows drain, between: flush): end-of-frame record 0600000000000305 where 0500000000000285 is due (frame 5, 0 written, bit 2 1)

On the mended RTL every level passes in 34 to 51 s. The 15 cases that pass before the mend all
have B in learn or idle mode, whose frame gives no record. A copy of the bench that expects records
of learn frames failed on the mended base with 312 errors. The existing benches pass on the mended
RTL at every level (``make close_sof_close``, ``make close_order``).

A first draft of the mend also stopped window issue for an idle behind a waiting SOF. The front's
close already stops issue for that frame, and the term would have changed the logic of every
window streams register that reads ``issue_enable``, so issue is stopped as before, by an idle
close of the open frame alone.

The ECO
-------

The base is laid out from the RTL of run r17, as in run r18, now with ``eco/tmu_frame_queue.patch``
taken back, which holds the close-queue and frame-queue mends together (the whole change of the
pixel control since commit b9de17d, written by ``git diff``). The layout before the change is run
r17's byte for byte (final DEF md5 92f16ebe), and ``flow/eco_patch.tcl`` makes both mends on it.
The grade was first made the same way (its layout before the change 69d98d39, as in run r17), and
is now laid out afresh (below). The script needed these mends on the way:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - seen
     - cause and mend
   * - base ``mend_patch``: GRT-0232, 60,440 tracks of overflow after 2,271 new cells
     - ``sof_pending_q``, ``close_pending_q`` and ``idle_pending_q`` lost their enable, so synthesis
       named their cells ``$_DFF_PP0_`` where the base has ``$_DFFE_PP0P_``. They counted as new
       registers with new random values, and every point that reads ``idle_pending_q`` through
       ``issue_enable`` differed (282 points, 1,164 cones, 1,092 base register inputs rewired). A
       register whose suffix changed now keeps its base name where both cells are of one family.
   * - ECO revision: 981 differences from its netlist at the compare points
     - the same three names in ``flow/eco_direct.tcl``'s comparison, which now matches them too
   * - ``lec_final``: the final netlist's proof finds no relation between the registers (grade:
       no proof, base: a refuted point)
     - the base still had ``close_first_q``, which the mended RTL no longer has, and the loads of the
       active set, ``close_number`` and the other drain-enabled registers kept their old logic
       through it, since their new logic differs only at a drain, too rare for the signatures. A
       point whose base logic reads a removed register now counts as changed.
   * - ``lec_final`` again: no relation; ``active_contrast[10]`` reads its own output
     - rebuilt, the load mux of each such register matched the register's own output by value
       (they differ only at a drain). A base net is now taken by value only where it reads the
       same registers and ports as the netlist's net and no removed register.
   * - grade, second mend round: ODB-0359 on ``load_slew47085``
     - a held buffer that a round sizes up and that grows in place was locked; it now keeps its
       placement status across the move.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - the change
     - base
     - grade (not kept)
   * - compare points that differ by signature, with those rebuilt
     - 68 of 15,258, 149
     - 68 of 15,945, 149
   * - cells built (new registers among them), base register inputs rewired
     - 231 (33), 83
     - 227 (33), 83
   * - gates removed without loads, nets routed again
     - 111, 500
     - 124, 472
   * - new cells placed from their targets, at most
     - 72.1 um
     - 93.6 um
   * - drivers of changed base nets left free for the rounds
     - 267
     - 245
   * - first timing round: setup before it, cells added and resized
     - -14.93 ns (``close_pending_q``, 29.8 ns of arrival through the new cells' wires), 155 and 45
     - -3.73 ns (``active_arm[3]``), 225 and 79
   * - later rounds
     - 15 cells added and 30 resized in two rounds, then none; +0.28 ns on the flow's extraction
     - the second round missed setup (-0.77 ns, -0.73 ns with the held-driver sizing below), so
       the first round's result stands (+0.20 ns, +0.05 ns)
   * - final netlist's equivalence with the RTL
     - proved
     - proved

``close_first_q`` stays in the layout as a flop on its own loop that nothing reads, in its scan
chain.

The ECO revision's script (``flow/eco_direct.tcl``) found the base functions again on the new base,
compared its change with the ECO netlist at every compare point with no difference, and built 185
cells on 4 spares, with the 24 new column flops on five reserved leaves (0.049 to 0.079 pF of the
0.080 pF limit by the tree's estimate).

The grade
---------

Made as an ECO on run r17's routed grade, the change built 194 gates and 33 registers (83 base
register inputs rewired, 124 gates removed, 472 nets routed again). The first timing round met setup
on the flow's extraction (+0.20 ns, then +0.05 ns with the held-driver sizing below), but the
router had taken held base nets and new nets round the new cells: the sign-off of that result read
59 pins over the 0.5 ns slew limit at ss (``held_frame_q[0]`` at 1.02 ns from a new a22o_1 over 50 um
of distance with 0.069 pF of wire, and ``next_contrast_q[12]`` at 0.85 ns, whose net had 0.018 pF of
wire before the change and 0.109 pF after the first round). Every later round that mended the slew
missed setup on the new paths into ``frame_number_q`` (from ``in_flight`` through the drain and the
held-frame select):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - tried
     - result
   * - held buffers and inverters of drive 1 and 2 sized up too (``flow/eco.tcl``, kept)
     - round 2 left five held nets with antenna violations, which the repair could not reach while
       they were held; the repair now looks again after the last router start with the held nets
       free (kept)
   * - rounds 2 to 5
     - -0.73, -0.08 and -0.37 ns after rounds 2, 3 and 4, so round 1's result stands
   * - a rule that lets the rounds go on while they recover (two forms, reverted)
     - the same end: round 1's result
   * - a round that only sizes every gate over the limit in place, held or not (not kept)
     - 156 gates sized and 557 nets routed again; the router took others further round (2.40 ns of
       slew) and setup fell to -0.68 ns
   * - a fresh layout of the mended RTL with the grade's settings (kept)
     - global route with no overflow at -0.045 ns; timing rounds end at +0.60 ns on the flow's
       extraction, every own check passes

Run r18's fresh attempt of the close-queue mend had missed the global route's timing gate at
-3.02 ns; this one passes it. The grade is therefore laid out afresh (``fast/fast.mk`` takes no
patch back), final DEF md5 f9f8bcb1, south bank row cut 448 nets at global route and 434 at the end
(the base: 492 and 481).

The metal revision
------------------

The metal revision's script took the mapping and spares of run r18 (island 36, no cell added, moved
or resized, met4 to met5 unchanged) on the new ECO revision, and its netlist is proved equivalent to
the metal RTL. The sign-off failed its electrical check on one net: the learn command, from
``spare_island_36_327`` (nor2_4) to ``_077140_/C1``, read 0.541 ns of slew at ss against 0.5 ns. The
route session took it 250 um round the held wires for 91 um of span (0.055 pF of wire); the script's
estimate had put the mapping's worst slew at 71% of the limit. These changes to the route session
were tried and none kept:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - tried
     - result
   * - the changed nets routed again with the detoured ones first
     - 254 um, no better
   * - the same, with the held signal nets across the detoured nets' pin boxes free (422 nets)
     - the learn command 96.5 um, but 43 routing violations in the session and 122 after the splice
   * - the same, with only the held nets across the straight ways to the loads free (182 nets)
     - 332 um, and 2 routing violations
   * - a detour measured at 2.5 times the span
     - no net taken as detoured, the same 0.541 ns

The metal revision is not signed off in this run. A clean clone rebuilt the same layout (md5
3bfb2179) and its sign-off failed on the same net.

Results
-------

Each level's own checks pass (``make signoff_checks``, ``eco_layout``, ``metal_layout`` and
``fast_checks``: timing in both modes, the clock reports, the spare islands, floorplan and SRAM pins,
feed points, scan shift through all 16 chains, the reset simulation, and equivalence of the final
netlist with the level's RTL). The sign-off command's whole run with ``--record`` (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base
     - ECO revision
     - metal revision
     - grade (11.111 ns)
   * - setup, hold (ff)
     - +0.558, +0.096 ns
     - +0.558, +0.093 ns
     - +0.558, +0.093 ns
     - +0.772, +0.079 ns
   * - clock-pin slew at tt, IR drop
     - 120.1 ps, 0.31%
     - 120.1 ps, 0.31%
     - 120.1 ps, 0.31%
     - 118.1 ps, 0.35%
   * - power on the workload
     - 165.5 mW
     - 165.7 mW
     - 165.7 mW
     - 203.2 mW
   * - cells synthesized, placed
     - 48,060, 73,675
     - 48,274, 73,889
     - 48,134, 73,889
     - 51,385, 74,943
   * - mutants caught (control)
     - 30 of 30 (17 of 20)
     - 30 of 30 (17 of 20)
     - 30 of 30 (17 of 20)
     - 28 of 30 (15 of 20)
   * - lines, branches
     - 98.9%, 98.0%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (214 cells added or moved)
     - SIGNOFF FAIL (electrical: one net at 0.541 ns), not recorded
     - SIGNOFF PASS

The metal revision's run was made with ``--record`` and its rows were taken back, so
``runs/signoff.csv`` keeps run r18's metal rows. Against run r18 the base and the ECO revision lost
no setup slack, and the grade gained 0.405 ns with its fresh layout. The base's control survivors
are those of run r18: 97 (``tmu_learn.v``: ``~frame_start`` stuck at 1 in ``port_free``), 104
(``tmu_window_streams.v``: ``in_flight`` never reset) and 109 (``tmu_window_streams.v``: ``decide &
~issue_allowed`` stuck at 0 in the logic of ``pending_overlap``). The grade's are 24
(``tmu_reporter.v``: ``frame_dropped_q`` never reset), 25 (``tmu_pixel_counters.v``: a counter's
``low_q[9]`` stuck at 1 in its wrap test), 93 (``tmu_window_streams.v``: ``half_enter`` inverted), 98
(``tmu_learn.v``: ``~frame_start`` stuck at 1 in ``port_free``), 100 (``tmu_array_control.v``:
``half_end_pipe[3]`` inverted), 106 (``tmu_window_streams.v``: ``in_flight`` never reset) and 109
(``tmu_reporter.v``: ``take`` stuck at 1 in the output load); none of them is in the pixel control.
None was run through the new bench.

Not done or not checked
-----------------------

* The new bench runs outside the sign-off's bench, so its coverage and mutant runs do not use it.
* A third SOF while two wait, which only frames that the next SOF ends within their first line
  allow, takes the place of the second; no test sends one.
* No gate-level simulation of the new bench was run on the final netlists: a first try on a flawed
  netlist simulated 332 us in about five minutes, against the bench's 14 ms. The equivalence proofs
  of the final netlists stand for it.
* The metal revision fails the sign-off (above).

Clean checkout and CI
---------------------

A fresh clone with an empty build folder rebuilt the final DEFs of all four levels byte for byte
(base 7165dc2a, ECO revision e2f2f663, metal revision 3bfb2179, grade f9f8bcb1), with every own check
passing, by the steps of ``make signoff`` run side by side from commit 66f3055 (the grade's from
commit 7037684). Its sign-off runs gave SIGNOFF PASS on the base and the ECO revision, the record
check included, SIGNOFF PASS on the grade, the record check included, and FAIL on the metal revision. ``make signoff`` was not
run as one command. ``.ci/run`` in a fresh clone of commit 7037684 with an empty ``HOME`` passed in 1,413 s, the bench
of two SOFs within one drain among its steps (every level between 39 and 51 s).
