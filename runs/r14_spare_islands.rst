r14: spare islands, the ECO revision again and the metal revision
==================================================================

Release 1.1 left the base with 56 spare cells beside the window load select, and the ECO revision's
new cells stood up to 166 um from their targets. This run gives the base spare islands over all of
its logic, makes the ECO revision again on that base, and makes the metal revision, a change of the
learn unit by metal alone, on the ECO revision. The RTL, constraints and flow of the base up to its
timing rounds are those of run r12, and the layout that those rounds give is byte-identical to run
r12's final DEF. Figures are at ss, 1.60 V, 100 C unless named otherwise, eight threads.

Islands before the clock tree (given up)
----------------------------------------

The first attempts made the islands in placement, after global placement, so that the spare flops
would join the clock tree and the scan chains as the flow builds them. Every such attempt changed the
placement, and the flow, which had closed run r12 with a handful of gcell edges to spare, did not
close again:

========================================  =====================================================
islands made                              result
========================================  =====================================================
after detailed placement, 94, scattered   spares up to 558 um from their tie; global route 4
                                          edges, then 42,211 tracks of overflow after the second
                                          antenna round, setup -2.12 ns
with fixed fill holding their boxes, 82   overflow on 156 edges, setup -2.03 ns at the first
                                          global route (a 0.90 pF net round a line buffer)
packed, firm, 82                          setup -1.77 ns after the last antenna round
the same with a repair loop at global     global route passed (setup +0.47 ns, 25 edges of
route (kept out)                          overflow, detailed route clean), then the timing rounds
                                          ran away to -1.56 ns (a chain of 16 repair buffers
                                          between the two ends of the lower west channel)
without islands in the lower west         42 edges, then overflow on 4,167 edges
channel, or without spare flops in the
scan chains (two probes)
========================================  =====================================================

The overflow sat at the east end of the lower west channel (x = 662 um, every gcell of its height) in
every run, and the failing paths were nets between that channel and the line buffers' other channels,
which the router takes round the macros. The islands did not bring it: without islands in that
channel it was worse. The flow is that sensitive to any change of placement. None of these flow
changes was kept.

Islands on the routed layout
----------------------------

The islands are now a stage of their own after the base's timing rounds (``flow/spares.tcl``), so
the placement, the clock tree and the routes of run r12 stay. Each island takes a window of three rows
by 20.24 um near its spot, chosen for the least logic under it plus half its distance from the spot,
and fills it between its fixed cells. The logic under the windows moves aside with every cell within
60 um free, the changed nets are routed again, and the timing rounds run once more.

The choices that did not hold, each seen on the flow's own reports or the sign-off:

=================================================  =================================================
choice                                             result
=================================================  =================================================
spares only in free sites of the routed rows       no room for a 12 um flop in the packed
                                                   south-east corner; 3,913 cells out of reach
only the cells under a window free to move          one went 211 um; setup -1.80 ns
the spare rounds with the base held                 a weak held driver could not be sized: the
                                                   rounds ran to -6.54 ns; the rounds now run free
spare flop on its nearest register's leaf           three flops on one leaf along a line buffer:
                                                   0.53 ns of clock slew at ss
most compact nearby leaf                            a leaf 570 um away round a bank: 1.23 ns
one flop a leaf, eight nearest register leaves      444 ps of clock slew at tt (sign-off)
cells within 20 um free, nearest window             136 cells moved over 20 um, a register 183 um
                                                   from its clock gate
cells within 60 um free, window by logic under      clock report equal to run r12's; one antenna
it and distance                                     on a clock node net, cured with held nets freed
=================================================  =================================================

Base revision
-------------

92 islands stand over the logic: 828 spare gates, 92 spare flops and 92 tie cells, 1.4% of the
cells (1,012 of 73,536 without taps and fill; the check counts 975 spares with the 56 older ones
beside the window load select). Every cell outside the south row's gaps has a spare of each kind
within 160 um (the limit is 180 um), and the cells in the gaps within 242 um (limit 300 um). Making
them moved 2,621 cells aside and routed 5,718 nets again, and the rounds after them ran four times
(193, 56, 22 and 0 changes). The check fails on run r12's layout, which has no islands
(``no spare a21o``, ``no spare sdfrtp``, 491,453 cells and kinds out of reach).

::

    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.27618 hold_slack_ns=0.086782 power_mw=161.72 synth_cells=48092

=====================================  ==============  ==============
figure                                 run r12         run r14
=====================================  ==============  ==============
setup at ss (sign-off)                 +0.285 ns       +0.276 ns
hold at ff (sign-off)                  +0.087 ns       +0.087 ns
clock-pin slew at tt (sign-off)        within 150 ps   142.9 ps
pix_clk insertion at ss (own report)   3.232 ns        3.236 ns
pix_clk skew at ss (own report)        0.374 ns        0.390 ns
power on the workload                  161.2 mW        161.7 mW
static IR drop                         0.27%           0.27% (4.83 mV)
placed cells                           72,419          73,536
=====================================  ==============  ==============

The cut across the south bank row, counted on the routed wires that cross the row's middle line
(``flow/south_row_cut.py``), is 481 nets: 197 in the west gap, 228 between the banks, 53 at the east
edge and 3 over the banks. The same count on run r12's final layout gives 480. Run r12's record gave
453 from another count, which is not kept.

ECO revision
------------

The ECO script ran unchanged on the new base but for its spares, which it now takes only within
50 um of a gate's place. It added 197 cells and used 6 spares (5 of the islands). Its timing rounds
(18% margin, every listed cell locked) ran away from the fourth round: a held ``o21ai_0`` drove a net
that took four more drive-1 repair buffers a round, each round about 1 ns slower (-0.76, -1.75,
-2.72, -3.64 ns). The rounds now end on the round before one that leaves setup negative and worse
than the round before it, which here is round 2 (setup +0.09 ns, no slew over the limit on the flow's
extraction).

::

    SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.27617 hold_slack_ns=0.086782 power_mw=162.02 eco_cells_changed=226

Of the new cells (``build/eco/reports/eco_changes.rpt``, distance from the mean place of the cells that
each connects to): 98 gates, worst 213 um, 13 over 50 um; 24 column flops, worst 87 um, 5 over 50 um;
6 clock leaves, worst 14 um; 75 repair buffers, worst 434 um. The clock-pin slew at tt is 149.7 ps at
``u_lbf1.addr0_q[6]``, where the base reads 142.9 ps.

Metal revision
--------------

The change (``eco/tmu_learn_arm.patch``) holds a learn arm taken during post-processing in a new flop
until post-processing has ended. ``flow/metal_eco.tcl`` found the learn command's one gate by query
(``_047409_``, inverted), took island 7 whole for it (the flop on the learn unit's ungated leaf, two
inverters, two NAND2, two NOR2 and the mux as an inverting gate; the mapping with a third NAND2 would
have reached 1.5 mm away), checked the rewired logic by truth table, and rewired the flop's reset to
the learn unit's reset net. The 14 changed nets and 7 neighbours over the new pins were routed on
met1 to met3 with every other signal net held as special wires, with no violation.

::

    cells added 0, removed 0, moved or resized 0
    frozen layers unchanged: met4 met5 via3 via4
    SIGNOFF PASS tmu_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: setup_slack_ns=0.27617 hold_slack_ns=0.086487 power_mw=162.02

The own equivalence proof of the layout netlist against the synthesized metal RTL first ended
INCONCLUSIVE (92 points behind the spare flop, which keeps its own name); on a copy of the netlist in
which that flop takes the synthesized register's name it passes. The bench case ``learn_rearm_post``
fails on the ECO revision's RTL (no learn-done event within 5,000 polls) and passes on the metal RTL.

What was not checked
--------------------

- ``make signoff`` from a clean checkout was not run on release 1.2. The base's stages up to its
  timing rounds were not run again either: their scripts are those of run r12, and their result is
  run r12's final DEF byte for byte; the islands' stage and everything after it ran in this build
  folder.
- The ECO revision's clock-pin slew at tt (149.7 ps at ``u_lbf1.addr0_q[6]``, 142.9 ps on the base)
  has no room under 150 ps. A probe with at most one new clock leaf a node net, on a copy, read that
  pin at 153.1 ps against 153.5 ps (flow's slow extraction with the tt library, which reads high), so
  the new leaves' share of a node is not the cause, and the cause was not found.
- The integration notes' figures on hand-off views, power, clocks and port budgets are still those of
  runs r12 and r13.
