Integration notes
=================

Pilcomayo-TMU is delivered as one flat sky130hd block, ``tmu`` (top module ``pilcomayo_tmu``), with ten
SRAM macros inside. The processor carries four instances, one for each 1,024-pixel band of the camera.
This note states what the chip top receives, what it must provide and what it can rely on. Ports,
registers and record formats are in "Interface".

All three revisions are signed off. The sign-off's whole run with ``--record`` gave SIGNOFF PASS on the
base revision with its spare islands in run r14. In run r15 the ECO revision was made again on that
unchanged base and the metal revision again on the ECO revision, and the sign-off's whole run with
``--record`` gave SIGNOFF PASS on both. Every figure below that comes from a layout is read from the
final layouts by the sign-off, the project's clock report and the hand-off views of each revision. The
base revision's figures are from run r14 and those of the ECO and metal revisions from run r15, and all
will change with the next layout. The README's table gives the sign-off figures of each revision. The
three revisions have the same pins and outline. The ECO revision is a direct change on the base's final
database, which adds 217 cells, uses 6 spare cells and moves, resizes or removes none. The metal revision
adds, moves and resizes no cell. It rewires eight spare cells of one island and routes its 14 changed
nets and 7 neighbouring nets again on met1 to met3. Its clock cells and clock nets are those of the ECO
revision. Where the revisions differ, each figure is given, and where the metal revision's figure equals
the ECO revision's, the two share it.

Hand-off views
--------------

``make handoff`` writes the views of every revision, those of the base into ``build/handoff/base/``
and those of the ECO and metal revisions into ``build/handoff/eco/`` and ``build/handoff/metal/``. ``make handoff_revision
HANDOFF_REVISION=eco`` (or ``base`` or ``metal``) writes the views of one revision. The targets read a finished
layout (the final database, DEF, netlist and GDS, and the SPEF of the slow and fast corners) and never
start a layout run. With ``handoff_revision``, ``HANDOFF_LAYOUT`` and ``HANDOFF_PARASITICS`` name other
folders for these files. Each call writes every view of its revision again.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - file
     - view
     - how it is made
   * - ``tmu.gds``
     - layout
     - the GDS of the layout, with the cell and SRAM layouts merged and the pin shapes on the drawing
       datatype, copied
   * - ``tmu.v``
     - netlist
     - the final netlist of the ECO stage, the one that the equivalence check proves, copied
   * - ``tmu.lef``
     - LEF abstract
     - written from the final database. It has the die's outline and every pin, and obstructs every
       layer up to met5 over the whole die
   * - ``tmu_ss.lib``, ``tmu_tt.lib``, ``tmu_ff.lib``
     - Liberty timing model, one cell ``pilcomayo_tmu``
     - written from the final database, one corner in each session, in functional mode
   * - ``tmu_ss.spef``, ``tmu_tt.spef``, ``tmu_ff.spef``
     - parasitics
     - the slow and fast extractions of the layout, copied, and a typical extraction made by the
       hand-off
   * - ``tmu_func.sdc``, ``tmu_shift.sdc``
     - constraints of each mode
     - the committed constraints, evaluated on the extracted layout and written out

Each corner pairs a cell library with an extraction. The SRAM macros have a typical view only, which
every corner reads with the 10% delay derate of the constraints, so the SRAM delays in every view are
estimates.

======  ====================================  ========================  ========================
view    cell library                          parasitics                library name
======  ====================================  ========================  ========================
ss      ``sky130_fd_sc_hd__ss_100C_1v60``     maximum RC                ``pilcomayo_tmu_ss_100C_1v60``
tt      ``sky130_fd_sc_hd__tt_025C_1v80``     nominal RC                ``pilcomayo_tmu_tt_025C_1v80``
ff      ``sky130_fd_sc_hd__ff_n40C_1v95``     minimum RC                ``pilcomayo_tmu_ff_n40C_1v95``
======  ====================================  ========================  ========================

The layout flow extracts only the slow and fast corners. The typical SPEF is extracted from the final
database with the kit's nominal rules, in a session of its own, and the tt view reads it.

Each timing view is written in a session that holds only its own corner, because with several corners
loaded the fast view took the slow corner's minimum period. The views are written from the functional
constraints without ``set_driving_cell``, which a model writer can count into every arc, and without
the clock uncertainty, which the top adds to its own clocks. They keep the 5% on-chip variation derate
and the SRAM derate, which the top cannot apply inside the model. The model writer leaves out the
bounds on the crossings between the two clocks, which can only make a view stricter.

The constraints are written so that the top can read them without the sign-off's procedures. Each port
budget names its reference register in place of the mean-arrival lookup, chosen with both extracted
corners loaded, and ``set_driving_cell`` names no library, as in the source.

The hand-off of each revision ends with these checks, and fails on any miss:

- each Liberty view reads back alone, with exactly the one cell ``pilcomayo_tmu``,
- each SDC reads back on the final database without a warning, and calls no procedure,
- the abstract has the die's size and the DEF's pins with their directions, and each Liberty view has
  every signal pin with its direction and a clock-to-output arc on every output,
- every clock-to-output delay, clock tree path and minimum period of the tt view is at most 90% of the
  ss view's, and those of the ff view at most 90% of the tt view's.

On the views of the base revision (run r14) and of the ECO and metal revisions (run r15) the ratios are
0.50 to 0.58 (tt against ss) and 0.61 to 0.68 (ff against tt) in all three revisions. An ff view
written from the slow cell library failed on every table, and an ff view written with both corners
loaded failed on its minimum periods.

Pins
----

The die is 2,921.28 x 1,460.64 um, with its origin at the lower left. Signal pins are placed on met2 on
the south edge (0.14 x 0.485 um, ``pix_clk`` 0.14 x 0.49 um) and on met3 on the west and east edges
(0.8 x 0.3 um). Positions are pin centres along the edge, from the base revision's DEF of run r14. The
DEFs of the ECO and metal revisions of run r15 have the same pins.

=====  =====  ===============================================================  ====================
edge   layer  ports                                                            position (um)
=====  =====  ===============================================================  ====================
west   met3   ``s_axis_pix_tdata``, ``tvalid``, ``tuser``, ``tlast``           y 969.34 to 989.74
east   met3   ``m_axis_def_tdata``, ``tvalid``, ``tlast``, ``tready``          y 110.50 to 265.54
south  met2   ``pix_clk``                                                      x 20.01
south  met2   ``scan_out``                                                     x 1,466.25 to 1,486.95
south  met2   ``scan_en``, ``scan_in``                                         x 1,822.29 to 1,867.83
south  met2   ``test_mode``                                                    x 1,889.91
south  met2   ``ahb_hburst[1:0]`` (not read)                                   x 1,891.29 to 1,892.67
south  met2   AHB ports, ``fab_clk``, ``fab_rst_n``, ``pix_rst_n``             x 2,080.35 to 2,502.63
south  met2   ``ahb_hburst[2]``, ``ahb_hprot``, ``ahb_htrans[0]`` (not read)   x 2,865.57 to 2,880.75
west   met5   ``VPWR``, ``VGND`` strap ends                                    x 0 to 10
east   met5   ``VPWR``, ``VGND`` strap ends                                    x 2,911.28 to 2,921.28
=====  =====  ===============================================================  ====================

Signals are routed on met1 to met4. met5 carries the supply straps, 3.2 um wide every 13.6 um, and
the abstract obstructs it over the whole die, so the top routes around the block.

Power
-----

The supplies are ``VPWR`` and ``VGND``. The SRAM supplies ``vccd1`` and ``vssd1`` join them inside the
block. The grid's met5 straps run east to west across the die, and their ends are the block's supply
pins, 53 of each net on the west edge and 53 on the east edge. Each pin is 10 um long and 3.2 um wide,
centred 5 um in from the edge. The ``VPWR`` ends lie at y = 19.04 + 27.2 k um and the ``VGND`` ends at
y = 32.64 + 27.2 k um, for k = 0 to 52. The top must join every strap end on both edges, with met5
straps that abut them or cross them.

These 212 strap ends are the feed points of the block's static drop analysis (``signoff/tmu.power.toml``,
written from the DEF by ``flow/power_sources.py``). The 3% limit of each rail covers the drop from the
chip's supply pads to the block's cells, and the block's and the top's drops add. The block's own drop
is measured from ideal sources at the strap ends, and the rest of the 3% is left for the top's grid up
to those ends, at the same power.

======  ==========================  =======================  ==========================
rail    limit (3% of 1.80 V)        block                    left for the top
======  ==========================  =======================  ==========================
VPWR    54 mV                       4.83 mV (0.27%)          49.2 mV (2.73%)
VGND    54 mV                       4.57 mV (0.25%)          49.4 mV (2.75%)
======  ==========================  =======================  ==========================

The block's figures come from the sign-off's drop analysis on the workload run of the testbench, on
each revision (run r14 for the base, run r15 for the ECO and metal revisions). The workload draws
161.7 mW in all on the base revision and 162.0 mW on the ECO and metal revisions, and the drop is the
same in all three at the precision above. The top's share must be checked again against the block's
figures of each new layout.

Clocks and resets
-----------------

``pix_clk`` (75 MHz) enters at the south-west corner of the block, beside the chip's clock buffer and the
camera receivers. ``fab_clk`` (50 MHz) enters on the south edge. The clocks are asynchronous to each
other, and every path between them goes through the block's own handshakes. In scan shift both clocks
run at 25 MHz.

The camera interface's launch timing assumes that ``pix_clk`` reaches the block's registers at most
3.5 ns after the pin, with at most 0.6 ns of skew. The pixel clock has the block's own distribution. Its
root inverter is placed beside the pin, on a strip of rows at the south-west corner. Express spines of
clkinv_16 repeaters carry the clock from there along the channels, and carry no taps. At each
channel's entry a rib runs along the channel, and rib drivers along it drive the taps of their own
stretch, either straight from the spine or through feeders (with a head before the feeders where the
entry has many). The taps are clock inverters over groups of leaf drivers, which are clock buffers for
free registers and SRAM pins and copies of the clock gates for gated registers, each beside its
cluster. Taps and leaf drivers that come early take clock buffers at their inputs, which bring
their arrivals close to the latest.

============================  ========================  ==========
level                         cell                      count
============================  ========================  ==========
root and spine repeaters      clkinv_16                 1 and 5
heads and feeders             clkinv_16                 4 and 17
rib drivers                   clkinv_16                 29
taps                          clkinv_4 to clkinv_16     116
leaf buffers                  clkbuf_2 to clkbuf_16     533
balancing buffers             clkbuf_2 and clkbuf_8     639
============================  ========================  ==========

These are the counts of the base layout of run r14. The ECO and metal revisions of run r15 had the
same cells and eight more, a tap, the balancing buffer that fed it and six leaf buffers of their own;
the ECO revision of run r17 adds none. On
the base layout a register is 8 to 13 cell levels from the pin, and 8,163 of its 10,849 registers (88
spare flops among them) are 9 levels from it.

The 24 registers added by the ECO revision hang on leaves of the base: on the base of run r17, on
seven of the leaves over the row queues (``pix_clk_leaf_457`` to ``pix_clk_leaf_467``, 1 to 11
registers each). The base's tree groups those leaves to 0.025 pF under the leaf load limit and sizes
them as if that room were taken (their names are in the base's ``reports/eco_reserve_leaves.txt``),
and the ECO takes for each new register the nearest of them that stays within its size's load, 0.040
to 0.071 pF of the 0.080 pF limit by the tree's estimate. The ECO adds no clock cell, and the
sign-off's frozen check, which excepts the 24 registers alone, reads no other change to the clock
tree.

The ECO revision's routing holds the base clock wires. In run r15, of the base's 2,729 clock nets, 2,727 kept every
wire shape. The other two were routed again: ``pix_clk_delay_200_net``, which the feeding buffer joined,
and ``pix_clk_leaf_net_49``, whose wires lay over a cell that a repair round of the ECO had added or
resized (its pins are unchanged). A held net can still take capacitance from new wires beside it, as
``pix_clk_node_1_net_5`` does (0.144 pF on the base and 0.151 pF on the ECO revision in the slow
extraction). The routed distribution meets the 3.5 ns insertion and the 0.6 ns skew at every corner in
all three revisions.

.. list-table:: ``pix_clk``, base of run r14, ECO and metal revisions of run r15
   :header-rows: 1

   * - corner
     - revision
     - mean arrival at the registers
     - insertion to the last register
     - skew
   * - ss
     - base
     - 2.983 ns
     - 3.236 ns
     - 0.390 ns
   * - ss
     - ECO
     - 2.985 ns
     - 3.236 ns
     - 0.387 ns
   * - ss
     - metal
     - 2.987 ns
     - 3.236 ns
     - 0.387 ns
   * - tt
     - base
     - 1.702 ns
     - 1.929 ns
     - 0.268 ns
   * - tt
     - ECO
     - 1.703 ns
     - 1.929 ns
     - 0.267 ns
   * - tt
     - metal
     - 1.704 ns
     - 1.929 ns
     - 0.267 ns
   * - ff
     - base
     - 1.157 ns
     - 1.387 ns
     - 0.221 ns
   * - ff
     - ECO
     - 1.158 ns
     - 1.387 ns
     - 0.220 ns
   * - ff
     - metal
     - 1.158 ns
     - 1.387 ns
     - 0.220 ns

The mean arrivals are those of the sign-off of each revision, and the insertion delay and skew are those
of the project's clock report on the routed distribution of the same layouts. The metal revision's
insertion and skew are the ECO revision's at every corner, and its mean arrival is up to 2.3 ps later.
``fab_clk`` reaches its registers at a mean of 2.03 ns at ss, 1.14 ns at tt and 0.75 ns at ff in all
three revisions. The timing views carry the same distribution, as clock tree paths on ``pix_clk`` (at
the smallest input slew) of 2.55 to 2.99 ns at ss, 1.43 to 1.72 ns at tt and 0.97 to 1.18 ns at ff in
the views of all three revisions.

Because the port budgets count from the register clock arrival, a late distribution lets the pixel data
arrive later at the block's pin and asks the top to hold it longer. The pixel inputs must be held up to
2.11 ns after the ``pix_clk`` edge at the pin at ss and up to 0.84 ns at ff, in all three revisions. The
top must time the camera interface against the timing views, not against the 3.5 ns arrival, and meet
that hold, for example by launching the pixel data from a clock of matching latency.

Both resets are active low, asserted asynchronously and released through a synchronizer in their own
domain. Each must be held for at least 8 cycles of ``fab_clk`` (160 ns). A fabric reset alone leaves
inspection running on the active settings. A pixel reset alone clears the pixel domain and the fabric side
sends the settings again. ``ahb_hreadyout`` stays low during a fabric reset and the read-back after it,
so the bus must not address the block then.

Port budgets
------------

The budgets of "Interface" are external delays against the mean arrival of the port's clock at the
block's registers, and the minimum delay of every port is 0. Once the clock is built, the constraints
give each budget a reference register whose clock arrival is nearest that mean at both corners. In the
written SDC these are ``u_array.u_lanes2.g_full[1].u_lane.product_sum[12]`` (base, run r14),
``u_array.u_lanes2.g_full[1].u_lane.accumulator[11]`` (ECO, run r15) and
``u_array.u_lanes3.g_full[1].u_lane.product_carry[2]`` (metal, run r15) for ``pix_clk``, and
``u_control.u_registers.pos_q[100]`` (base and ECO) and ``u_control.u_registers.pos_q[49]`` (metal) for
``fab_clk``. The block was closed with a ``sky130_fd_sc_hd__buf_4`` driving every input and 10 fF on
every output, and with a 0.4 ns setup and 0.05 ns hold uncertainty on both clocks.

At the top the budgets are met by timing the paths to and from the block against the timing views, whose
checks and arcs refer to the block's clock pins. The views of the base (run r14) and of the ECO and metal
revisions (run r15) give these figures at the smallest table entries (no input slew, least load), without
clock uncertainty. Setup and hold are those of the group's most demanding port. The clock to output runs
from the early arc of the ff view to the late arc of the ss view.

======================  ============  ===========  ===========  ===========  ==========================
ports                   revision      setup (ss)   hold (ss)    hold (ff)    clock to output
======================  ============  ===========  ===========  ===========  ==========================
pixel inputs            base          1.59 ns      2.11 ns      0.84 ns
pixel inputs            ECO, metal    1.68 ns      2.11 ns      0.84 ns
``m_axis_def_tready``   base, ECO     1.72 ns      1.99 ns      0.83 ns
``m_axis_def_tready``   metal         1.72 ns      2.00 ns      0.83 ns
AHB inputs              all           1.01 ns      1.42 ns      0.56 ns
defect outputs          base, ECO                                            1.35 (ff) to 4.60 ns (ss)
defect outputs          metal                                                1.36 (ff) to 4.60 ns (ss)
AHB outputs             all                                                  1.15 (ff) to 4.45 ns (ss)
======================  ============  ===========  ===========  ===========  ==========================

The ss view gives ``pix_clk`` a minimum period of 12.84 ns on all three revisions, within its 13.333 ns.
The resets have one arc only, a setup check against the rising clock edge, from the bound of one period
on their path to the synchronizer. ``scan_en`` and ``test_mode`` are held low in functional mode and have
no arcs.

Test
----

Scan has 16 chains, each in one clock domain but chain 0, whose last 74 flops are in the pixel domain
behind a lockup latch on ``fab_clk``. The tester must drive both shift clocks in phase (within about
14 ns at the ports), or that chain loses a bit at the latch. ``test_mode`` drives the test enable of every clock gate
and bypasses the reset synchronizers, and ``scan_en`` selects the shift path. In functional mode both are
held low. The timing views cover the functional mode only. Shift timing at the top uses
``tmu_shift.sdc`` with the netlist and SPEF.

Spare islands
-------------

Every revision carries the base's spare islands, so that a late fix can be made in metal alone.
92 islands stand over every region that holds logic, each with two ``nand2_2``, two
``nor2_4``, two ``inv_2``, a ``mux2_2``, an ``a21o_2``, a ``buf_4``, a scan flop ``sdfrtp_2`` and a
tie cell, 1,012 cells with their ties, 1.4% of the cells. Every cell but those in the gaps beside the south bank row has a
spare of each kind within 180 um (Manhattan, centre to centre), and those in the gaps within 300 um.
The derivation is in the specification ("Spare islands"). The spare flops hang on clock leaves and sit
in the scan chains (``build/tmu/scan_chains_spares.txt``), so they are in the clock tree's skew and in
the scan test of the block. ``make check_spares`` and ``make route_check_spares`` measure the islands
on the islands' layout and on the final one (``build/tmu/reports/spares.rpt`` and
``spares_final.rpt``) and fail on any cell out of reach.

The ECO revision uses six spares, five of the islands and one of the 56 older spares beside the window
load select, and the metal revision rewires one island whole (its flop, two inverters, two NAND2, two
NOR2 and the mux; an AND-OR and the buffer stay free). On the metal revision 88 islands are untouched
and 91 spare flops are free, and 816 gates of the islands and 55 older spares are left.

A later metal-only change is made as the metal revision's was. The change is written as a patch on the
RTL and synthesized with the flow's own script for the equivalence check. A layout script finds by
query the nets that it rewires and the spares nearest them (``flow/metal_eco.tcl``), checks the
rewired function by truth table, and writes the patched database. The changed nets are routed on met1
to met3 in a session of their own, with every other signal net made special so that the router can
neither move nor rip it up, and their wires are spliced into the patched DEF (``flow/metal_def.py``).
The result is read back and checked, and the DEF is compared layer by layer with the start: met4,
via3, via4 and met5 must not change. The revision's sign-off configuration freezes the base layers,
the clock tree, the ports and pins and those layers. A used spare flop needs its reset rewired to the
reset net of the registers that it joins.

Revisions
---------

Three revisions are delivered. The base revision expects each band with four overlap columns on each side
(1,032 pixels a line, ``CTRL.OVERLAP`` = 1). The ECO revision also accepts bands without overlap
(``CTRL.OVERLAP`` = 0), replicating the edge column for windows within three columns of a band edge. All
three have the same ports, pins and outline. The ECO revision's views are built from its own layout in
``build/eco/final`` and its SPEF in ``build/eco/parasitics`` (``tmu_slow.spef`` and ``tmu_fast.spef``).

The metal revision is the ECO revision with one change to the learn unit: a learn-arm write taken
during post-processing waits until post-processing has finished, where the other revisions stop it and
leave the slot in progress partly written ("Requests that meet" in "Interface"). It is made on the ECO
revision's final layout by rewiring spare cells of one island in metal, and changes no cell, fill, clock
cell, pin or the layers met4 to met5. Its views are built from ``build/metal/final``.

90 MHz grade
------------

The 90 MHz grade (level ``tmu_fast``, run r16) has the base's outline, signal pins and supply pin ends:
its abstract equals the base's shape for shape (``flow/compare_abstracts.py``), so the top places either
block in the same place with the same wiring. Its views are built from ``build/fast/final`` by ``make
handoff`` (``build/handoff/fast``), each corner's timing view in a session of its own, from the grade's
constraints at 11.111 ns. What differs at the top:

- ``pix_clk`` runs at 11.111 ns. The port budgets are those of the base in nanoseconds, against the mean
  arrival of the clock at the block's registers: 3.043 ns at ss and 1.179 ns at ff (the base 2.983 and
  1.157 ns).
- A record leaves at most 57 clocks after its window's last pixel on the testbench's workload, two
  clocks later than on the base; the derivation's worst is 72 clocks.
- Each reset must still be held for 8 ``fab_clk`` cycles (160 ns), which is 14 ``pix_clk`` cycles.
- Each SRAM counts 6 mW at full rate. The workload draws 195.9 mW in all (the SRAMs 110.1 mW, the clock
  32.1 mW), and the block's static drop is 5.64 mV (0.31%) on the worse rail, which leaves 48.4 mV of
  the 3% for the top.
- The FIFO behind ``m_axis_def_tdata`` still holds 16 records, as 14 queue entries, a skid register and
  the output register, and ``m_axis_def_tready`` reaches only the last two.

The timing views give these figures, read as for the base revision:

======================  ===========  ===========  ===========  ==========================
ports                   setup (ss)   hold (ss)    hold (ff)    clock to output
======================  ===========  ===========  ===========  ==========================
pixel inputs            0.25 ns      2.00 ns      0.81 ns
``m_axis_def_tready``   0.41 ns      1.67 ns      0.73 ns
AHB inputs              2.51 ns      1.25 ns      0.51 ns
defect outputs                                                 1.43 (ff) to 4.57 ns (ss)
AHB outputs                                                    1.17 (ff) to 5.44 ns (ss)
======================  ===========  ===========  ===========  ==========================

The AHB ports' figures are larger than the base's, because the grade's AHB logic stands some 450 um
west of the pins, which the grade moved to the base's places after routing; ``fab_clk`` keeps its
20 ns. Insertion delay and skew of ``pix_clk`` are 3.39 ns and 0.45 ns at ss on the grade's own
report, with the port registers within 0.12 ns of the mean.
