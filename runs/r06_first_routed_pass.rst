r06: the first routed pass, extraction against the estimates, and the ECO stage
=============================================================================

The flow was taken from placement through the clock tree, global and detailed routing, a timing
ECO on the extracted wires, fill and the GDS merge, on the full-size netlist of 48,542 cells. All
figures are at ss, 1.60 V, 100 C with maximum RC unless a line names the fast corner (ff, 1.95 V,
-40 C, minimum RC). Runs went in build folders of their own, eight threads unless noted.

Detailed routing of an overflowing global route
-----------------------------------------------

The flow used to stop before detailed routing while the global route overflowed at all. The global
route of q08 (run r04: 2,372 gcell edges over capacity after the repairs) was routed in detail
anyway, in a scratch folder whose logs were lost with the machine: the router ended with no
violation after 682 s, and check_antennas found no violation. The router reported 36.9% of the
wire off the tracks. The global router counts wires on the upper layers that run off their tracks,
at the least pitch their rules allow, as over capacity (its warning GRT-9013), so its overflow
overstates what detailed routing meets. The guard now allows an overflow of up to 3,000 gcell
edges, and a larger one stops the flow as a new floorplan problem.

The same series tried five fences and one column gap at global route, each worse than the
committed floorplan, and all dropped:

.. list-table::
   :header-rows: 1

   * - try
     - overflow after the repairs
   * - committed floorplan (q08)
     - 2,372
   * - fence for the bank word-choice multiplexers (two shapes)
     - 13,859 and 10,225
   * - energy loader inside the settings fence
     - 5,830
   * - fence for the 4:1 access read multiplexer
     - 12,885
   * - west column gap of 30 um
     - 5,418
   * - fences over the north, middle and south regions
     - 21,760

Clock tree
----------

The pixel clock's insertion delay was 3.605 ns against the target of 3.5 ns. The tree builder
buffered the net from the port again, with a clkbuf_16 some 490 um up the west edge (0.46 ns of
the delay). With that net under set_dont_touch as well as the trunk, and leaf clusters of at most
100 um, the placement estimate read 3.284 ns at ss and 1.322 ns at ff, skew 0.180 and 0.101 ns.
Spans tried for the leaf clusters, at placement:

=============  ================
leaf span      insertion at ss
=============  ================
default        3.605 ns
100 um         3.491 ns
150 um         3.526 ns
200 um         3.704 ns
300 um         3.610 ns
=============  ================

A first trunk buffer at the pin was dropped: the rows under the south-west line buffer and in its
halo are cut, so the placer moved the buffer 440 um up the west edge, and placed where planned it
stood outside the rows with its supply pin open (PSM-0069 at routing). The trunk and the tree's
nets above the leaves now carry a double-width, double-spacing routing rule (190 nets).

Extraction against the estimates
--------------------------------

The first route of this flow (cts as above) ended clean (0 violations after 517 s, no antenna
violation), but on the extracted wires setup missed by 0.91 ns, and the tree's latency was about
5.3 ns where the estimate had read 3.3 ns. The technology LEF's values, which the estimates used,
give met3 0.086 fF/um; the extraction gives about 0.22 fF/um on every routing layer and 1.66
ohm/um on met1 and met2. ``flow/calibrate_rc.py`` fits wire and via values to an extraction
(48,872 nets, 10% mean error in net capacitance, 0.2% in resistance) and writes
``flow/layer_rc.tcl``. With the fitted values in every stage, placement repair added 2,727 buffers,
the tree read 5.74 ns, and the repairs on the global route took the overflow to 7,350, over the
south banks and their gap. Copies of the clock gates by place (parts of at most 150 um and 48
registers, 496 copies) took the tree to 5.43 ns and, with a clkbuf_16 as the clock ports' driver,
5.18 ns (that driver was dropped again, since the sign-off allows a port driver of drive 8 at
most); no setting of the tree builder tried (skew limit 0.5 ns, parts of 300 um, clusters of
64, trunk steps of 1,000 um) came below 5.18 ns. The fitted values are therefore used only in the
ECO stage, for the wires that it adds, and ``wire_estimate`` stays at ``lef`` for the rest.

With the LEF's values, the gate copies raised the global route's overflow to 3,827, and detailed
routing left 475 violations; without them (the gates moved to their registers, as before) the
overflow was 2,512 and detailed routing ended clean in 710 s with seven threads. The gate copies
were dropped.

ECO on the extracted wires
--------------------------

Setup on the extracted wires of that route missed by 1.68 ns (TNS -11.90 ns, 13 endpoints), hold
at ff met by 0.05 ns. The worst path crossed the die from the back end to the pixel input, on a
3.4 mm wire (0.73 pF) that a buffer of the antenna repair ended, 3.54 ns in one stage. A new ECO
stage reads the routed database with the parasitics of both corners, extracted in a session of
their own, repairs slew, load, setup and hold, places only new and resized cells, and routes again
the nets whose pins or cells changed. On the extracted wires the design rule repair found 2,306
slew and 100 load violations against the design's 0.5 ns limit, which the estimates had not shown.

Sign-off of r06
---------------

The layout of commit 0563c9e (gate moves as before, no ECO stage yet) was routed in the project's
build folder with eight threads: global route overflow 2,290 after the repairs (setup +1.12 ns,
hold +0.11 ns on the estimates), detailed routing clean after 560 s, no antenna violation by the
router's check, GDS merged. The sign-off command was run whole on it (signoff 1.6d)::

    SIGNOFF FAIL tmu (not signed off): 23 passed; failed: structure, antenna, drc, slack, clocks,
    electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup func ss -0.558 ns (31 of 23,037 endpoints, -5.70 ns in all), worst
       ``u_back.u_pixel_control.active_mode[1]`` to ``u_front.u_window_streams.half_frame[2]``;
       tt +3.756, ff +4.987; shift mode +17.58 ns at ss. Hold +0.039 ns (ff), +0.066 (tt), +0.200 (ss)
   * - clocks
     - clock-pin slew at tt 297 ps against 150 ps (6,471 of 11,274 pins); latency 5.45 ns at ss,
       skew 1.01 ns, port skew 0.40 ns
   * - electrical
     - slew over the design's 0.5 ns on 9,247 pins at ss (worst 4.23 ns, at a repeater of the
       antenna repair), 1,152 at tt; capacitance over on 86 pins at ss
   * - antenna
     - 8 nets, each a few percent over its ratio on met4 (worst 3,375 against 3,308)
   * - drc
     - 15 markers of npc.2, each beside an and2_0; LVS passed (10 of 10)
   * - structure
     - ``ahb_htrans[0]`` unread and not listed
   * - record
     - no row in ``runs/signoff.csv`` yet
   * - ir, power
     - static drop 4.04 mV (0.22%) fed at the 212 strap ends; 146.4 mW on the workload run, of
       which the SRAMs 91.9 mW (5 mW each from the limits, the rest from Liberty), clock 15.3 mW
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, routing, lvs
     - passed; mutants 30 of 30 and 18 of 20 (survivors 97 and 103, which no port sequence shows,
       see the bench's notes)

The project's own checks on the same layout: the scan shift passed through all 16 chains of the final
netlist, the four-state reset simulation passed (``ahb_hreadyout`` high 184 fabric clocks after the
release), and the clock report on the extracted trees missed at ss with 6.05 ns of insertion and
1.10 ns of skew (2.44 and 0.49 ns at ff).
