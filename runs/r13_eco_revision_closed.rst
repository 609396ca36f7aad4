r13: the ECO revision closed on the unchanged base
===================================================

Run r12 signed the base revision off, and left the ECO revision failing on setup at ss (-0.681 ns
on 5 endpoints into its new flops) and on slew (16 pins over the design's 0.5 ns at ss). This run
changes only the ECO's script and the timing ECO rounds; the base revision's RTL, constraints,
floorplan and stages are those of run r12, and its final DEF, netlist and extraction, built again
by the changed rounds, are byte-identical to run r12's (same checksums). Figures are at ss, 1.60 V,
100 C unless named otherwise, eight threads.

Failing lines of run r12
------------------------

::

    FAIL  slack        setup/func/ss_100C_1v60: -0.681 ns, 5 endpoints,
                       u_front.u_window_streams.array_time[3] to u_front.u_line_buffer.column_stage1[10]
    FAIL  electrical   slew/func/ss_100C_1v60: 16 pins over, worst 0.646 ns at column_stage3[8]/D

Diagnosis
---------

The failing path (sign-off report of run r12) reached the ECO's first gate at 11.47 ns, through
the base's late grant term (an inverter with 13 loads). Behind it the column logic of bits 10..4
was a ripple carry, as the synthesized netlist of the patched RTL has it: nine gates, of which six
were spares up to 150 um away, and four repair buffers of 0.5 ns each on the wires between them.
From the grant term's net (11.47 ns) to the flop's D pin the ECO logic took 5.09 ns, where
4.41 ns were left.

The slew pins were on nets of the new cells that the detailed router took round the crowded lower
west channel, where the ECO's cells stand up to 166 um from their targets (the legalizer finds no
free site nearer). The base's timing ECO rounds, which mend such nets on their extraction, were not
run on the ECO revision.

Fixes, one at a time
--------------------

Each step was judged on the flow's own extraction of the finished ECO layout (``t`` below), and from
the fourth on by the sign-off's groups.

=====  ==========================================================  =============================================
step    change                                                      result
=====  ==========================================================  =============================================
1       bits 10..4 as sum without and with the carry of bit 3,      flow: -0.33 ns at column_stage1[9], through
        chosen by that carry as a mux select; propagate terms       three spares and three repair buffers
        from the bits' own terms (4 cells more)
2       the column gates take no spares                             flow: no setup miss; 7 slew pins, worst 0.67 ns
3       the timing ECO rounds on the patched layout, with the       stopped: the held list named fill cells, which
        base's unchanged cells and nets held                        each round takes out
4       fill left out of the held list                              flow: no miss. Sign-off: netlist reader
                                                                    stopped (a net and a cell both named
                                                                    ``eco_column_b10``), 14 nets without
                                                                    parasitics, clock-pin slew 154.47 ps at tt
                                                                    on 5 base flops
5       nets named apart from cells; at most two new leaves on a    own clock report: insertion 3.706 ns, skew
        node net                                                    0.848 ns at ss (two leaves on a delay chain's
                                                                    net to a single leaf)
6       only node nets that feed at least eight leaves              own clock report equal to the base's;
                                                                    sign-off: 2 slew pins (0.562 ns at
                                                                    eco_column_b7/X), 2 base cells moved
7       held cells locked through the rounds' repair; the rounds    sign-off: equiv, frozen, electrical,
        on the ECO revision keep a 20% slew and load margin         parasitics, slack and clocks pass
=====  ==========================================================  =============================================

In step 4 all six new clock leaves hung on the node net nearest the new flops, which rose from 0.18
to 0.24 pF and put the clock pin of ``u_front.u_line_buffer.u_lbf1.addr0_q[6]`` at 154.47 ps at tt.
In step 6 the sign-off's extraction read 0.0670 pF on the net ``eco_column_nb7`` where the flow's
read 0.0553 pF (0.562 ns against 0.474 ns of slew); both are extractions of the same routed net,
which detours round the crowded channel. The rounds' margin is set from that gap. The two base
cells of step 6 (a tie cell by one row, a gate by two sites) were moved by the repair's own
legalization, not by the detailed placement, which moved nothing.

The rounds on the final ECO revision changed 147 items (28 cells added, 30 resized, 89 nets routed
again), then 18, then none.

Before and after
----------------

===================================  =======================  ===========================
figure                                ECO revision, run r12     ECO revision, run r13
===================================  =======================  ===========================
setup at ss                           -0.681 ns (5 endpoints)   +0.251 ns (column_stage1[5])
hold                                  +0.087 ns                 +0.087 ns
slew over 0.5 ns at ss                16 pins, worst 0.646 ns   none
clock-pin slew at tt                  within 150 ps             within 150 ps
cells added + moved (at most 250)     176 + 0                   221 + 0
spares used                           18 of 56                  3 of 56
pix_clk insertion at ss, skew         3.232 ns, 0.374 ns        3.232 ns, 0.374 ns
===================================  =======================  ===========================

The base revision's worst setup path (+0.285 ns) is unchanged, and the ECO revision's worst is now
its own column flop at +0.251 ns.

Sign-off
--------

The sign-off command's whole run of the ECO revision with ``--record`` (commit c32d849) ended::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.250534 hold_slack_ns=0.087075 ... eco_cells_changed=221
    SIGNOFF PASS tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the ECO revision's rows of ``runs/signoff.csv`` (commit 3410744). At that commit the release
runs of both revisions passed::

    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults

In a fresh clone whose build folder started empty, ``make signoff`` at commit b227788 built the base
revision from synthesis to GDS with a final DEF byte-identical to run r12's and gave SIGNOFF PASS on
it; its ECO stages, made with the scripts of that commit, failed as described in step 4. After the
clone was brought to commit c32d849, ``make eco_layout`` made an ECO revision whose DEF is
byte-identical to the one signed off above. ``make signoff`` there then gave SIGNOFF PASS on the base
revision again, and on the ECO revision passed 30 groups and failed the record, whose file at that
commit still held run r12's figures (setup -0.681 ns, 176 cells changed). At commit e99953a, with
the renewed figures, ``make signoff`` in the same clone ended::

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults

What went unchecked
-------------------

- The ECO's new cells still stand up to 166 um from their targets; the room beside the window load
  select was not reserved, as the base would then have changed.
- The rounds' 20% margin comes from one net's two extractions; it is not derived for every net.
- The rounds lock only those held base cells that the base had not already marked to be left
  alone; the clock tree and the port buffers are not locked against the repair's legalization.
  The frozen check found no base cell moved.
