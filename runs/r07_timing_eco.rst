r07: clock tree on fitted wire values, timing ECO, second antenna repair
======================================================================

Changes against r06: the clock tree is built on wire values fitted to the extraction of r06
(``clock_wire_estimate fitted``), a second antenna repair follows the last timing repair at global
route, and a new ECO stage repairs setup and hold on the extracted wires of the routed layout.
``ahb_htrans[0]`` is listed as an unread input. Eight threads, ss 1.60 V 100 C with maximum RC
unless noted.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - global route overflow after the repairs
     - 2,290
     - 2,041
   * - detailed routing
     - clean, 560 s
     - clean, 541 s
   * - setup on the extracted wires before the ECO (own extraction)
     - -0.91 ns
     - -1.00 ns (TNS -18.25)
   * - ECO
     - none
     - 7 cells added, 58 resized, 64 nets routed again, clean
   * - setup after the ECO (own extraction)
     -
     - -0.06 ns
   * - sign-off setup at ss, func
     - -0.558 ns
     - met
   * - pixel clock at ss, routed (own clock report)
     - insertion 6.05 ns, skew 1.10 ns
     - insertion 7.25 ns, skew 0.599 ns
   * - pixel clock at ff, routed
     - 2.44 ns, 0.49 ns
     - 2.91 ns, 0.28 ns

Built on the fitted values, the tree's estimate now agrees with the routed tree (6.1 to 6.9 ns at
the tree step against 7.25 routed), its skew fell below the target, and its latency rose, because
the builder balances every branch to the deepest one. The insertion delay target of 3.5 ns is far
out of reach of this tree: from the branch point at the die centre it has eight to ten levels of
clkbuf_16 at 0.4 to 0.5 ns each at ss, where a clkbuf_16 drives like about 1 kohm. The next
step is a tree of our own from the branch point (few, long, wide spines), which the ECO of r06 had
no room to try.

A placement with the fitted clock values (the stages before the tree had read them too) gave a
different placement whose global route overflowed by 3,648, so those stages keep the LEF's values.
With that, a rebuild from the floorplan on, with the flow of cc78899 and the same netlist, gave the placement, the routed DEF and
the final DEF of r07 byte for byte (global route 2,041, ECO of 7 cells and 64 nets). A padding of one site beside every and2_0, against the
npc.2 markers of r06, changed the placement too: its ECO had 970 cells to add and 714 to resize, and
the router left between 68 and 659 violations after 20 minutes, so it was stopped and the padding
dropped. The npc.2 markers stay open.

The sign-off of r07 stands in the README and in ``signoff/pending``.

Sign-off of r07
---------------

The layout of commit 76a54d3's flow (the build whose placement cc78899 reproduces) was signed off
whole with ``--record`` (signoff 1.6d), which wrote ``runs/signoff.csv``::

    SIGNOFF FAIL tmu (not signed off): 25 passed; failed: antenna, drc, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

=====  ======================  ==========  ==========
mode   corner                  setup (ns)  hold (ns)
=====  ======================  ==========  ==========
func   ss, 1.60 V, 100 C       +0.086      +0.319
func   tt, 1.80 V, 25 C        +3.622      +0.146
func   ff, 1.95 V, -40 C       +4.855      +0.091
shift  ss, 1.60 V, 100 C       +16.940     +0.319
shift  tt, 1.80 V, 25 C        +17.996     +0.146
shift  ff, 1.95 V, -40 C       +18.395     +0.091
=====  ======================  ==========  ==========

The worst setup path at ss in functional mode runs from ``u_front.u_window_streams.array_time[1]`` to
``u_front.u_line_buffer.u_lbf0.addr0_q[0]`` (+0.086 ns). Static IR drop 4.06 mV (0.23%, limit 3%)
fed at the 212 met5 strap ends; power 149.4 mW on the workload run (SRAMs 91.9, clock 17.9). DRC:
13 npc.2 markers, nothing else; LVS passed 10 of 10 items, the SRAMs as the kit's black boxes.
Clock latency 6.80 ns, skew 0.557 ns, port skew 0.224 ns, clock-pin slew 278.8 ps at tt. Every
failed item has a row in ``signoff/pending``.

The project's own checks on the same layout: the clock report misses only the insertion delay
(7.25 ns at ss); the scan shift through all 16 chains and the four-state reset simulation of the
final netlist pass.

``make signoff`` from a clean checkout (commit 5425310 and the notes after it) rebuilt the same layout
from synthesis in 1,732 s with the sign-off run included; the sign-off's verdict, with the pending
list, was SIGNOFF OPEN (26 passed; open: antenna, drc, clocks, electrical). Of the project's own
checks the clock report failed on the insertion delay, as listed, and the equivalence proof of the
final netlist ended inconclusive under one-to-one register pairing, because the tree builder's
copies of clock gates have no partner in the synthesized netlist; run with copies allowed, it
passes.
