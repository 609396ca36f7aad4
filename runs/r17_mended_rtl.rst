r17: the levels laid out again on the mended RTL
================================================

Five functional faults were mended in the RTL after release 1.3 (the specification and interface
give the behaviour that now holds): each window keeps its own frame's overlap, a bank's lane clock
gate opens in the clock of every hand-off into the bank, a flush or idle taken next to an SOF ends
in one order in every unit, a learn-arm take captures only from the first frame that begins after
it, and the fabric side sends the whole set again after both resets. Every level carries the
modules concerned, so every level is laid out once more. This run lays out the base (level
``tmu``) from scratch with the release flow, finds what the new netlist needs, and signs it off,
makes the ECO revision on it, and lays out the 90 MHz grade.
Figures are at ss, 1.60 V, 100 C unless named otherwise, eight threads for the flow.

Base
----

Attempts
~~~~~~~~

The mended RTL synthesizes to about 48,100 cells, against 48,102 in release 1.3; the outline, macro
positions and pins are those of the release. Each row below is one attempt, judged at global route
(the gate allows 10 gcell edges over and -0.10 ns of setup), and the last two were routed and signed
off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - change over the row before
     - global route
     - what the reports showed
   * - release settings
     - 73 tracks on 62 edges; -1.64 ns
     - over the south-east bank and in the gap beside it. The normalizer's first-stage registers
       had drifted up to the middle channel, and the serializer's scale select crossed the bank row
       beside the east edge on one 0.85 pF net (3.14 ns) into ``correlation_sum1_q``.
   * - the grade's fence for the normalizer's input registers, here the first-stage registers
       (``*1_q*``) with their correlation tree, 40 um high against bank 2's port-1 strip
     - 424 tracks on 262 edges; +0.01 ns
     - the repairs filled the lower west channel's mouth (170 tracks in the channel, 36 in the gap
       between the west columns)
   * - density held to 50% at the mouth, as on the grade
     - 22 tracks on 12 edges; -0.87 ns
     - routes between the west channels along the die's west edge, and the binning select 400 um
       longer round it
   * - 65% at the mouth
     - 1 track; +0.53 ns
     - passed the gate; routed. The timing rounds then found 69, 121, 126 and 131 slew misses on
       the reporter's FIFO words, 500 um west of the defect pins, and setup fell from +0.77 to
       -0.90 ns: stopped.
   * - a fence for the reporter and its fan-in along the east edge of the south region
     - 1 track; -0.31 ns
     - two stage-1 hold registers outside the normalizer's fence, 1.2 and 1.4 ns of wire into the
       correlation tree
   * - ``s1_hold_q`` in the fence
     - 0; -0.18 ns
     - bank 2's port-1 word into ``u_lanes2.word_a_operand`` on a 0.69 pF net: the fence against
       the strip sent the words round the macro
   * - the fence 100 um high and 20 um below the strip
     - 0; +0.96 ns
     - routed, timing rounds converged (21 changes, then none; +1.26 ns), spare rounds 205 and 101
       changes, the third left setup at -1.39 ns in the pixel input, so the first stands. Every own
       check passed. Sign-off: electrical failed (13 pins over 0.5 ns at ss, worst 0.98 ns, left by
       the spare rounds) and clocks failed (11 of 11,504 clock pins over 150 ps at tt, 184.5 ps at
       worst). The rest passed.
   * - without the normalizer's fence (the reporter's alone)
     - 19 tracks on 13 edges
     - not routed
   * - leaves without clkbuf_2, taps of at most 300 um
     - 0; -0.37 ns
     - the binning select from ``settings_valid_q``, which the resend's mend had given a reader in
       the pixel-side access: the flop had moved from beside the pixel input (254, 492 um) to the
       south-east (1,483, 272 um), a path across the die that held only while the binning leaf
       was late. Not routed.
   * - the pixel-side access reads a copy of that flop (``access_valid_q``); leaves sized for the
       slew limit as well as the delay target; spare flops on no clkbuf_2 leaf
     - 0; +0.69 ns
     - routed; timing rounds: no change (+0.95 ns); spare rounds 123, 12, 13, 4, 0 changes. Every own
       check passed. Sign-off: clocks failed with 2 pins at 152.9 ps, a spare flop 166 um from a
       sdlclkp_2 gate copy of one register, and that register.
   * - spare flops on no sdlclkp_2 copy either
     - (unchanged up to the spares)
     - 8 pins at 175.5 ps: the spare flop of an island with no register within 150 um took a
       sdlclkp_4 copy of seven registers about 160 um away
   * - a spare flop joins a leaf only within its size's load at the slew limit, the least loaded
       within 25% otherwise, and beyond that a clkbuf_4 leaf of its own on the nearest tap (first
       on the input of the least loaded leaf, a balancing buffer's net, which read 3.689 ns of
       insertion and 0.865 ns of skew at ss and was taken back)
     - (unchanged up to the spares)
     - own clock report: insertion 3.206 ns, skew 0.380 ns. Sign-off: electrical failed on five
       scan-enable pins by the islands at 0.52 to 0.53 ns, left when the spare rounds' second
       round found nothing to change without margin, and routing on one mcon spacing at a spare
       tie cell's net.
   * - the spare rounds keep the 5% margin from their first round; the release's signal pins
       kept (``flow/base_pins.txt``), since the pins stage alone had moved 188 of the 214 pins by
       up to 377 um
     - 0; +0.25 ns
     - routed, spare rounds 111, 15, 0 changes, +0.31 ns. Sign-off: one pin over the slew limit at
       ss, LBF0's port-1 address bit 1 at 0.576 ns, a net that also runs 1.8 mm to the next scan
       flop beside LBF1, which the repair left at 0.59 ns on the flow's extraction
   * - a repeater, detour or not, on a net into macro pins that still breaks the limit
     - (unchanged up to the rounds)
     - the repeater at 585, 1,448 um; spare rounds 111, 15, 8, 0 changes. SIGNOFF PASS.

Result
~~~~~~

The base's layout of commit b9de17d (the flow of every row above, the last pins and rounds
included). Every own check passed: timing in both modes (+0.31 ns and hold +0.09 ns in the
functional mode, +15.82 ns in shift, on the flow's extraction), the clock report, the islands
(93 islands, 987 spares, 0 errors), floorplan and scan, SRAM pins, feed points, scan shift and
reset simulations of the final netlist, equivalence of the final netlist with the RTL, and the
pins against release 1.3's (214 of 214 equal).

::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=165.32 period_ns=13.333 setup_slack_ns=0.55837 hold_slack_ns=0.095708 ...
    SIGNOFF PASS tmu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===========================  ===========================
figure                                 release 1.3 (run r14)        this run
=====================================  ===========================  ===========================
setup, ss (func)                       +0.276 ns                    +0.558 ns
hold, ff (func)                        +0.087 ns                    +0.096 ns
pix_clk insertion and skew, ss         3.236 and 0.390 ns           3.194 and 0.423 ns
clock-pin slew at tt                   142.9 ps                     120.1 ps
static IR drop                         0.27% (4.79 mV)              0.31% (5.49 mV)
power on the workload                  161.7 mW                     165.3 mW
cells synthesized / placed             48,092 / 73,536              48,092 / 73,385
mutants (all / control)                30 of 30 / 18 of 20          30 of 30 / 17 of 20
coverage (lines / branches)            98.8% / 97.9%                99.2% / 98.5%
=====================================  ===========================  ===========================

The two control mutants that survive are those of release 1.3's list: the learn unit's port-free
term with ``~frame_start`` stuck at 1, and the window streams' ``in_flight`` left without reset.

ECO revision
------------

The ECO revision's script ran on the base of commit b9de17d. On the first base of this RTL that
reached routing, eight of the grant terms that its column logic takes (the functions of
``flow/eco_functions.tcl``) no longer matched any net: the fetch targets now take each window's own
overlap tag (``bank_overlap``, ``pending_overlap``) in place of the frame overlap. Their
descriptions were written again with the tag of each bank, and every other function still matched.
On the next base the ECO's final netlist was not equivalent to the patched RTL: synthesis had
folded the last gate of row 6 into a gate of queue 3's bypass that reads the same two inputs, and
the mapping muxed only row 6's root, so ``full_pixel[30]`` kept the unreplicated byte (and a second
such read fed ``head[55]``). The script now finds every gate that reads the inputs of a row root's
last gate, moves those pins onto the row's mux where the base's compare points allow it, and
compares the change with the ECO netlist at every compare point, at random and with the column
held at each band edge, before routing; on the unmended mapping that comparison stopped the
script on three differences.

The 24 new column flops join seven of the base's reserved leaves (``pix_clk_leaf_457`` to
``pix_clk_leaf_467``, 0.040 to 0.071 pF of 0.080 pF by the tree's estimate), and no clock cell is
added. The sign-off configuration's frozen exception names those 24 flops alone.

::

    eco_direct: 187 cells added, 0 removed, 0 moved, 4 spares used, 316 nets routed again
    eco_revision rounds: 104, 20, 8, 0 changes
    lec_eco_place: EQUIVALENT
    frozen clock_tree pass 0 changes; placement pass 0 changes
    figures: ... setup_slack_ns=0.55837 hold_slack_ns=0.093413 ... eco_cells_changed=217
    SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Clock-pin slew 120.1 ps at tt, IR drop 0.31% (5.50 mV), 165.5 mW, 73,602 placed cells, mutants 30 of
30 and 17 of 20 in control logic.

Metal revision
--------------

The metal script now rewires only the learn command's pins on the abort path and keeps the
command's loads for the new take flops. On the ECO revision above it first rewired one such pin and
17 nets on one island, and the equivalence of the metal netlist with the metal RTL was not proved:
133 compare points of the learn unit (``u_learn.acc_mask`` and others) differed, as synthesis had
merged the command into the abort logic beyond that pin. With the script of commit db93138, which
finds the command where it is merged into the abort logic, the equivalence is proved, and the
sign-off's whole run with ``--record`` failed on electrical alone::

    slew/func/ss_100C_1v60 7 pins over; worst spare_island_36_328/A 0.5769 ns (at most 0.5),
    remap31074/B_N 0.5759 ns (at most 0.5)

The early mapping had loaded ``u_learn.phase_q[1]`` with a 90 um branch. Commit 605976a adds a
mapping on the base's own copy of the post-processing phase and judges each mapping's slew beside
its slack; it took that mapping on island 36 (a spare flop, two NOR2 and a mux, three base pins
rewired, 11 nets changed, none added, moved or resized, met4 and above unchanged). Equivalence
proved, scan shift through 16 chains and the reset simulation passed, and::

    SIGNOFF PASS tmu_metal: 30 passed

Setup +0.558 ns, hold +0.093 ns, clock-pin slew 120.1 ps, IR drop 0.31% (5.50 mV), 165.5 mW. The
slews of the change's own nets read 0.46 ns on the flow's extraction, 92% of the limit.

90 MHz grade
------------

The grade (level ``tmu_fast``, 11.111 ns) was laid out again from the mended RTL with the flow as it
stood before the base's placement and clock-tree changes of this run, which it does not take (they
are settings that the grade leaves at its own values).

Synthesis gives 51,039 cells with 11,939 registers (run r16: 51,061), and all 130 control copies
stand in the synthesized and the final netlists. None of the grade's timing structures was lost to
the mends, so no module of the grade's RTL was changed.

Cause
~~~~~

The flow as it stood missed the global-route gate by 1.77 ns. Every failing endpoint was a binning
buffer, behind one net that a repair round had made: a buffer at the west end of the lower west
channel driving the binning logic beside the pixel pins, 480 um higher.

::

    load_slew38646/X (buf_12)   0.92 pF  slew 1.03   11.98
    load_slew38542/X (buf_6)             delay 2.81  14.79
    net36748 global route wire length: 3951.54um (met2 2392, met3 1497, met4 48)
    u_front.u_binning.buffer1[3]$_DFFE_PP_/D   slack -2.07 (VIOLATED)

The two west channels meet only through the 21 um gap between the west columns and the 5.5 um strip
between the die edge and LBF2, since the SRAMs close met1 to met4. Both carry their macros' side pins
and stand at capacity in every run of the grade: 90 to 93 nets cross at the first route against 78
for run r16, the strip holds 22 nets for 22 tracks. A new net of a repair round is routed into what
is left, with a slack that is still an estimate, so the router sent this late net round the east end
of the west columns. Run r16's layout had fitted by a small margin, and the new RTL and the new tree
each move it.

Built again from commit 74011e7, the grade's layout of run r16 gives +0.139 ns at global route, as
recorded. With only the new clock-tree script it gives -1.20 ns (binning -2.00 ns, line buffer
-1.02 ns), with no overflow: the room on the leaves regroups the west leaves and shifts the cells
that the tree's legalization moves. The grade takes no functional ECO, so its leaves keep no room
(setting ``eco_leaf_reserve`` at 0; the base keeps 0.025 pF, and its tree is unchanged byte for byte).

Without the room the first route overflowed by 34 tracks on 24 gcell edges in the strip beside LBF2
(24 nets for 22 tracks, five of them LBF2's own address pins). Among the nets that went round were
six of the scan-enable tree that the repairs had built in placement (about 1,500 buffers), and 3,263
scan-enable pins read over the 0.5 ns slew limit. The first repair round then added 2,427 buffers on
640 slew violations, and the setup repair ended at -9.47 ns and was taken back. The scan enable is now
built like the pixel reset, as a tree by region (611 buffers, leaves of 32 pins on ``buf_12``,
repeaters every 200 um on the trunk), left open to the repairs.

With the tree the rounds no longer ran away, but each round's estimate and its routes still
disagreed by 2 to 2.5 ns: the repairs reached +0.42 and +0.75 ns on their estimates, and the routes
that followed read -2.05 and -2.54 ns. Routing all nets once more with the slacks of their routes
took one such state from -2.11 to -0.44 ns, and further passes swung (-0.93, -1.38 ns). The global
route now tries one such route after every route and keeps it only where setup gains and no more
gcell edges overflow (``global_route_with_slacks``). A round that leaves setup or overflow worse is
taken back, and the rounds end there (``global_route_undo_worse_rounds``), as the timing rounds after
detailed routing do. Both are off in the base, whose global route is unchanged byte for byte.

::

    route: the route with the slacks of the routes, setup -2.371 ns, is taken back (-2.181 ns)
    route: routed again with the slacks of the routes, setup -0.430 ns for -0.813 ns
    route: routed again with the slacks of the routes, setup -0.098 ns for -0.633 ns
    route: antenna and repair round 2 taken back: setup -9.316 ns for -0.098 ns, 20000 gcell edges over capacity for 2
    global route: overflow 2 tracks on 2 gcell edges (limit 10 edges), setup -0.098 ns, hold 0.100 ns

Attempts
~~~~~~~~

Each attempt ran synthesis, placement, the clock tree and the global-route stage. Overflow is tracks
over capacity and gcell edges, setup and hold are the stage's figures on the global routes.

=======  ==============================================  ===============  =====================  ===================
attempt  change                                          first route      after repair           setup / hold (ns)
=======  ==============================================  ===============  =====================  ===================
r16      commit 74011e7 built again                      -1.14, 0         0                      +0.139 / +0.100
r16+     commit 74011e7 with the new clock-tree script   -1.94, 0         0                      -1.20 / +0.11
1        mended RTL, flow as it stood                    -2.00, 0         0                      -1.77 / +0.10
2        1 without the leaf room                         -0.99, 34 / 24   run-away, stopped      -9.47 in round 1
3        2 with the scan enable as a fixed tree          -2.09, 0         3 / 2                  -1.87 / +0.10
4        3 with smaller tree groups                      -2.67, 34 / 23   42 / 30, stopped       hold -1.0 in round 3
5        2 with the open tree (611 buffers), routes      -2.18, 0         171,309 / 20,000       -9.32, hold not read
         tried again with their slacks
6        5 with worse rounds taken back                  -2.18, 0         2 / 2                  -0.098 / +0.100
=======  ==============================================  ===============  =====================  ===================

* Attempt 2 also ran with the front's overlap mend taken out (its four front modules as in commit
  74011e7), to see whether that mend alone moved the west: 0 overflow at the first route and -0.81 ns,
  then 50,981 tracks in the third round. The mends as a whole move the layout, none of them alone.
* Attempt 3's tree kept the reset tree's sizes and was fixed against the repairs. Its trunk nets read
  up to 0.98 ns of slew at the first route, and the round ended on two late nets sent round (a binning
  net of 4.07 mm, and a 0.75 pF net from the energy loader to TB0's address).
* Attempt 4 cut the tree's groups to 24 pins and its trunk steps to 200 um. Its 809 buffers filled the
  strip and the upper west channel, and the third round started at hold -1.0 ns.
* Attempt 5's third round, after the antenna repair, added 22,375 buffers in 19,952 nets (the repair
  took 23,350 nets as too near their limits), which no earlier round had done. The cause was not found.
  Attempt 6 takes such a round back.

Layout
~~~~~~

==================================  ============================================
stage                               figure
==================================  ============================================
synthesis                           51,039 cells, 11,939 registers
global route, first routes          -2.18 ns, no overflow
global route, after repair          -0.098 ns, hold +0.100 ns, 2 tracks on 2 edges
detailed routing                    0 violations, 0 nets with antenna violations
timing rounds                       243, 416, 86, 23 and 0 changes, +0.79 ns
south bank row cut                  472 nets at global route, 451 at the end
clocks (slow / typical / fast)      insertion 3.226 / 1.912 / 1.371 ns,
                                    skew 0.402 / 0.268 / 0.219 ns,
                                    port registers within 0.172 ns of the mean
==================================  ============================================

Every own check passed on it (``make fast_checks``): timing in both modes (+0.79 ns and hold +0.08 ns
in the functional mode, +16.05 ns in shift), the clock report, the islands (1,106 spares, 0 errors),
floorplan and scan (16 chains of 752 to 753 flops), SRAM pins, feed points, the scan shift and reset
simulations of the final netlist, equivalence of the final netlist with the grade's RTL, the reset
tree's recovery and removal (+5.02 and +1.29 ns at the worst corners), the alternating tready bench
(backpressure and workload), the copy check, the pin positions against the base's and the south row's
cut.

Sign-off
~~~~~~~~

``signoff run signoff/tmu_fast.toml --record`` on the layout of commit 763abae (built again from the
commit, with the same final DEF byte for byte):

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 68 pins over; worst pix_reset_repeater_9/A 0.6117 ns (at most 0.5),
            u_front.u_line_buffer.u_lbf0.u_macro/addr1[1] 0.5608 ns (at most 0.5)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 194.8 ps (at most 150), u_front.u_line_buffer.read_data[30]$_DFF_P_/CLK;
            95 of 12045 pins over
    SIGNOFF FAIL tmu_fast (not signed off): 27 passed; failed: clocks, electrical

Every other group passed, DRC and LVS included. The figures went to the table of sign-off figures
with ``--record`` over the grade's released ones; that change is not committed, since the run did
not pass.

=====================================  ===========================  ===========================
figure                                 run r16 (released)           this run
=====================================  ===========================  ===========================
setup, ss (func)                       +0.428 ns                    +0.892 ns
hold, ff (func) / ss (func)            +0.092 / +0.322 ns           +0.081 / +0.404 ns
setup, ss (shift, 40 ns)               +15.69 ns                    +16.04 ns
pix_clk mean arrival, ss / ff          3.043 / 1.179 ns             2.977 / 1.152 ns
skew, port registers from the mean     0.439, 0.110 ns              0.390, 0.165 ns
clock-pin slew at tt                   132.1 ps                     194.8 ps (limit 150)
static IR drop (6 mW macros)           0.31% (5.64 mV)              0.32% (5.80 mV)
power on the workload                  195.9 mW                     197.6 mW (macros 110.1 mW,
                                                                    clock 32.2 mW)
cells synthesized / placed             51,051 / 77,038              51,029 / 76,820
coverage (lines / branches)            98.8% / 98.0%                99.2% / 98.5%
mutants (all / control)                93.3% / 75%                  90% / 75%
=====================================  ===========================  ===========================

The 95 clock pins are those of five leaf drivers at the west ends of the two west channels
(``pix_clk_leaf_68``, ``_79``, ``_85``, ``_7`` on ``clkbuf_8``, ``_71`` on ``clkbuf_4``). The tree sized
them for the wire that their groups' spread gives, and the routes there went round: the worst,
``pix_clk_leaf_85``, drives 21 pins spread over 170 um with 0.07 pF of wire. Swapped for
``clkbuf_16`` on the same wires, their pins read 74 to 125 ps at tt.

The 68 pins at ss are on the pixel reset tree, which the repairs leave as built, and on one net of
constant address registers. ``pix_reset_repeater_8`` (``buf_12``) drives 1,183 um of wire round TB3 to
the next repeater 450 um above it, and the leaves ``pix_reset_leaf_76`` and ``_77`` (``buf_8``, 32
reset pins each) read 0.51 ns at the defect registers. The flow's own extraction reads the same
(0.59, 0.54 and 0.535 ns). The last is a constant address bit shared by LBF0 and LBF1, whose
``clkbuf_16`` drives 1,914 um of wire to the two macros' port-1 pins (0.56 ns); the repairs did not
mend it in any round, and the detour rule of the timing rounds leaves nets into macros alone.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

* The grade is not signed off. The fixes that the sign-off points to were not run: a larger leaf
  driver where the routed clock pins read over the limit, slew repair on the reset tree's nets that
  read over it (the tree is otherwise held), and a repeater on the shared constant net into LBF0 and
  LBF1.
* The first route of every attempt missed by 2 ns or more. The gate is met by the rounds after it,
  by 2 ps, with a round taken back, so the grade keeps little margin in its west channels. A further
  RTL change in the front or the tree is likely to need the floorplan's west passages reviewed.
* Why attempt 5's third round took 23,350 nets as too near their limits was not found.
* The base was built to its clock tree and its global route to show that its results are unchanged
  by these settings, with the base's placement settings of that time. The base's own closure is in
  the section above.
* With the base's later changes that the grade also takes (leaves sized for the slew limit, the
  access copy of the set-taken flop), the grade's global route missed the gate by 1.98 ns; the
  section below takes it from there.

The grade on this run's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 90 MHz grade was laid out again on the RTL with the pixel-side copy of the set-taken flop, the
clock leaves sized for the clock-pin slew limit and the base-only placement settings. Figures are at
ss, 1.60 V, 100 C unless named otherwise, eight threads for the flow.

Cause
^^^^^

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
^^^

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
^^^^^^^^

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
^^^^^^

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
^^^^^^^^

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

Not done or not checked after attempt 6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The 24 slew pins are on one repair chain of the second timing round in the lower west channel:
  a net of 508 um span routed 1,928 um, with ``load_slew47138`` set 480 um east of both its
  neighbours. The third round's detour repeaters mended it, but that round read -0.80 ns on
  ``u_front.u_window_streams.issue_row[2]`` and the second round stood.
* The mcon spacing error stands on ``spare_tie_low_0``, the tie net of the spare group in the upper
  west channel.
* The base was not built: its settings leave every new code path off, and the timing rounds'
  held-net repeater runs only where the base's rounds would have stopped with ODB-0370.

The first two are taken up below.

Attempt 7: the tree of commit 0c1abbd
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the base's later changes to the pins stage and the timing rounds, whose new paths the grade
leaves off, ``make fast_layout`` at commit 0c1abbd gave a final DEF byte-identical to attempt 6's
(md5 0647f5ec), with the same rounds (253, 538, 320 changes; round 3 read -0.80 ns). Its sign-off
would fail as attempt 6's did, and was not run again.

Cause of the slew chain
^^^^^^^^^^^^^^^^^^^^^^^

The chain is made in the second timing round, the first that repairs (the first moves the pins).
Before it, that round sizes five held pixel reset leaves (``buf_8`` to ``buf_12``), 29 held port
buffers and two clock leaves up, in place. The rows of the lower west channel between x 870 and
1,350 um (y 460 to 517 um) held 99 to 101% of their sites in cells after the repairs on the global
routes, against 89% in the base; the global placement had left them at 80%. The repair's legalizer
therefore put ``pix_reset_leaf_20`` 178 um east, and the gates in its way went to the channel's
ends: ``_041650_`` 213 um and ``remap45158`` 210 um west, 20 um from each other and about 190 um
from the two other loads of ``_041650_``. The repair then buffered that net along its route, which
went round LBH1 through the rows below it (1,928 um of wire for a 508 um span). In the third round
the repair sized ``issue_row[2]`` up and its legalizer moved it 221 um, which gave the -0.80 ns. In
a probe of the second round with the held sizing switched off, none of these cells moved.

Attempts 8 and 9
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - result
   * - density held to 70% in global placement over the rest of the lower west channel (both sides
       of the mouth)
     - the channel's rows at 60% after global placement and 66% after the tree, but 99% after the
       repairs on the global routes; setup -3.13 ns and 556 tracks of overflow on 456 gcell edges
       (389 in the gap between TB3 and TB2). Not routed; dropped.
   * - cells beside a sized cell in its row take a smaller size where their slack allows (probe of
       the second round only)
     - 0 to 1.38 um found of the 1.38 to 4.14 um needed beside most cells; ``pix_reset_leaf_20``
       still went 178 um. Dropped.
   * - attempt 8: the sized cell keeps its place and only the cells within 40 um of it may give way
       (``sizing_room``)
     - rounds 253, 1,463, 177, 44, 0 changes, +0.79 ns before each; every own check passed. Sign-off
       failed on routing and DRC alone: the same mcon spacing on ``spare_tie_low_0`` at (735.31,
       983.28) um.
   * - attempt 9: 8, with touching tied spare pins parted (``spare_pin_split``)
     - SIGNOFF PASS with ``--record``.

The mcon of attempts 6 and 8 stands on the B pin of ``spare_22`` (``xor2_2``), a met1 shape that
lies over the cell's A pin on li1; both pins are on the spare group's tie net, and the router's own
check passed it. In the grade's first timing round, of two input pins of a spare on one tie net whose
shapes overlap or stand within 0.3 um, the second in pin order now goes to the tie cell's other
output (452 pins in attempt 9). Where three such pins stand together (a mux2's A0, A1 and S),
the last pair stays on one net.

In the second round of attempt 9, 38 cells grew in place (31 port buffers and five reset leaves,
all held, and two clock leaves). The
cells in their way went to the nearest free sites, in full rows still up to 144 um
(``rebuffer2560``), and the repair moved a full adder it sized up 167 um (``_052072_``). No pin of
their nets reads over the limit at sign-off, but the channel stays full.

Layout (attempt 9)
^^^^^^^^^^^^^^^^^^

==================================  ============================================
stage                               figure
==================================  ============================================
global route, after repair          +0.166 ns, hold +0.096 ns, no overflow
                                    (route.def identical to attempts 6 to 8)
detailed routing                    0 violations, 0 nets with antenna violations
timing rounds                       461, 1,459, 186, 12, 0 changes, +0.79 ns
                                    before each
south bank row cut                  476 nets at global route, 452 at the end
clocks (slow / typical / fast)      pix_clk insertion 3.275 / 1.946 / 1.386 ns,
                                    skew 0.400 / 0.269 / 0.209 ns,
                                    port registers within 0.188 ns of the mean
spares                              1,075 spares within 180 um of 74,554 cells,
                                    0 island errors
==================================  ============================================

Every own check passed on it (``make fast_checks``, exit 0): timing in both modes (+0.79 ns and
hold +0.09 ns in the functional mode, +16.28 ns in shift, on the flow's extraction), the clock
report, the islands, floorplan and scan, SRAM pins, feed points, the scan shift through 16 chains
and the reset simulation of the final netlist, equivalence of the final netlist, the reset tree,
the alternating tready bench, the copy check (22 of 22 kinds, 130 copies), the pin positions (214
of 214 equal to the base's) and the south row's cut.

Sign-off (attempt 9)
^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/tmu_fast.toml --record --out build/signoff/fast_record``::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=202.22 period_ns=11.111 setup_slack_ns=0.8982 hold_slack_ns=0.093342 ...
    SIGNOFF PASS tmu_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv`` as the sign-off wrote them. Clock-pin slew 134.3 ps at tt;
port registers within 0.178 ns of the mean at ss; IR drop 0.34% (6.05 mV on VPWR); scan shift +16.25 ns at ss.
Mutants: 27 of 30 caught (one equivalent) and 15 of 20 in control logic (one equivalent, one set
aside). Survivors:

=====  =========  ===================================================================================
id     group      mutant (grade RTL)
=====  =========  ===================================================================================
23     all        ``tmu_reporter.v``: ``frame_dropped_q`` never reset
24     all        ``tmu_pixel_control.v``: ``~sof`` stuck at 0 in the logic of ``close_first_q``
25     all        ``tmu_pixel_counters.v``: counter 2's ``low_q[9]`` stuck at 1 in ``low_q == 16'hFFFE``
93     control    ``tmu_window_streams.v``: ``half_enter`` inverted in the logic of ``learn_half_parity``
98     control    ``tmu_learn.v``: ``~frame_start`` stuck at 1 in the logic of ``port_free``
100    control    ``tmu_array_control.v``: gate 3's ``half_end_pipe[3]`` inverted in ``handoff_next``
106    control    ``tmu_window_streams.v``: ``in_flight`` never reset
109    control    ``tmu_reporter.v``: ``take`` stuck at 1 in ``skid_valid_q | take``
=====  =========  ===================================================================================

Not done or not checked
^^^^^^^^^^^^^^^^^^^^^^^

* Eight mutants survive the grade's bench (above), against seven in run r16. Each was made by hand
  in a copy of the grade's RTL and run through the mends' four extra cases and the close-order
  bench at 11.111 ns; all passed, so none is caught by the project's own benches either (a copy with
  the reporter's load term broken outright failed three extra cases and the close-order bench, so
  the copies were simulated). Read from the RTL, not shown by a run: mutant 24 puts a close next to
  an SOF always after it, one of the two orders that the interface allows; mutants 23 and 106 drop a
  reset, which a simulation that starts at zero shows only through a reset in traffic; mutant 25
  needs about 65,000 counts on one counter; mutant 109 changes the output word only while ``tvalid``
  is low. Mutant 100 drops bank 3's gate opening for the half-scale hand-off. A simulation monitor
  in a scratch copy of the grade's RTL counted 839 hand-offs over the 15 cases of the metal
  revision that the mutant would have lost, every one of a window that was no longer live, and a
  trial case with pauses in rows 14 to 16 of two 17-row frames also passed on the mutant (on the base
  with the same mutation too). By the RTL, a live half-scale window keeps every bank's gate open for
  the 12 clocks after its last step, since ``half_live`` is shared by the banks, so the half-scale
  terms of the gate add nothing; this is an argument from the RTL and those runs, not a proof, and
  the mutant stays listed.
* The lower west channel stays full after the repairs on the global routes; only the grade's
  timing rounds were changed, so a further RTL or tree change there is likely to need room made in
  placement, which the density cap above did not give.
* The attempts of the slew chain were judged on the second round and the rounds alone; the base was
  not rebuilt in this run with these settings (they are off there). The clean-checkout run below
  builds all four levels.

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit 7c84317 with an empty build folder, eight threads
for the flow, in 114 minutes, with no own check failing::

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEFs of the base (md5 92f16ebe) and the ECO revision (7c580fa5) are byte-identical to the
layouts signed off with ``--record`` above, and the grade's (69d98d39) to attempt 9's. The metal
revision's layout of the ``--record`` run was not kept, so its DEF was not compared; its sign-off
figures equal the recorded ones to the digits printed. A clean clone of commit 0c1abbd had passed the base, ECO and metal
revisions the same way before the grade's last changes, and was stopped at the grade.
