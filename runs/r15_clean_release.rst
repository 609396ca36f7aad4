r15: release 1.2 from a clean checkout, and the ECO revision's clock-pin slew
=============================================================================

Run r14 built release 1.2 stage by stage in one build folder. This run builds it again with
``make signoff`` from a fresh clone of commit ad8f505 into an empty build folder, and makes three more
attempts at room under the 150 ps clock-pin slew limit at tt on the ECO revision. Figures are at ss,
1.60 V, 100 C unless named otherwise, eight threads for the flow.

Clean checkout
--------------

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

==============================  ================  =================  ================
net (flow's extraction)         base              ECO revision, r14  attempt 2
==============================  ================  =================  ================
node net ``node_1_net_5``       0.187 pF          0.215 pF           0.200 pF
leaf net ``leaf_net_53``        0.079 pF          0.084 pF           0.084 pF
leaf input slew                 131 ps            149 ps             139 ps
the pin                         145.3 ps          153.5 ps           153.6 ps
==============================  ================  =================  ================

Two causes add up. Two of the six new leaves hang on ``node_1_net_5``, which already drove 15 leaves,
and the ECO's routing adds wire capacitance to both nets, although their pins do not change. In
attempt 2 the router had rerouted 15 base clock nets, ``node_1_net_5`` and ``leaf_net_53`` among
them. In attempt 4 their wires stayed shape for shape as on the base, and the leaf net still read
0.0748 pF against 0.0702 pF. Its coupling to other nets was 0.040 pF in both, and its capacitance to
ground rose from 0.031 to 0.035 pF, from the new wires that cross it on the layers above and below.

The attempts, each made from the base of run r14:

1. Run r14: at most one new leaf on a node net. The pin read 153.1 ps on the flow's extraction, against
   153.5 ps.
2. A branch of their own for the new leaves, beside the node nearest the new flops. A copy of the
   node's clkinv_16 on the node's own input net took that net from 0.036 to 0.105 pF, and the node's
   input slew from 83 to 204 ps. Sign-off read 148.5 ps at the pin (231 cells changed, setup
   +0.205 ns), and failed only its record check, whose cell count is run r14's. A copy of the feeding clkbuf_8 on its own input net and a clkinv_8 node copy, sized
   for 6 of 15 leaves, left every base node net at its load. The pin then read 153.6 ps on the
   flow's extraction, as the wires round it had grown.
3. The branch of attempt 2, with every base clock wire held through the ECO's detailed routing as
   special wires, and the clock nets' met1 kept free of new cells by placement blockages while these
   are legalized. A first try held the wires without the blockages, and the router found no access
   point for four new pins. With the blockages, 2 base clock nets changed, against 16, one of them
   the net that the branch joins. Sign-off read
   149.2 ps at the pin, and failed its slew limit at ss on one repair net (0.534 ns at
   ``load_slew40474``).
4. Attempt 3, with the free tracks beside the held clock wires within 100 um of the change also
   held (393 to 1,670 strips a round). Sign-off read 147.9 ps at the pin, setup +0.276 ns, and
   failed the slew limit at ss on the same repair net, at 0.501 ns. From the third timing round on,
   each round found one slew miss on a net behind that repair buffer and added one more buffer, to
   the rounds' limit of eight, as the routes round the held wires are long.

Attempts 2 to 4 are kept on the branch ``r15-clock-hold`` (commits 0c27d4b and fbc652b) and are not
in the release. The ECO revision of the release is that of run r14, signed off at 149.7 ps.

==============================  ==============  ===========  ============  ======================
ECO revision                    clock-pin slew  setup (ns)   changed       sign-off
==============================  ==============  ===========  ============  ======================
run r14, released               149.7 ps        +0.276       226           PASS
attempt 2, node copy            148.5 ps        +0.205       231           record only
attempt 3, wires held           149.2 ps        +0.276       230           slew 0.534 ns at ss
attempt 4, wires and strips     147.9 ps        +0.276       231           slew 0.501 ns at ss
==============================  ==============  ===========  ============  ======================

What was not checked
--------------------

- No attempt gave room under 150 ps with every other target met, so the ECO revision has none. The
  base leaves this pin 7 ps, and the ECO's wires and leaves took 5 to 7 ps of it in every attempt.
- Attempt 4's slew miss was not repaired. A repeater at the far point of a detoured route, which the
  rounds place only on nets over the 0.5 ns limit itself, would be the next fix.
- Attempts 2 to 4 were not taken through the metal revision, the hand-off or the own checks.
