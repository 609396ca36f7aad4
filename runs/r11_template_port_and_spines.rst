r11: template port, read word register, channel spines and repair on fitted wires
================================================================================

This series takes the two register stages that run r08 proposed across the south bank row, a new
pixel-clock distribution and a repair on wire values that agree with extraction, and judges them at
the global route and on the routed layout. The layout of the whole run is that of commit bb48404
(the own checks and the sign-off at 332b720, whose only change is the floorplan check's trace
depth), on the RTL before the drain fix of the energy load. Figures are at ss, 1.60 V, 100 C unless
named otherwise, eight threads.

The cut across the south bank row
---------------------------------

Counted on the global route of commit adcd85f at a line through the middle of the south bank row,
east of the line buffers (nets whose guides cross it):

============================  =====  =====
crossing                       r08    r11
============================  =====  =====
gap between LBH1/LBF3 and TB3    202    136
gap between TB3 and TB2          294    243
east edge                         58     44
over the banks                    67      5
total                            612    428
============================  =====  =====

The gap between the south banks is still the fullest, with about 230 tracks: its largest groups now
are the lanes of TB2 and TB3 (86 nets, port-1 and port-0 operands and pixels), the array control's
copies (45, 18 of them the buffer tree of one register, ``half_complete_pipe[5]``) and the template
port's bus (20 here, 17 in the west gap). The next groups that section 1 of the plan names were not
taken.

Pixel clock
-----------

Tries of the tree stage on one placement (latest leaf output, tree stage, ss):

.. list-table::
   :header-rows: 1

   * - try
     - change
     - latest leaf
     - note
   * - r10
     - six binary node levels from a hub
     - 4.489 ns
     - eleven levels
   * - s1, s2
     - spines carrying the taps, one and two local levels
     - 5.03, 4.43 ns
     - taps load the spine, eight repeaters deep
   * - s3 to s8
     - express spines, feeders and rib drivers, parity by buffer feeders
     - 3.68 to 3.59 ns
     - a buffer feeder costs about 0.25 ns
   * - s11
     - parity chosen per rib (straight, feeders, or head and feeders), taps at 0.3 pF
     - 3.302 ns
     - committed (adcd85f)

A swapped master between an inverter and a buffer silently failed (the output pins differ in name),
so the parity of s3 to s8 was wrong until cells were made again; the script now makes them again.
On the routed layout of r11 the clock report met every target: insertion 3.141 ns at ss (1.856 tt,
1.325 ff), skew 0.443 ns, port registers within 0.091 ns of the mean. The later commit 501021b
sizes leaves for the wire from where they stand (an SRAM clock pin on the far edge read 0.64 ns of
slew) and gave 3.056 ns, skew 0.357 ns, offset 0.145 ns in a try of the same flow.

Repair and routing
------------------

On the estimates of the technology LEF the global route read +0.28 ns of setup and the extraction
after detailed routing -1.94 ns; the two timing rounds ended at -1.79 ns with 435 limit misses. On
the fitted wire values in every stage (bb48404) the global route read +0.50 ns and the detailed
route had no violation in its first pass. The corner capacity cuts of r09 made all of the overflow
at those corners (833 of 895); without them the router's own overflow was 1 track on 1 gcell edge.
The flow's stop above 10 gcell edges was seen to act on a route of 888 tracks on 275 edges.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: pix_rst_n
         fail slew/func/ss_100C_1v60: 2177 pins over; worst load_slew38430/A 1.769 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew38429/X 362.1 fF (at most 353.4)
   figures: synth_cells=47943 cell_area_um2=7.8792e+05 wire_length_um=3.6445e+06 power_mw=160.67
            setup_slack_ns=0.82942 hold_slack_ns=0.079217
   SIGNOFF FAIL tmu (not signed off): 28 passed; failed: electrical, record

All other groups passed, slack, clocks, routing, drc, lvs and ir among them, and every own check
passed. The flow's own timing saw 8 slew misses where the sign-off saw 2,177: most lie on the scan
enable and test mode trees, which case analysis holds, and the repair takes their slews as zero. The
worst ones are repair buffers on nets that the detailed router took from the lower to the upper
west channel round the column gap (2 to 3 mm for 0.5 mm).

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup, hold (sign-off)
     - +0.105, +0.087 ns
     - +0.829, +0.079 ns
   * - pix_clk insertion, skew at ss
     - 4.643, 0.576 ns
     - 3.141, 0.443 ns
   * - slew misses at ss (sign-off)
     - 9,806
     - 2,177
   * - global-route overflow
     - 4,021 (corner cuts included)
     - 1 on real capacity
   * - detailed route
     - 296 s
     - 56 s, clean in one pass

What went unchecked or unmet
----------------------------

The head (commit 6a1d4dc and the held-port repair after it) adds the drain fix, the spare placement
and the repair that lets the held ports go; its global route overflowed 1,162 tracks on 865 gcell
edges, mostly in the gap between the south banks, and stopped, so it has no routed layout. The ECO
revision was not made on the new base, ``make handoff`` was not run, and no release check ran.
