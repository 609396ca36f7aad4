r04: congestion at placement, the clock trunk and the first global routes
=========================================================================

Runs q00 to q08 in a build folder of their own, eight threads, on netlists of 47,042 to 48,542 cells
(the RTL moved during the series). Setup at ss, hold the worst of ss and ff, overflow the sum of
usage over capacity on the gcell edges of the global router.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS ss (ns)
     - hold (ns)
     - overflow
   * - q00
     - flow as committed (a0b694f)
     - placement
     - +0.50
     -
     - 12,247 (12% of the die, peak 371%)
   * - q02
     - fence for the control logic 30 um inside TB3's west edge
     - global route after the tree
     - +1.26
     - +0.03
     - 11,309
   * - q03
     - middle channel 120 to 170 um
     - global route after the tree
     - +0.93
     - +0.10
     - 4,246
   * - q04
     - west column flush, west gap 21 um, bank gaps 68 um
     - placement
     - +0.39
     -
     - 4,351
   * - q08
     - fence for the half-scale lanes over the south bank gap
     - global route after the tree, after repairs
     - +1.28
     - +0.10
     - 2,372 (1,750 before the repairs)

Cause. The congestion report's worst gcells lay at the east mouth of the lower west channel, crowded
by the two 364-bit learn-position buses (``u_settings_cdc.taken_pos``, ``u_control.u_registers.pos_q``):
the learn unit had drifted into the gap beside TB3. Most of the overflow (10,521 of 12,247) was
vertical over TB2 and TB3, where 412 nets had pins on both sides of the south bank row against
about 400 vertical tracks in the two gaps and the east strip. With a 120 um middle channel the
half-scale lanes spilled below the south banks, so every bank's 32-bit port-0 word crossed that row.

Fixes kept. A fence for the fabric registers, the settings crossing, the learn unit and the access
port in the south-east (removed after global placement, since repair buffers join no fence), a
170 um middle channel, 68 um gaps beside the banks, and a fence for the half-scale lanes over the
gap between the south banks. Tried and dropped, each worse at the placement estimate: fences over
whole regions (85,000 to 107,000), the serializer fenced in the middle channel (39,781), SRAM input
registers fenced at their pins (8,720 to 16,454), the access read multiplexer fenced at the middle
channel's west end (21,305).

What is left (q08, by region)::

         820  over u_array.u_tb2.u_sram.u_macro
         679  gap u_array.u_tb3.u_sram.u_macro | u_array.u_tb2.u_sram.u_macro
         288  over u_array.u_tb3.u_sram.u_macro
         200  gap u_front.u_half_buffer.u_lbh1.u_macro | u_array.u_tb3.u_sram.u_macro
         169  over u_front.u_half_buffer.u_lbh1.u_macro
        2372  total

The nets still crossing the south bank row are the learn unit's write port, the streams into the
learn unit and the serializer, the energy lanes' results, and the access read word (a 4:1 choice of
the banks' port-0 words placed by its readers in the south-east). The repairs on the global route
(444 buffers for slew and load, 353 for hold) add about 600. Routing stops at the guard before
detailed routing, as the flow requires.

Clock tree (q04c, ``make clock_report``): a trunk of two clkbuf_16 from the pin at (20, 0) up the west
edge, along the lower west channel and up the gap to the middle channel's west end, gate copies and
leaf clusters of 40::

    corner clock     sinks   sram insertion    skew  ports port offset
    slow   pix_clk   10415     20     3.627   0.134     89      +0.056
    fast   pix_clk   10415     20     1.452   0.066     89      +0.028

Insertion misses the 3.5 ns target by 0.11 to 0.13 ns at ss (3.605 ns at q08); 0.46 ns of it is the
constraint's buf_4 driving 470 um from the pin to the first trunk buffer. Clusters of 48 or 64,
no insertion-delay balancing and non-default rules were worse. The clock report failed as it must
on a test database with a bank's clock pin moved onto the trunk (skew 3.105 ns).

Not run: detailed routing on a clean global route, extraction, sign-off timing, power, IR drop, DRC
and LVS. Two detailed routes on overflowing global routes only exercised the flow's tail (fill, final
views, GDS merge and pin copy); their figures are not results of the design.
