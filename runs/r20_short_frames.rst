r20: the short-frames mend, and layouts that did not finish
===========================================================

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

Two later changes keep the drain's condition, which reaches the pixel control from the window
streams, the array and the normalizer, off the longest paths that the layouts showed: the record's
fields load in every clock (they count only with ``close_request``), and a frame that joins the
skipped frames is taken into their summary in the next clock, with the record's request counting a
join still to be taken.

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

None finished. Every figure is at ss, 1.60 V, 100 C, eight threads a flow.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - attempt
     - result
   * - base, fresh, outline of the cell area
     - global routing 262 tracks over on 168 gcell edges, 168 of them in the channel between the
       east banks (first RTL state)
   * - base, ECO on run r17's routed base (``eco/tmu_short_frames.patch``), five attempts
     - 479 to 540 new cells, 100 to 112 registers; the patch step's placement put the queue's new
       gates up to 164 um from their targets and the first extraction read -6.3 to -16.5 ns; the
       rounds ended at -0.14 to -0.85 ns on paths from the drain's condition into the queue, a second
       round's repair moved 168 cells 20 to 216 um, and two attempts' later rounds left 2,022 and
       1,162 routing violations
   * - base, fresh, final RTL, outline of the cell area
     - global routes with no overflow at -0.389 ns, +0.54 ns on the extraction of the detailed
       routes, timing rounds to the end; but the outline grew by a row and 5.44 um, so that the own
       floorplan check failed on 67 ports off the edge, and the sign-off read -0.408 ns from
       ``s_axis_pix_tuser`` into ``user_q`` and one pin at 0.861 ns of slew
   * - base, fresh, final RTL, release 1.3's outline
     - global routing 21 tracks over on 11 gcell edges before the repairs and 44 on 27 after them
       (lower west channel's mouth 14 on 9), setup +0.070 ns, hold -0.126 ns; stopped there
   * - grade, fresh
     - the second round's repair sized up 23 gates in full rows and its legalizer put them 60 to
       578 um away (an a22oi from the west edge 573 um east); with the repair locked the rounds
       reached +0.42 ns with 56 pins over the slew limit, and the rows by the reporter were 96% full,
       so that a round that let cells give way moved them up to 321 um; a density cap over the
       reporter's corner, tried and taken back, stopped global routing at -3.11 ns
   * - grade, fresh, final RTL
     - placement stopped on a dont_touch repair buffer on the scan enable port's net (mended);
       global routing then -1.922 ns; a trial past that gate read -0.62 ns after detailed routing
       and its rounds stayed there
   * - grade, ECO on run r19's routed grade (``eco/tmu_short_frames_fast.patch``)
     - run r19's grade rebuilt byte for byte (f9f8bcb1); the mend's rounds ended at +0.04 ns on an
       earlier RTL state and at -0.26 ns on the final one (``active_mode`` and ``idle_pending_q``)

The ECO and metal revisions were not made again, so the metal revision's slew failure of run r19
(the learn command at 0.541 ns) is not mended. No sign-off run of this run passed; the one run on the
base with the grown outline was made with ``--record`` and its rows were taken back.

Changes to the flow on the way, all kept: the last antenna repair of a timing round frees nets that
still break the rule from the tree's dont_touch (a clock leaf into an SRAM pin); a round that moved
pins never stands for a later round's result; global routing lets detailed routing start with setup
within 0.5 ns, from the base's -0.389 and +0.54 ns above; the scan enable tree takes out a repair
buffer that placement holds as a port buffer; the base's outline is fixed at release 1.3's; and the
rounds of an ECO that asks for it (``ECO_SIZING_ROOM``) repair with every cell locked from their
second round and size slow drivers only on free sites within reach.

Not done or not checked
-----------------------

* No level is laid out on this RTL, and no sign-off passes; ``make signoff`` stops at the base's
  global route. The last finished layouts are run r19's (commit e3cf4cb) and run r18's metal
  revision (commit 1680c62).
* The new bench runs outside the sign-off's bench, so its coverage and mutant runs do not use it.
* No gate-level simulation of the new bench was run.
