r15: release 1.2 from a clean checkout, and room for the ECO revision's clock pins
==================================================================================

Run r14 built release 1.2 stage by stage in one build folder, and left the ECO revision's worst
clock pin at 149.7 ps at tt, under the 150 ps limit but without room. This run builds run r14's
release again with ``make signoff`` from a fresh clone into an empty build folder, finds the cause of
that slew, makes the ECO revision and the metal revision again with room under the limit, and builds
the final release from a clean checkout once more. Figures are at ss, 1.60 V, 100 C unless named
otherwise, eight threads for the flow.

Clean checkout of run r14's release
-----------------------------------

``make signoff`` ran in 84 minutes on the machine's 15 cores, with a second job beside it for most of
that time. It ended with exit status 0: every own check passed (timing reports, clock report, the
spare-island check, floorplan, SRAM pins, feed points, scan shift through all 16 chains, reset
simulation and the equivalence proof on each revision) and the three sign-off runs passed.

::

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_metal: 31 passed; not applicable: rebuilt, levels, faults

The final DEFs of the three revisions are byte-identical to those of run r14, so the figures of
run r14's records stand for this build: setup +0.276 ns and hold +0.087 ns on the base (+0.086 ns on
the metal revision), clock-pin slew at tt 142.9 ps on the base and 149.7 ps on the ECO and metal
revisions, 161.7 and 162.0 mW on the workload, and 226 cells added on the ECO revision. The sign-off
runs of the ECO and metal revisions also passed their record check against ``runs/signoff.csv``.
``make handoff`` in the same clone then wrote the views of all three revisions, and each revision's
hand-off check passed.

ECO revision: clock-pin slew at tt
----------------------------------

The worst clock pin of the ECO revision is ``u_front.u_line_buffer.u_lbf1.addr0_q[6]``, on leaf
``pix_clk_leaf_53``. It reads 142.9 ps on the base and 149.7 ps on the ECO revision. The leaf net
carries 229 um of met3 through the middle of the ECO's new logic, to one far register at x = 862 um.
Read with the typical library on the flow's slow extraction, which reads 2 to 4 ps high, the ECO
changes it as follows:

==============================  ==========  =================  ==========  ==========
net (flow's extraction)         base        ECO revision, r14  attempt 2   attempt 5
==============================  ==========  =================  ==========  ==========
node net ``node_1_net_5``       0.187 pF    0.215 pF           0.200 pF    0.195 pF
leaf net ``leaf_net_53``        0.079 pF    0.084 pF           0.084 pF    0.084 pF
leaf input slew                 131 ps      149 ps             139 ps      135 ps
the pin                         145.3 ps    153.5 ps           153.6 ps    152.7 ps
the pin, sign-off               142.9 ps    149.7 ps                       147.5 ps
==============================  ==========  =================  ==========  ==========

Two causes add up. Two of the six new leaves hang on ``node_1_net_5``, which already drove 15 leaves,
and the ECO's routing adds wire capacitance to both nets, although their pins do not change. In
attempt 2 the router had rerouted 15 base clock nets, ``node_1_net_5`` and ``leaf_net_53`` among
them. In attempt 4 their wires stayed shape for shape as on the base, and the leaf net still read
0.0748 pF against 0.0702 pF. Its coupling to other nets was 0.040 pF in both, and its capacitance to
ground rose from 0.031 to 0.035 pF, from the new wires that cross it on the layers above and below.
No attempt kept those crossings off it, so the ECO revision still costs that pin about 5 ps.

The attempts, each made from the base of run r14:

1. Run r14: at most one new leaf on a node net. The pin read 153.1 ps on the flow's extraction, against
   153.5 ps.
2. A branch of their own for the new leaves, beside the node nearest the new flops. A copy of the
   node's clkinv_16 on the node's own input net took that net from 0.036 to 0.105 pF, and the node's
   input slew from 83 to 204 ps. Sign-off read 148.5 ps at the pin (231 cells changed, setup
   +0.205 ns), and failed only its record check, whose cell count is run r14's. A copy of the feeding
   clkbuf_8 on its own input net and a clkinv_8 node copy, sized for 6 of 15 leaves, left every base
   node net at its load. The pin then read 153.6 ps on the flow's extraction, as the wires round it
   had grown.
3. The branch of attempt 2, with every base clock wire held through the ECO's detailed routing as
   special wires, and the clock nets' met1 kept free of new cells by placement blockages while these
   are legalized. A first try held the wires without the blockages, and the router found no access
   point for four new pins. With the blockages, 2 base clock nets changed, against 16, one of them
   the net that the branch joins. Sign-off read 149.2 ps at the pin, and failed its slew limit at ss
   on one repair net (0.534 ns at ``load_slew40474``).
4. Attempt 3, with the free tracks beside the held clock wires within 100 um of the change also
   held (393 to 1,670 strips a round). Sign-off read 147.9 ps at the pin, setup +0.276 ns, and
   failed the slew limit at ss on the same repair net, at 0.501 ns. That net is the output of a held
   base o21ai_0 (``remap32369``), which fed a column gate about 600 um away. From the third timing
   round on, each round found one slew miss there and put one more buf_1 behind the o21ai_0, to the
   rounds' limit of eight, six in a row. Buffers cannot mend a drive-0 driver's own net.
5. Attempt 4, where a new input takes a copy of its function driven by a drive-0 cell only if every
   copy is. The timing rounds then settled in three (121, 11 and 0 changes), and sign-off passed
   every check but the record (below). This is the ECO revision of the release.

==============================  ==============  ===========  ============  ======================
ECO revision                    clock-pin slew  setup (ns)   changed       sign-off
==============================  ==============  ===========  ============  ======================
run r14                         149.7 ps        +0.276       226           PASS
attempt 2, node copy            148.5 ps        +0.205       231           record only
attempt 3, wires held           149.2 ps        +0.276       230           slew 0.534 ns at ss
attempt 4, wires and strips     147.9 ps        +0.276       231           slew 0.501 ns at ss
attempt 5, released             147.5 ps        +0.276       217           PASS (record renewed)
==============================  ==============  ===========  ============  ======================

Attempts 2 to 4 are on the branch ``r15-clock-hold``. The release takes attempt 5 (commits 08c42a2
and 4413dd9).

ECO and metal revisions again
-----------------------------

With attempt 5 committed (08c42a2 and 4413dd9), the ECO stage ran again in the release build
folder and gave attempt 5's DEF byte for byte. Its own checks passed: equivalence with the patched RTL,
scan shift through all 16 chains, the reset simulation and the clock report. The metal revision was
made again on it by the unchanged script: island 7 whole with the same mapping, 14 changed nets and 7
neighbours routed with every other net held, no violation, and met4, met5, via3 and via4 unchanged. Its
own checks passed too.

::

    SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record      (--record)
    figures: setup_slack_ns=0.27618 hold_slack_ns=0.086782 power_mw=162.01 eco_cells_changed=217
    SIGNOFF PASS tmu_metal: 30 passed; not applicable: rebuilt, levels, faults, record    (--record)
    figures: setup_slack_ns=0.27618 hold_slack_ns=0.086487 power_mw=162.02
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults              (--release, 98d3bba)
    SIGNOFF PASS tmu_metal: 31 passed; not applicable: rebuilt, levels, faults            (--release, 98d3bba)

``make handoff_revision`` wrote the views of both revisions again, and both hand-off checks passed.

======================================  ====================  ====================
ECO revision                            run r14               run r15
======================================  ====================  ====================
cells changed (sign-off)                226                   217
clock-pin slew at tt (sign-off)         149.7 ps              147.5 ps
pix_clk skew at ss (sign-off)           0.426 ns              0.385 ns
insertion and skew at ss (own report)   3.245 ns, 0.391 ns    3.236 ns, 0.387 ns
gates over 50 um from their targets     13 of 98, worst 213   7 of 92, worst 119
column flops, worst distance            87 um                 129 um
repair buffers, worst distance          434 um                523 um
setup and hold (sign-off)               +0.276, +0.087 ns     +0.276, +0.087 ns
======================================  ====================  ====================

The README's count of unused spares on the ECO revision, 86 of 92 flops and 822 of 828 gates since run
r14, was wrong. The ECO takes five island gates and no island flop, in run r14 as in this run, which
leaves all 92 flops and 823 gates. The metal revision then takes island 7 whole.

Clean checkout of the release
-----------------------------

A first fresh clone of 4413dd9 rebuilt the base and the ECO revision with DEFs byte-identical to run
r14's base and to this run's ECO revision, and the base passed. Its ECO sign-off failed only the
record check, as ``runs/signoff.csv`` at that commit still held run r14's 226 cells; that run was
stopped. A second fresh clone, of 98d3bba, which holds the renewed record, ran ``make signoff`` into
an empty build folder in 107 minutes, with the release's sign-off runs of all three revisions
beside it for part of that time. It ended with exit status 0, every own check passing:

::

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu_metal: 31 passed; not applicable: rebuilt, levels, faults

Its final DEFs of the three revisions are byte-identical to those signed off above.

What was not checked
--------------------

- The ECO revision still costs the worst base clock pin 4.6 ps (142.9 to 147.5 ps at tt), from the new
  wires that cross its leaf net. No attempt kept crossings off held clock wires.
- The held clock wires and their strips take tracks from the ECO's own nets: the column flops now
  stand up to 129 um from their targets (87 um in run r14) and a repair buffer up to 523 um (434 um).
  The effect of the strips on the ECO's routing was not measured apart from these distances.
- Attempts 2 to 4 were not taken through the metal revision, the hand-off or the own checks.
- The base revision's sign-off runs were not repeated in the release build folder: its layout is run
  r14's, byte for byte, and the clean checkout below rebuilds and signs it off.
