r10: make signoff from a clean checkout, both revisions
=======================================================

Run r10 is ``make signoff`` on a clean checkout with an empty build folder, on a newly installed
machine, for the base revision and then the ECO revision. The base's sources equal those of run
r09, so r10 also shows that r09 rebuilds from its committed files. Eight threads, ss 1.60 V 100 C
with maximum RC unless noted. Timing rests on the SRAM's typical-only view with a 10% derate, so
every slack here is an estimate.

Base revision
-------------

A first clean run of the r09 commit (651c73c) gave the same layout and the same sign-off figures
as r09 to the last digit: setup +0.10456 ns, hold +0.08694 ns, 155.74 mW, wire length
3,814,420 um, insertion 4.643 ns at ss. The stages took 7 s (synthesis), 17 s (placement), 15 s
(clock tree), 31 s (global route), 296 s (detailed route), 106 s and 15 s (the two timing ECO
rounds), and the sign-off's whole run about 16 minutes.

The run of this record, from a clean checkout of commit d1f9cbd, gave the same base figures again.
Its sign-off of the base:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 9806 pins over; worst antbuf19225/A 9.321 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 93 pins over; worst _073893_/X 1256 fF (at most 339.7)
   figures: synth_cells=48542 cell_area_um2=7.0434e+05 wire_length_um=3.8144e+06 power_mw=155.74
            setup_slack_ns=0.10456 hold_slack_ns=0.086941 timed_endpoints=54543
   SIGNOFF OPEN tmu (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt,
            levels, faults

The project's own checks on the final netlist passed (floorplan and scan, SRAM pins, feed points,
scan shift through all 16 chains, reset simulation, both equivalence proofs) but the clock
report, which misses the insertion delay. ``signoff run --release`` on the same layout gave
SIGNOFF FAIL, with the same 29 groups passed and electrical failed, as the release bars take no
pending row.

The project's clock report now covers tt as well as ss and ff:

.. list-table::
   :header-rows: 1

   * - corner
     - pix_clk insertion
     - skew
     - port registers from the mean
     - fab_clk insertion
   * - ss
     - 4.643 ns
     - 0.576 ns
     - 0.176 ns
     - 1.838 ns
   * - tt
     - 2.776 ns
     - 0.318 ns
     - 0.081 ns
     - 1.075 ns
   * - ff
     - 2.029 ns
     - 0.268 ns
     - 0.049 ns
     - 0.749 ns

That run also found a fault of the build: the ECO's equivalence check ran a sub-make with the
patched RTL, which wrote the patched RTL's content stamp into the base's stamp folder, so that the
next ``make`` would have redone the whole base. The ECO's checks now keep their stamps under
``build/eco``. The ECO's own stages compared the dates of committed files, so a fresh checkout
with the build folder restored redid them; they now depend on content stamps too, and ``make -n gds
eco_gds eco_extract`` on a fresh clone of the landed commit with the r10 build folder finds nothing
to do.

ECO revision
------------

The first sign-off of the direct ECO (115 cells added on the r09 base) failed in four groups:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   FAIL  slack        fail setup/func/ss_100C_1v60: -1.5919 ns (at least 0),
                      u_front.u_window_streams.array_time[0]$_DFFE_PP0P_/Q to
                      u_front.u_line_buffer.column_stage1[9]$_DFF_P_/D; 24 of 24145 endpoints miss
   FAIL  clocks       fail slew/func/tt_025C_1v80: 190.15 ps (at most 150),
                      u_front.u_line_buffer.column_stage2[4]$_DFF_P_/CLK; 9 of 11299 pins over
   FAIL  frozen       215 frozen.except names that match no change

The frozen exceptions named the base gates that the earlier cone-copy version removed; the direct
change removes none. The lockup latch was allowed in the base's configuration only.

The setup miss is the new column logic: a ripple of ten size-one gates (4.5 ns at ss) behind a base
path that already ends 9.8 ns after its launch. The script made no timing repair. A repair on
placement estimates saw only -0.04 ns there and added 97 buffers for little, so the script now
reads the base's own extraction, as the timing ECO of the base does, holds every base cell and
every net that no new cell touches, and repairs setup on the new logic to a 0.1 ns margin. Under
the extraction the change first read -2.08 ns over 213 endpoints (the row multiplexers lie in front
of the queue heads' loads too); the repair brought that to +0.05 ns with 82 buffers and 40 new
cells resized.

The new flops first joined the leaf net of the nearest base flop. Six on one leaf took its clock
pins to 190 ps at tt; two at most on a leaf took 25 pins to 210 ps, because the new flops stand up
to 130 um from those leaves' drivers. They now hang on three leaf buffers of their own, each for a
third of the flops by position and of the size of the nearest base leaf, on that leaf's node net.

.. list-table::
   :header-rows: 1

   * - figure
     - first direct ECO
     - r10
   * - cells added, moved, removed
     - 115, 0, 0
     - 201, 0, 0
   * - cells resized
     - 0
     - 40 (new cells only)
   * - nets routed again
     - 227
     - 306
   * - setup at ss, functional (sign-off)
     - -1.592 ns (24 endpoints)
     - +0.100 ns
   * - hold (sign-off)
     - met
     - +0.083 ns
   * - clock-pin slew at tt (sign-off)
     - 190 ps on 9 pins
     - within 150 ps
   * - pix_clk at ss (own clock report)
     - 4.649 ns, skew 0.554 ns
     - 4.651 ns, skew 0.553 ns

The 56 spare cells of the base were not used. The placement script puts them beside the window load
select, found by the name pattern ``*u_window_select*``; synthesis flattens that unit, the pattern
matches no cell, and the spares went to the fallback spot in the full-scale channel near
(710, 1000) um, as the placement log warns. The ECO's row multiplexers sit near (370 to 490,
960 to 971) um, beside the loads they feed, and its column logic near (640 to 790, 460 to 520) um;
a spare would add 250 to 500 um of wire on paths that needed a repair to meet setup, so every
ECO cell is new. The spares' placement is a fault of the base flow, left as it is because the
base is frozen.

In the run of this record the ECO stage of ``make signoff`` gave the same change (201 cells added,
none moved or removed, 306 nets routed again), and its own checks passed but the clock report:
the equivalence of the ECO netlist with the patched RTL in both proofs, the scan shift through all
16 chains (chain 2 with 729 flops) and the reset simulation. Its sign-off:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 10125 pins over; worst antbuf19225/A 9.332 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 98 pins over; worst _073893_/X 1258 fF (at most 339.7)
   figures: synth_cells=47770 cell_area_um2=7.0614e+05 wire_length_um=3.8375e+06 power_mw=155.96
            setup_slack_ns=0.10048 hold_slack_ns=0.082519 eco_cells_changed=200
   SIGNOFF OPEN tmu_eco (not signed off): 30 passed; open: electrical; not applicable: rebuilt,
            levels, faults

Its figures were recorded in ``runs/signoff.csv`` from the same change made on the same base in the
build folder before this run, so that the record check compares them here. ``signoff run
--release`` on the ECO gave SIGNOFF FAIL, with the same 30 groups passed and electrical failed.
The ECO report counts 201 cells added; the sign-off's ``eco_cells_changed`` (cells added plus
moved) reads 200, within the goal of 250.

Attempts that were not kept
---------------------------

Clock tree, the node load of about 0.35 pF that the plan's review proposed (item 33), judged at the
tree stage on estimated wires: the node levels grew to 104, 35, 15, 7, 3 and 1 drivers, the upper
groups came out over the limit anyway (0.57 and 0.60 ns at the top), and the latest leaf moved from
4.49 ns to 4.72 ns at ss. The 0.45 pF limit stays. With the pin at the south-west corner, a
register at the far corner is about 4.4 mm away along the wires, and with clkinv_16 as the
strongest clock cell every node level that both spans distance and fans out costs about 0.45 ns
at ss within the 0.5 ns slew limit; the binary node levels above the leaves carry the distance at
about half the rate of the trunk's repeaters.

Clock tree, spines in place of the upper node levels, built in a copy of the tree script and judged
at the tree stage: the node levels stop at the level of eight drivers, a hub inverter stands at the
centre of their box, and each of the eight gets a spine of two clkinv_16, a starter beside the hub
and a repeater part of the way, so that the hub drives only short wires and each spine carries one
load. The trunk then has three repeaters to the hub.

.. list-table::
   :header-rows: 1

   * - tree (tree stage, ss, estimated wires)
     - latest leaf
     - spread after balancing
   * - committed tree, six binary node levels
     - 4.49 ns
     - 0.31 ns
   * - spines to the 23 drivers of the second level
     - 4.30 ns
     - 0.38 ns
   * - spines to the 4 drivers of the fourth level
     - 4.08 ns
     - 0.31 ns
   * - spines to the 8 drivers of the third level, starter a fifth of the way
     - 4.10 ns
     - 0.31 ns
   * - the same, starter beside the hub, repeater at 45% of the way
     - 3.92 ns
     - 0.31 ns (1.70 ns at ff)

The best of these took 0.57 ns off the latest leaf at the tree stage, still 0.4 ns over 3.5 ns
before routing. Its global route overflowed 5,455 gcell edges against the ceiling of 4,500 (4,021
with the committed tree), with the increase over the south-east bank (1,601 against 918) and in the
gap between the two southern banks (1,444 against 992): the spines run straight from the hub and
their repeaters land in the most crowded part of the die. With the hub at the committed tree's hub
spot (1864, 889) um the latest leaf read 4.13 ns and the overflow 4,710, still over the ceiling,
with 1,450 over the south-east bank; without the clock rule on the spines the overflow rose to 6,465
and 6,446 for the two hub spots. None was routed further, and the spines are not committed. Spines
that follow the channels, as the trunk does, are the next attempt; they would change the nets that
the clock-tree stage's repair creates, which the ECO script names, so the ECO would have to be
mapped again on that base.

Slew limit per kind of net: the 0.5 ns limit comes from the SRAM view's inputs, and a limit of the
cell library's own (1.5 ns at ss) on the other nets was examined. The constraints cannot express
it: ``set_max_transition`` takes only the design, ports and clocks (STA-0100 on cells and on pins),
and the SRAM address and mask pins, whose own 0.04 ns the sign-off replaces by the design's limit
under ``[[timing.macro_pin]]``, need that design-level limit. The 0.5 ns stays on every net.

Not checked or not met
----------------------

The insertion delay (4.64 ns against 3.5 ns), slew and load on the long nets across the south bank
row in both revisions, and a global route without overflow stay open (``signoff/pending``).
