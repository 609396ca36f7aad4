r12: room at the south bank row, held buffers, feeders on the rib
=================================================================

After run r11 the head (the drain fix of the energy load, spares placed by query and the repair
that lets the held ports go) stopped at global routing with 1,162 tracks of overflow on 865 gcell
edges. This run finds why, makes room at the south bank row, and takes the layout through the
ECO rounds to the sign-off. Figures are at ss, 1.60 V, 100 C unless named otherwise, eight
threads; the A/B tries ran on four.

Why the head stopped
--------------------

Each change since r11 was taken out in turn and the first global route (before any repair) read
again:

========================================================  =====================
layout                                                      first global route
========================================================  =====================
bb48404 (r11)                                               21 on 11 gcell edges
bb48404 with the drain fix only (8 lines of RTL)            742 on 650
head 85e0d03                                                1,230 on 948
head without the spares                                     1,168 on 867
head without the held-port repair                           1,226 on 1,055
head without both                                           1,137 on 875
========================================================  =====================

Neither the spares nor the held-port repair caused it. A change of eight lines in the pixel
control moved the placement enough to take the route from 21 to 742 tracks: the row had no room
left. Counted on the global routes (nets whose guides cross a line through the middle of the south
bank row, east of the line buffers), 480 nets crossed it with the drain fix, 255 of them in the
gap between the south banks, against about 230 tracks there.

The fix
-------

The middle channel was tried at three heights on the head (first route, then the stage's own
repair rounds):

=======  =====================  ==================================================================
height    first global route     end of the stage
=======  =====================  ==================================================================
170 um    1,230 on 948           stopped, 1,162 on 865
210 um    778 on 459             883 on 516 after the first antenna repair (end not kept)
230 um    none                   stopped, 306 on 226 (198 with all nets routed anew at the end)
250 um    none                   stopped, 532 on 419, setup -3.54 ns in the normalizer
=======  =====================  ==================================================================

At 230 um the first route was clean, but the repair rounds brought the overflow back. The guides
showed why: the port registers of every bank (``tmu_sram``, 111 cells a bank for port 0) sat
on the far side of the row from their macro, drawn there by the shared template port, and their
words and addresses crossed the row a second time (about 100 nets). They are now fenced in a strip
along the macro edge that holds their port's pins. With both changes (commit e259696) the first
route read -0.04 ns of setup where it had read -1.98 ns, and the stage ended at 5 tracks on 5 gcell
edges and +0.624 ns.

The cut at 230 um with the fences was 453 nets: 235 in the gap between the south banks, 161 in the
west gap, 52 at the east edge and 5 over the banks. It fills the gaps' tracks no less than before;
the route closes because the crossing nets no longer meet the port registers' own wires there. The
70% of the gap tracks that section 1 of the plan asks for is not reached.

Three faults found on the way
-----------------------------

* The loop that keeps the port buffers from the timing repair also walked the supply ports, whose
  nets reach every cell, so that 1,706 ``buf_4`` cells were held from every later repair. The
  direct ECO then stopped on one of them (``ODB-0370``). Fixed in 665ef0e.
* With two rows per strip, a clock leaf of two port registers of TB2 was legalized 190 um away into
  the gap, and its 383 um net read 179 ps of clock-pin slew at tt (limit 150 ps). The strips are
  four rows high now (0f5d4ee).
* Every feeder stood at its rib's entry, and the last feeder of the south-east rib drove 1.7 mm
  to one rib driver: 0.537 ns of slew at ss on ``pix_clk_rib_16/A``. A feeder now stands within
  1 mm of its group's far end (67ca583).

The direct ECO's timing repair moved two used spares by one site; the base cells are now locked
during it (66e6a6e).

The timing ECO on the extracted wires
-------------------------------------

With the changes above (commit 66e6a6e) the layout routed clean in its first detailed pass after a
global route of 6 tracks on 6 gcell edges, and the two fixed ECO rounds left setup +0.11 ns and
hold +0.09 ns. The sign-off then failed only electrical (and record, which was open):

.. code-block:: text

   FAIL  electrical   13 of 21 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew40224/A 1.306 ns (at most 0.5),
              load_slew40178/X 0.8767 ns (at most 0.5)
   PASS  clocks       16 of 16 items passed
   PASS  routing, drc, lvs, antenna, ir, power, slack, corners, equiv, gatesim, mutants ...

The five pins lay on two nets. One is a 162 um net between two repair buffers in the lower west
channel that the detailed router ran 2.3 mm round LBH0, because the write registers of both half
buffers crowd that spot. The other is the net from the input port ``s_axis_pix_tlast`` to its
register, 517 um across LBF2 and 1.9 mm round it through the column gap. The repair buffers a net
along the straight line between its pins, so it cannot mend either: each round mended one detour
and the next round's repair nets took another.

=====================================================  =======================  ===============
timing ECO                                              pins over 0.5 ns (ss)    setup, hold
=====================================================  =======================  ===============
two rounds (66e6a6e)                                    5                        +0.11, +0.09
two rounds, a fifth of each limit in hand               19                       not read
two rounds, the round's nets routed first               4                        +0.10, +0.09
rounds to a fixed point, repeaters from the first       none                     -1.95, +0.09
rounds to a fixed point, repeaters from the third       none                     +0.07, +0.09
=====================================================  =======================  ===============

Pins over the limit are counted by the flow's own timing on the extracted wires of each final
layout. The kept flow (6efba15 to 713c6d6) routes each round's nets first, which also cuts a
round's detailed route from minutes to about 20 s. From the third round it puts a repeater at the
point of the route farthest from both pins on each two-pin net whose load still breaks the limit.
The rounds run until one changes nothing (eight at most). On this layout they changed 217, 60, 55,
27, 20 and 0 cells and nets, and three repeaters went on.

Sign-off
--------

The layout of commit 06a101b (the stages up to detailed routing are those of 66e6a6e, whose sources
they share) was signed off at commit 9095efd with ``--record``, and again with ``--release``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   (--release)  PASS  record  18 of 18 items passed
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.285 ns and hold +0.087 ns, cell area 800,299 um2, 161.19 mW on the workload, IR drop 0.27%,
pixel-clock insertion 3.232 ns at ss with 0.374 ns of skew (own clock report), and every own check
passed.

The ECO revision was made again on this base (176 cells added, none moved or removed, 18 spares
used) with its own slew and load repair, six clkbuf_8 leaves for its new flops and the base cells
locked during its timing repair. Its sign-off (``--record``, commit 26b4970) failed:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.68114 ns (at least 0),
              u_front.u_window_streams.array_time[3]$_DFF_PP0P_/Q to
              u_front.u_line_buffer.column_stage1[10]$_DFF_P_/D; 5 of 24343 endpoints miss
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 16 pins over; worst
              u_front.u_line_buffer.column_stage3[8]$_DFF_P_/D 0.6461 ns (at most 0.5)
   SIGNOFF FAIL tmu_eco (not signed off): 28 passed; failed: slack; open: electrical

Its timing repair read +0.098 ns before routing. The new cells stand in the crowded lower west
channel, up to 191 um from their targets, and their nets were routed round it. The base's ECO rounds,
which mend such nets, are not run on the ECO revision, since its frozen check holds every base cell.
On the earlier base of this run the same ECO passed slack, so the result moves with the base. A
setup margin of 0.8 ns in place of 0.1 ns in the ECO's timing repair left -0.637 ns on 4 endpoints
and 22 slew misses, and was not kept. The ECO revision's ``--release`` run failed on slack and
electrical, with the 29 other groups passing.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - first global route, overflow
     - 1 on 1 gcell edge (layout of bb48404)
     - none (6 tracks on 6 edges at the stage's end)
   * - slew misses at ss, base (sign-off)
     - 2,177
     - none
   * - setup, hold, base (sign-off)
     - +0.829, +0.079 ns
     - +0.285, +0.087 ns
   * - pix_clk insertion, skew at ss
     - 3.141, 0.443 ns
     - 3.232, 0.374 ns
   * - base verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS, also with --release
   * - ECO revision
     - not made
     - SIGNOFF FAIL (slack), 16 slew misses open

What went unchecked or unmet
----------------------------

The layout was built by ``make`` stage by stage; no rebuild from an empty build folder of the final
commit was run. The cut across the south bank row is not at the plan's 70% of the gap tracks. The ECO
revision is not signed off, so release 1.1 is not made. Placement is chaotic at this density: an
eight-line RTL change moved the first global route from 21 to 742 tracks of overflow, two rows more
in the port strips of the line buffers (tried with the ties and a 20% repair margin on the global
routes) took it to 3,734, and the timing ECO rounds settle or not with a margin of a few percent.
The line buffers' own port registers were not fenced for that reason. A tie for each kind of spare
(one tie drew a cut-spacing marker once, at commit 665ef0e) was not taken into the flow, since the
later layouts had no such marker.
