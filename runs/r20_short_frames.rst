r20: the short-frames mend, a fresh base with its revisions, and a grade that did not finish
===========================================================================================

Two faults were left after the frame-queue mend of run r19. The held copy of a waiting frame's set was
loaded at the SOF beat from a test of the queue that holds only two clocks after the earlier beat, so a
frame of one beat (an SOF beat in the clock after the one before) was never held and opened from a
stale copy: as idle after the resets, or with the number of the frame held last. And the queue had two
places, so a third SOF while two waited overwrote the second frame's set, and that frame never opened
and gave no record.

The mend
--------

The queue now moves in one clock. The newest waiting frame's mode, recipe, overlap, arm and number
are copied from the beat's set with its registered SOF (``newest_*``). A waiting frame that a later
SOF ends moves to the held place when no other ended frame waits, and otherwise joins the skipped
frames. The held frame opens in its turn, as before. Skipped frames never open: they end within
2,164 clocks of their SOF and so have no window, and the inspect frames among them share one
end-of-frame record (first and last frame, counts 0, bit 2, merged bit), sent in the clock after the
record of the frame before them. Both reporters take the record's first frame and merged bit from
the pixel control. The interface ("Requests that meet", "Order, FIFO and latency") and the
specification ("Modes and settings", "Output FIFO") say so, and the third-SOF sentences are gone.

Three later changes keep the drain's condition, which reaches the pixel control from the window
streams, the array, the normalizer, the loader and the learn unit, off the longest paths that the
layouts showed: the record's fields load in every clock (they count only with ``close_request``), a
frame that joins the skipped frames is taken into their summary in the next clock, with the
record's request counting a join still to be taken, and the condition itself is registered, so that
the queue acts one clock after five quiet clocks, from a flop beside it. Nothing can make the array
busy again in that clock: the drain waits only for a closed frame, whose windows are all judged once
the streams are empty, the next frame's first window is in row 7, and the loader and post-processing
start only from the unit's own frame start or from windows. Every bench passes on the final RTL.

The test
--------

``tb/short_frames_tb.sv`` (``make short_frames``) plays 332 cases, written from the documents: a
frame of one beat behind a drain and after a quiet time, two short frames swept across the end of
the drain, runs of three to fifteen short frames, flushes, idle and learn frames inside such runs in
the windows, energy-load and learn drains, and skipped learn or idle frames with an inspect frame
that joins them next to the newest frame's opening. On the RTL of commit e3cf4cb every level fails
its first 232 cases::

    base 200 of 232 failed (2,134 errors), ECO 200 (2,151), metal 200 (2,151), grade 204 (2,155)

On the mended RTL every level passes in 67 to 73 s, and the benches of two SOFs, of a close, an SOF
and a second close, and of the close order still pass. A merged-bit expectation made wrong on purpose
failed 20 cases. Two mutants were run by hand through the bench and caught: the grade sign-off's
survivor 23 of an early state of the mend (``held_left | skip_left`` stuck at 0 in ``move_skip``) and
a record request that ignores a join still to be taken, which survived the first 232 cases and led
to the last group of 100.

A review of the documented rule against the requirements and the plan raised an ordering hazard: a
frame ended after the held frame had opened could take the held place while skipped frames still
waited. The RTL already sends such a frame to the skipped ones, and the interface now says that
skipped frames wait until the newest frame opens. The review also raised these, which stay as they
are: the shared record's 8-bit
frame numbers cannot tell more than 256 skipped frames apart, no bound on a held or shared frame's
record latency is stated beyond the drain's, an idle taken behind waiting frames waits for their
openings, and which frames are held or skipped depends on the drain's last clock (the interface now
allows either).

The layouts
-----------

Every figure is at ss, 1.60 V, 100 C, eight threads a flow. The attempts, in order:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - attempt
     - result
   * - base, fresh, outline of the cell area (first RTL state)
     - global routing 262 tracks over on 168 gcell edges, 168 of them in the channel between the
       east banks
   * - base, ECO on run r17's routed base (``eco/tmu_short_frames.patch``), five attempts
     - 479 to 540 new cells, 100 to 112 registers; the patch step put the queue's new gates up to
       164 um from their targets and the first extraction read -6.3 to -16.5 ns; the rounds ended at
       -0.14 to -0.85 ns on paths from the drain's condition into the queue, a second round's repair
       moved 168 cells 20 to 216 um, and two attempts' later rounds left 2,022 and 1,162 routing
       violations
   * - grade, fresh (first RTL states)
     - the second round's repair sized up 23 gates in full rows and its legalizer put them 60 to
       578 um away; with the repair locked the rounds reached +0.42 ns with 56 pins over the slew
       limit, the rows by the reporter were 96% full, and a round that let cells give way moved them
       up to 321 um; a density cap over the reporter's corner, tried and taken back, stopped global
       routing at -3.11 ns
   * - base, fresh, outline of the cell area
     - +0.54 ns on the extraction of the detailed routes, but the outline grew by a row and 5.44 um:
       the own floorplan check failed on 67 ports off the edge, and the sign-off read -0.408 ns from
       ``s_axis_pix_tuser`` and one pin at 0.861 ns of slew; the outline is now fixed at release 1.3's
   * - base, fresh, release 1.3's outline, before the drain's condition was registered
     - global routing 21 tracks over on 11 gcell edges before the repairs and 44 on 27 after them
   * - base, fresh, final RTL
     - first global route with no overflow at +0.12 ns; the repairs reached 10 edges at +0.711 ns
       and the second antenna and repair round 13 edges, which is now taken back; after detailed
       routing +0.93 ns; the sign-off failed on two pins of a buf_2 net at 0.539 ns, which the flow
       held under the limit
   * - base, the same with the rounds after the islands at a 19% margin
     - ``make extraction_ratio`` on that sign-off read up to 1.227 times the flow's capacitance on the
       longest 0.1% of nets above 0.02 pF, a margin of 19%; with it the rounds settled in their
       twelfth round at +0.93 ns; SIGNOFF PASS (below)
   * - ECO revision on that base
     - the script stopped: ``word1[31]``, one of its 98 base functions, is on no net of the new base;
       it is now made by one or2b_1 from the two terms of its description, and the revision took 181
       new cells, moved no base cell and matched its netlist at every compare point
   * - metal revision on the ECO revision
     - island 7's spares, no cell added, moved or resized, met4 to met5 unchanged
   * - grade, fresh, final RTL
     - placement stopped on a dont_touch repair buffer on the scan enable port's net (mended); global
       routing then -1.506 ns, under the gate of -0.5 ns; a trial past the gate read -0.62 ns after
       detailed routing and its rounds stayed there
   * - grade, ECO on run r19's routed grade (``eco/tmu_short_frames_fast.patch``)
     - run r19's grade rebuilt byte for byte (f9f8bcb1); the mend's rounds ended at +0.03 ns on the
       flow's extraction; the sign-off failed: 78 slew pins (up to 0.867 ns), 45 clock pins over
       150 ps at tt (up to 190 ps), and equivalence, with ``u_back.u_normalizer.low_hold1_q``'s next
       state differing from the synthesized netlist (not traced)

Changes to the flow on the way, all kept: the last antenna repair of a timing round frees nets that
still break the rule from the tree's dont_touch (a clock leaf into an SRAM pin); a round that moved
pins never stands for a later round's result; global routing lets detailed routing start with setup
within 0.5 ns; the base takes back an antenna and repair round on the global routes that leaves them
worse, as the grade does; the rounds after the islands keep a 19% margin and the rounds run up to
twelve; the scan enable tree takes out a repair buffer that placement holds as a port buffer; the
base's outline is fixed at release 1.3's; the ECO revision's script makes a missing base function
from its two terms; and the rounds of an ECO that asks for it (``ECO_SIZING_ROOM``, the mends)
repair with every cell locked from their second round and size slow drivers only on free sites.

Results
-------

The sign-off command's whole run with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - base
     - ECO revision
     - metal revision
   * - setup, hold (ff)
     - +1.098, +0.091 ns
     - +0.402, +0.091 ns
     - +0.402, +0.091 ns
   * - clock-pin slew at tt, IR drop
     - 120.2 ps, 0.30%
     - 120.2 ps, 0.30%
     - 120.2 ps, 0.30%
   * - power on the workload
     - 167.6 mW
     - 167.7 mW
     - 167.7 mW
   * - cells synthesized
     - 48,479
     - 48,104
     - 48,582
   * - mutants caught (control)
     - 30 of 30 (18 of 20)
     - 30 of 30 (18 of 20)
     - 30 of 30 (18 of 20)
   * - lines, branches
     - 97.6%, 96.8%
     - 97.6%, 96.8%
     - 97.6%, 96.8%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (208 cells added or moved)
     - SIGNOFF PASS

The final DEFs are md5 1df6933e (base), ebe1045c (ECO revision) and 0cf3ee81 (metal revision),
made at commit c84f11f. The control survivors, the same at all three levels, are 97 (``tmu_learn.v``: ``~frame_start`` stuck at 1 in ``port_free``)
and 109 (``tmu_window_streams.v``: ``decide & ~issue_allowed`` stuck at 0 in the logic of
``pending_overlap``), both survivors of runs r18 and r19; the sign-off set 104 aside by its rule.
The grade's rows in ``runs/signoff.csv`` are still those of run r19, since its run r20 sign-off
failed; the failed run's rows were taken back.

Not done or not checked
-----------------------

* The grade is not laid out and signed off on this RTL; its last signed-off layout is run r19's
  (commit e3cf4cb), so ``make signoff`` fails on it.
* ``make signoff`` was not run as one command. A fresh clone of commit 3e52943 with an empty build
  folder rebuilt the base, ECO and metal DEFs byte for byte, with every own check passing, and the
  sign-off command's runs there, against ``runs/signoff.csv``, gave SIGNOFF PASS on the base, the
  ECO revision and the metal revision, the record check included. The grade's steps were not run
  there. The clone's first ECO sign-off was killed
  (exit 137) while four runs shared the machine, and was run again alone.
* The new bench runs outside the sign-off's bench, so its coverage and mutant runs do not use it.
* No gate-level simulation of the new bench was run.
