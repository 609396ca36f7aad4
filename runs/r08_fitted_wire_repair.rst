r08: slew and load repair on the fitted wire values, and the south bank row
===========================================================================

The repairs before routing took the technology LEF's wire values for signals, which read long nets
fast. On the global routes of r07 the LEF's values show 201 pins over the design's 0.5 ns slew
limit at ss (worst 2.01 ns), the values fitted to extraction (``flow/layer_rc.tcl``) 15,039
(worst 5.89 ns, 172 pins over their load limit), and the sign-off of r07 found 8,871 on the
extracted wires. This series repairs slew and load on the fitted values in every stage and
repeats the design repair after each antenna repair. The floorplan cannot take the buffers that
this calls for: every try overflowed the global route far beyond the ceiling of 3,000, so nothing
was routed in detail. All figures are at ss, 1.60 V, 100 C on global-route estimates with the
fitted values, four threads, netlist of 48,542 cells. Timing rests on the typical-only SRAM view
and is an estimate.

Cause
-----

The SRAM LEF obstructs met1 to met4 over the whole macro (met4 from 7.1 to 676.0 um of its
683.1 um width), so the two 73.28 um gaps beside the south banks and the 16 um strip at the east
edge carry every vertical wire between the middle channel and the south-east region. The global
router gives a gap about 229 vertical tracks on met2 and met4 (26 a gcell column, less the met4
straps and their via stacks to the rails).

Counted on the global routes of s01 at a cut through the middle of the south bank row, 612 nets
cross it east of the line buffers, against about 500 tracks. A net may pass more than one of these
places:

===========================================  =====
crossing                                     nets
===========================================  =====
gap between TB3 and TB2                        294
gap between LBH1/LBF3 and TB3                  202
east edge                                       58
over the banks (overflow)                       67
===========================================  =====

By the logic they join:

===================================================================  =====
nets across the cut                                                   count
===================================================================  =====
bank port-0 words (``word_h_operand``) into the learn unit, the         136
pixel-side access and the energy loader, before the 4:1 bank choice
template write bus from the south-east (``acc_wdata``, learn data,       80
addresses, masks)
bank wrapper port registers to their macros                               72
lanes 0 to 3 of TB2 and TB3 (port-1 words and pixels)                     92
energy chain                                                              56
lane sums into the result serializer                                      52
clock                                                                     21
other                                                                    103
===================================================================  =====

The fitted values add some 13,000 cells by global routing (75,410 against 61,956 in r07): 2,698
buffers at placement, 3,012 setup buffers at the clock tree, and on the global routes 1,569 design
buffers and 2,291 hold buffers in two rounds. In s01, 903 slew buffers of the design repair stood
in the gap between TB3 and TB2, and the overflow grew with each repair round (2,116 before the
repairs, 4,214 and 6,103 after). The congestion map shows one band some 100 um either side of that
gap over the full height of the bank row, and the wires that the gap cannot hold laid over the
banks' edges.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - change
     - overflow (first route, after each repair round)
     - result
   * - s01
     - fitted values in every stage, committed floorplan and repair sequence
     - 2,116, 4,214, 6,103
     - slew 212 pins, load 5 (worst 3.55 ns at an antenna repeater); setup +0.11, hold +0.10 ns
   * - s02
     - rows taken out of the macro gaps
     - 931
     - the design repair on the global routes held 30,780 nets too close to their limits and
       added 19,961 buffers; stopped
   * - s03
     - hard blockages in the gaps from tap to tap
     - 4,022, 9,125
     - the same fault (32,447 buffers) while the blockages stand; lifted for the repairs, 1,515
       buffers, but the cells moved out of the gaps crowd the gap mouths; stopped
   * - s04
     - rows out of the gaps, rows put back for the repairs only
     - 931, 3,600, 32,649
     - legalization moved the repair cells into the middle channel at the gap mouth; stopped
   * - s05
     - as s01, all nets routed anew after each repair
     - 2,116, 5,247, 10,359, 13,805
     - worse than incremental routing
   * - s06
     - placement and tree of r07 (LEF values), fitted values on the global routes only
     - 1,077, 7,769
     - 8,238 design buffers in one round; stopped
   * - s07
     - LEF values throughout, design repair after each antenna repair
     - 1,031, 2,720, 3,158, 3,867
     - even on the LEF's values the extra design repairs break the ceiling; slew 14,443 pins on
       the fitted values
   * - s08
     - no met4 straps in the gaps (scratch power grid)
     - 4,421
     - 26 to 27 tracks in every gap column (about 40 more a gap), but the grid then drops the gap
       rows and the placement drew worse; not kept, power grid not checked
   * - s10, s12
     - fence for the 83 registers that take the bank words, in the middle channel
     - 46,309 and 13,738 (first route)
     - those registers also take and feed their own units' logic, which then crosses instead
   * - s11
     - committed floorplan, fitted values, design repair in every round (this flow)
     - 2,116, 4,214, 6,223, 8,029
     - slew 229 pins (worst 5.25 ns), load 7; setup -0.09, hold +0.10 ns; 77,617 cells

The cut shows why no placement of the logic clears it. The crossing logic already sits on the
cheaper side of the row: moving a unit's registers across only moves the crossing into that unit.
The gaps cannot widen, since the die is fixed and the west gap (202 nets) is as full.

Register stages proposed
------------------------

Two changes in the RTL would bring the count at the cut from about 612 to about 410, under the
tracks available:

- A read word register in ``tmu_array`` after the 4:1 choice of ``acc_rdata``, placed beside the
  banks, so that 32 nets cross in place of the 136 before the choice. Access reads then return one
  clock later (``acc_rvalid`` delayed with them). Only idle-mode access, learning and the energy
  load use this word, so no pixel-path budget changes.
- One template write port shared by the learn unit and the pixel-side access: data, address,
  mask, bank enables and write, chosen and registered in the south-east and sent once to all four
  banks, whose port-0 registers then stand beside their macros. About 50 nets would cross in place
  of the 152 of the write bus and wrapper registers.

Not checked
-----------

No try was routed in detail, extracted or signed off. The power grid change of s08 was not
checked for IR drop. The setup and hold figures are those of the global routes.
