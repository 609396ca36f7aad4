r16: the 90 MHz grade
=====================

This run makes the 90 MHz grade (level ``tmu_fast``): the metal revision's function laid out anew for
an 11.111 ns pixel clock in the base's outline and pins. Figures are at ss, 1.60 V, 100 C unless named
otherwise, eight threads for the flow.

Starting point
--------------

The base's final layout of run r14, timed at 11.111 ns on the flow's slow extraction, fails 766
endpoints, the worst by 2.13 ns (TNS -291.86 ns). By class:

================================  =========  ===========  =========
class                             endpoints  worst (ns)   TNS (ns)
================================  =========  ===========  =========
``u_array.u_lanes*``              214        -2.13        -162.10
``u_back.u_reporter``             281        -0.46        -39.06
``u_learn``                       49         -0.91        -19.51
``u_front.u_binning``             55         -0.81        -17.19
``u_back.u_energy_loader``        31         -0.74        -16.83
``u_back.u_normalizer``           54         -0.74        -13.80
``u_front.u_line_buffer``         27         -0.60        -9.28
``u_back.u_pixel_counters``       18         -0.56        -5.48
``u_array.u_energy_final``        7          -1.08        -2.64
``u_front.u_window_streams``      9          -0.61        -2.59
``u_array.u_half_energy``         5          -0.69        -1.92
``u_front.u_pixel_input``         3          -0.56        -1.40
``u_back.u_pixel_control``        1          -0.03        -0.03
================================  =========  ===========  =========

(12 more endpoints read -0.00.) The worst path runs from the array control's
``g_copy[0].full_first_q`` through 14 repeaters (2.9 ns) into lane 1's accumulator, where synthesis
had folded the written-out prefix adder into rippling full-adder cells (0.75 ns a cell).

::

    u_array.u_control.g_copy[0].full_first_q -> 14 repeaters -> nand2 -> fa SUM 1.14 -> ... fa COUT 0.77
      -> fa COUT 0.77 -> fa COUT 0.75 -> or3 -> o221a -> u_array.u_lanes0.g_full[1].u_lane.accumulator[19]
    slack -2.13 (VIOLATED)

RTL
---

The fixes, their causes and their cells by region are in the specification's grade section. In
short: kept carry terms in the prefix adder and each lane's own step, first-visit and inject
controls; load and select copies in the energy stage; a reporter written from a registered record
with one-hot write enables, and a head stage that alone sees tready; the pair bus registered beside
the normalizer and a prefix adder for its correlation sum; carry-save arithmetic in the energy
loader; counters in halves; local copies of the start-of-frame accept and overlap beside the pixel
input; decode flops in the window streams; kept learn key copies; pair sums in the binning buffers;
the line buffer's last rotate tag once per row byte. The locked bench passes every run on the
grade's RTL (32 pairs per 64 clocks, record latency 57 clocks against 55 on the base). 130 control
copies stand in the synthesized and the final netlists (``flow/check_copies.py``). The grade
synthesizes to 51,061 cells (the base 48,092).

The first trial ran the grade's flow with the synthesis still reading the base's 13.333 ns
constraints, exported from the top make into the grade's: its figures (trial 0 below) are of a
netlist built for 75 MHz. The grade's make now passes its own constraints to synthesis.

Trials to the global route
--------------------------

Each trial ran synthesis, placement, the clock tree and the global-route stage, which repairs in
three rounds (after the first routes and after each of two antenna rounds) and lets detailed
routing start only with overflow on at most 10 gcell edges and setup and hold missed by at most
0.10 and 0.02 ns.

==========  ===========================================  ================  ================  =========
trial       change                                       first route       after repair      setup
==========  ===========================================  ================  ================  =========
0           metal RTL, synthesized for 13.333 ns         916 / 785         6,512 / 3,777     -1.64
1           array fixes, synthesis at 11.111 ns          1,401 / 1,143     4,127 / 2,425     -1.55
2           all first RTL fixes, reset tree              0                 240 / 211         -1.07
3           pair bus registered, prefix adder in the     1,950 / 1,276     3,898 / 2,243     -1.20
            normalizer
4           port-0 side copies in the lane groups        207 / 185         1,518 / 972       -0.46
5           fences for the south banks' lanes 0 to 3     12,386 / 7,324    (stopped)         -3.01
            and the normalizer
6           fence for the normalizer's input registers   0                 2,373 / 1,314     +0.26
7           each lane's own controls                     0                 418 / 206         +0.07
8           fetch targets ahead, line buffer, binning    453 / 386         186,346           -17.5
9           density 35% at the lower west channel's end  0                 0                 -1.83
10          9 with the line buffer and binning fixes     0                 0                 -0.98
A           10 without the cap, west gap 31 um           0                 319 / 274         +0.02
B           10 with the cap at 50%                       0                 0                 -0.106
C           B, repairs aiming 0.1 ns beyond 0            0                 0                 -0.008
D           C with the spare islands in placement        0                 0                 +0.139
==========  ===========================================  ================  ================  =========

Overflow is tracks over capacity on gcell edges, "0" none. Setup is the stage's own figure on the
global routes after repair.

* Trials 0 to 1: the overflow sat over and between the south banks, on repair buffers: the released
  pixel reset alone carried 425 of them across the die, and flag copies per bank needed trees of
  repeaters along the channels.
* Trial 2 (reset tree, all RTL fixes): no overflow at the first route. The normalizer's serializer
  input (-1.33 ns, 3.5 ns of wire into stage 1) and its stage-2 sum (-1.07 ns, a ripple) were the
  worst paths, so the pair bus was registered beside the normalizer and the sum took the prefix
  adder.
* Trial 3: the cut of the south bank row rose to 556 nets. TB3's port-0 data and lane controls
  crossed it, because one copy of each control served lanes on both sides of a bank, and the
  normalizer's new input registers sat beside the serializer in the middle channel. The port-0 side
  got its own copies (trial 4, cut 498).
* Trial 5 fenced the south banks' lanes 0 to 3 below them: their results and hand-offs then crossed
  the row, and 8,901 tracks overflowed over TB2. Dropped.
* Trial 6 fenced only the normalizer's input registers below TB2's west end. The overflow moved over
  TB1 after the second repair round, where lane 1's accumulators had started at -2.74 ns: the
  group's control copy reached them through eight repeaters (1.8 ns). Each lane now registers its
  own controls (trial 7), and the east half routed.
* Trial 7's overflow sat at the east end of the lower west channel, x 600 to 680 um, where the side
  pins of LBH0, LBH1, LBF2 and LBF3 meet the 21 um gap between the west columns, on the repairs of
  the line-buffer address logic (458 rebuilt cells in that box). Run r14 saw the same place.
* Trial 8 tried the fetch targets one clock ahead: the placement changed throughout, and the last
  repair round ran away (hold -2.6 ns on TB3's port registers, setup -17.5 ns). Its line-buffer and
  binning parts were kept (trial 10), the fetch targets were not.
* Trials 9, 10, B: a density cap at global placement over the last 110 um of the lower west channel.
  At 35% the window streams' logic spread through the west gap (a 0.78 pF detour, -1.15 ns); at 50%
  the overflow stayed at 0 and setup missed the gate by 6 ps. Trial A widened the west gap instead
  and moved the overflow between the south banks (319 tracks).
* Trial C: each repair round's new routes took back about 0.1 ns, so the repairs aim 0.1 ns beyond 0.
  It passed the gate (-0.008 ns), but after detailed routing the timing rounds diverged: the
  reporter's queue read path to the output registers (queue spread over 800 um) reached -1.26 ns
  after round 1 and -2.37 ns after round 2, and round 1's layout stood.
* Trial D made the spare islands in placement, as the grade's flow now does: global route +0.139 ns
  with no overflow, and the timing rounds took the routed layout from +0.32 ns with 17 changes in
  round 1 and none in round 2.

Spare islands
-------------

The islands were made on the global placement, before the clock tree and the scan chains, in
trial D and the layout below: 101 islands, 101 spare flops (99 on pix_clk, 2 on fab_clk) in the
chains and on clock leaves. Runs of the same option on the grade's unchanged RTL, before the RTL
fixes, at four threads:

==================================  ==============  ===============  =========
run                                 first route     after repair     setup
==================================  ==============  ===============  =========
13.333 ns synthesis, islands off    916 / 785       6,512 / 3,777    -0.03
13.333 ns synthesis, islands on     1,455 / 1,133   4,910 / 3,159    -3.33
11.111 ns synthesis, islands off    0               1,110 / 773      -1.15
11.111 ns synthesis, islands on     0               423 / 319        -0.52
==================================  ==============  ===============  =========

On the final layout the island check first reported one repair buffer in the gap between the
north banks 190 um from any spare flop. The flop 55 um from it was not counted because its scan
output passes a ``bufbuf_16`` cell, which the check did not take for a buffer; the check now does,
and passes (worst 156 um, limit 180 um; 709 cells in the south row's gaps within 272 um, limit
300 um). Covering the gaps with extra places instead made 110 islands and moved the placement to
-1.95 ns at global route; that change was taken back.

Layout with the grade's own pins
--------------------------------

The layout of commit 324919f (its RTL, constraints and flow), whose pins stage placed the pins for
the grade's netlist:

===============================  ==========================================
stage                            figure
===============================  ==========================================
synthesis                        51,061 cells, 11,926 registers
floorplan                        the base's outline, 48.1% utilization
placement                        -1.88 ns (ideal clocks), lanes3 lane 5
clock tree                       +0.64 ns
global route, first routes       -1.14 ns, no overflow
global route, after repair       +0.139 ns, hold +0.100 ns, no overflow
south bank row cut               476 nets at global route, 462 at the end
timing rounds                    +0.32 ns; 17 changes, then none
clocks (slow / typical / fast)   insertion 3.352 / 1.965 / 1.419 ns,
                                 skew 0.418 / 0.263 / 0.226 ns,
                                 port registers within 0.125 ns of the mean
===============================  ==========================================

Every own check passed on it: timing in both modes, the clock report, the islands, floorplan and
scan (16 chains), SRAM pins, feed points, the scan shift and the reset simulations of the final
netlist (with both clocks stopped and at 11.111 ns), equivalence of the final netlist with the
grade's RTL, the reset tree's recovery and removal, the alternating tready bench, the copy check and
the south row's cut.

Sign-off with the grade's own pins
----------------------------------

``signoff run signoff/tmu_fast.toml --record`` on that layout:

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===========================
figure                                 sign-off
=====================================  ===========================
setup, ss (func)                       +0.460 ns
hold, ff (func) / ss (func)            +0.087 ns / +0.322 ns
setup, ss (shift, 40 ns)               +15.69 ns
pix_clk insertion, ss / ff             3.040 ns / 1.178 ns (mean arrival)
skew, port registers from the mean     0.409 ns, 0.113 ns
clock-pin slew at tt                   132.1 ps
static IR drop (6 mW macros)           0.31% (5.64 mV)
power on the workload                  195.9 mW (macros 110.1 mW, clock 32.1 mW)
placed cells, utilization              76,885; 87.9% of the free rows
mutants (all / control)                93.3% (28 of 30) / 75% (15 of 20)
coverage (lines / branches)            98.8% / 98.0%
DRC, router violations                 0, 0
=====================================  ===========================

Seven mutants survive the locked bench. Two in all logic: the reporter's ``frame_dropped_q`` left
without reset, and bit 9 of a pixel counter's low half stuck at 1 in the compare that forms the
high half's carry flag, which only a wrap of the low half shows (the bench never counts 65,536
events). Five in control: the window streams' half-window entry inverted where the learn key copy of
the half parity loads, the learn unit's port-free term with its start-of-frame input stuck, the
window streams' ``in_flight`` left without reset, the reporter's take stuck in the output load, and
the energy stage's load copy stuck at 1. The grade's bench is the locked one and cannot take a case
for them; they are listed as open.

The base's pins
---------------

The hand-off check then compared the grade's abstract with the base's (``flow/compare_abstracts.py``)
and found 193 of 214 signal pins elsewhere: the grade's pins stage had placed the pins for the
grade's own netlist, which put the AHB pins some 450 um west, the defect pins in another order and
the pixel pins one track lower. The sign-off command does not compare pins with another layout, so
its pass above is that of a layout the chip cannot take in the base's place. Three attempts placed
the base's pins before placement, each at another cause:

==========  ===================================================  ================================
attempt     change                                               global route
==========  ===================================================  ================================
P1          the base's pins from the pins stage                  -2.000 ns, no overflow
P2          P1 with the pixel input fenced beside its pins       2,458 tracks at the first route,
                                                                 -4.2 ns
P3          P1 with the frame close registered beside its        109,875 tracks after the last
            readers in the front                                 repair round (run-away)
==========  ===================================================  ================================

In P1 the pixel input's accept register stood 1 mm east of the pins, in the lower west channel, and
its path to the binning buffers beside the pins ran up the west edge over a line-buffer macro (a
0.81 pF net, -2.34 ns), with the frame close from the south-east into the pixel input at -1.49 ns.
Routing on from P1 past the gate left 306 routing violations.

The grade therefore keeps the placement that closed and moves the pins after routing. The pins
stage places the pins as before, and the first timing round takes the base's pin shapes from
``fast/base_pins.txt`` (written from the base's layout by ``flow/pin_positions.py``, which also checks
it against the base in CI and against the grade's final layout) and routes the moved pins' nets
again, with the clock wires held and no repair; the rounds after it repair on the extraction. The
steps that did not hold, each read on the own checks or the sign-off:

========================================================  ======================================
pin round                                                 result
========================================================  ======================================
every port buffer beside its pin, clock wires free        defect registers' clock 0.28 ns from
                                                          the mean, insertion 3.60 ns
every port buffer beside its pin, clock wires held, the   57 pins over the slew limit at
round repairing on the old wires                          sign-off; round 2 -0.55 ns, undone
every port buffer beside its pin, no repair in the round  249 ps of clock slew at tt and
                                                          0.56 ns of reset slew on the defect
                                                          registers, whose wires the buffers
                                                          sat on
no port buffer moved                                      0.86 ns of slew at ss on the AHB
                                                          outputs, 450 um from their buffers
buffers beside their pins only beyond 300 um (62 AHB      rounds of 255, 343, 140, 1 and 0
buffers)                                                  changes, +0.29 ns, every own check
                                                          passing
========================================================  ======================================



Sign-off
--------

The grade's layout of commit 5469d10, with the base's pins, passed every own check (the abstract
comparison with the base: 0 differences of 214 signal pins and 212 supply pin shapes), and
``signoff run signoff/tmu_fast.toml --record`` on it:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmu_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================  ===========================
figure                                 grade's own pins            base's pins (released)
=====================================  ==========================  ===========================
setup, ss (func)                       +0.460 ns                   +0.428 ns
hold, ff (func) / ss (func)            +0.087 / +0.322 ns          +0.092 / +0.322 ns
setup, ss (shift, 40 ns)               +15.69 ns                   +15.69 ns
pix_clk mean arrival, ss / ff          3.040 / 1.178 ns            3.043 / 1.179 ns
skew, port registers from the mean     0.409, 0.113 ns             0.439, 0.110 ns
clock-pin slew at tt                   132.1 ps                    132.1 ps
static IR drop (6 mW macros)           0.31% (5.64 mV)             0.31% (5.64 mV)
power on the workload                  195.9 mW                    195.9 mW (macros 110.1 mW,
                                                                   clock 32.1 mW)
placed cells                           76,885                      77,038
mutants (all / control)                93.3% / 75%                 93.3% / 75%
DRC, router violations                 0, 0                        0, 0
=====================================  ==========================  ===========================

The own clock report on the released layout: insertion 3.388 ns at ss, skew 0.454 ns, port registers
within 0.121 ns of the mean. The grade's hand-off views were written and checked (``make
handoff_revision HANDOFF_REVISION=fast``), and its abstract equals the base's.

``signoff run signoff/tmu_fast.toml --release`` then gave SIGNOFF PASS (30 passed, record 18 of 18
figures within their bars), and ``make handoff`` built and checked the views of all four levels. A
second clone at commit 99ee619 rebuilt the base, ECO and metal layouts with final DEFs byte-identical
to release 1.2's.

Clean checkout
--------------

``make signoff`` then ran in a fresh clone of commit 74011e7 with an empty build folder, in 189
minutes on the machine's 15 cores, with a second build of release 1.2 (commit 98d3bba) beside it for
the first 70 minutes. No own check failed, and the four sign-off runs passed::

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEFs of the base, ECO and metal revisions are byte-identical to those of the release 1.2
build beside it. The grade's sign-off gave the figures of its ``--record`` run above: setup
+0.428 ns, hold +0.092 ns, 195.93 mW, 51,051 synthesized cells.
